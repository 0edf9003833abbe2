signoff-02: make signoff from a clean checkout
==============================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``8de3d2e`` with an empty ``build/``, an empty
``HOME`` and only the tool paths set. It synthesized both levels, laid out the bank, wrote its views
from the routed bank (runs/views-01.rst), laid out the top on them, streamed both GDS, ran sign-off
on the bank and then the top, and then every project check. Wall time 22 min 29 s on 15 cores::

  signoff-bank       open  SIGNOFF OPEN rcb_bank (not signed off): 27 passed;  open: mutants
  signoff-top        open  SIGNOFF OPEN rcb_top (not signed off): 29 passed;  open: levels
  check-scan         pass  scan rcb_bank: 4 chains of 870 to 870 flops shift 128 bits through; scan rcb_top: 20 chains of 78 to 870 flops shift 128 bits through
  check-fourstate    pass  four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
  check-flat-timing  pass  flat timing: setup WNS 35.1 ps (func ss), hold WNS 11.1 ps (func ff)
  check-slvt         pass  slvt: rcb_bank 3.8%, rcb_top 1.2%
  check-outline      pass  outline: bank utilization 54.6%, aspect 1.119, channels 11.98, 11.98 um, layers held
  check-ir-split     pass  ir split: rcb_bank 0.42%, rcb_top 1.63%

``make signoff`` exits 2, because both verdicts are open. The bank's layout and sign-off figures
are identical to bank-06 and signoff-01, so the flow repeats exactly at eight threads. The top was
rebuilt on the routed bank's views (top-08):

=========================  ===============  ===============
rcb_top (sign-off)         signoff-01       signoff-02
=========================  ===============  ===============
bank views from            bank 5_cts       bank 7_eco
setup slack (SS)           +138.3 ps        +152.1 ps
hold slack (FF)            +9.6 ps          +11.1 ps
hold slack (SS)            +31.6 ps         +30.1 ps
clock skew / port skew     19.3 / 10.5 ps   20.1 / 12.1 ps
clock latency (SS)         355 ps           347 ps
global-route overflow      144              141
=========================  ===============  ===============

The open items are unchanged: the bank's mutant draw (24 of 30, 13 of 20) and, through it, the top's
``levels``. The flat timing figures did not move, since they read the routed netlists of both levels
and never the views.
