top-lanes4-01: scan enable across the clocks
============================================

At four lanes the top missed setup by 481 ps after placement (TNS -1,019,769 ps). Every failing
path started at ``scan_en`` under its new second budget on ``hclk`` and ended at a bank or core
register::

  Startpoint: scan_en (input port clocked by hclk)
  Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
  Path Group: path delay
                     1375.0 1380.9 ^ input external delay

The ``hclk`` budget had been added so that the fabric flops' scan enables get a hold check, but it
also sent ``scan_en`` through the fabric-to-core bound of 1,250 ps to every core register. The enable
is static outside shift, so it keeps one budget on ``clk``, and its path to the fabric flops stays
under the core-to-fabric bound. The hclk chain's own ports (``scan_in[19]``, ``scan_out[19]``) stay on
``hclk``.

=================  ==========  ==========
                   before      after
=================  ==========  ==========
placed setup WNS   -481.5 ps   +82.9 ps
routed setup WNS   -548.8 ps   +59.9 ps
=================  ==========  ==========

The four-lane bank closed at +33.1 ps routed (bank-lanes4-01, before the SRAM clock change of
bank-02).
