top-03: sign-off timing of the top
==================================

Sign-off's timing groups were run on the ECO layout of the top, built on the bank-03 abstract.
Slack and clocks passed; the slew check failed on one net::

  fail slew/func/FF: 4 pins over; worst u_bank3/scan_mode 0.3548 ns (at most 0.32), u_bank1/scan_mode 0.3535 ns

``scan_mode`` is under case analysis in functional mode, and the layout's repair passes over a
constant net, so the net from the north pin to the reset bypasses and the four banks had no buffer.

A first fix timed ``scan_mode`` as an input with the scan budget. Its path through the fabric reset
bypass then fell under the core-to-fabric bound and was 62 ps short after the tree::

  Startpoint: scan_mode (input port clocked by clk)
  Endpoint: u_host.u_front.ready$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
                             -62.0   slack (VIOLATED)

That path is not real, since ``scan_mode`` is static outside test. The constraints keep the case
analysis, and only the placement session lifts it and makes the input a false path, so that the
electrical repair buffers the net.

=================  ==========  ==========  ==========
                   case only   timed       buffered
=================  ==========  ==========  ==========
tree setup WNS     -0.3 ps     -62.0 ps    +3.9 ps
sign-off setup     +35.3 ps    +9.1 ps     +39.1 ps
sign-off hold      +10.2 ps    +11.7 ps    +7.9 ps
electrical         7 of 13     13 of 13    13 of 13
=================  ==========  ==========  ==========

The top is timed by the bank's views, not flat. The SRAM views are typical only, so their paths are
estimates.
