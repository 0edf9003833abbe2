signoff-05: both levels with scripted pin orders, before the record was renewed
===============================================================================

``make signoff THREADS=8`` in the working build, on the layouts of bank-08 and top-15 (commit
``a17ea17`` with the pin orders), with the bank's views rebuilt from its routed layout. Every check of
both sign-off runs passed except ``record``, and every project check passed::

  signoff-bank  FAIL  SIGNOFF FAIL rcb_bank (not signed off): 28 passed; failed: record
          fail wire_length_um: 1.6359e+05, recorded as 1.5975e+05 (within 3.19e+03)
  signoff-top   FAIL  SIGNOFF FAIL rcb_top (not signed off): 28 passed; failed: levels, record
          fail wire_length_um: 2.8365e+05, recorded as 3.0563e+05 (within 6.11e+03)
  check-scan         pass  scan rcb_bank: 4 chains of 870 to 870 flops; rcb_top: 20 chains of 78 to 870 flops
  check-fourstate    pass  four-state: 254 clk and 124 hclk cycles watched, 0 unknown
  check-flat-timing  pass  flat timing: setup WNS 40.9 ps (func ss), hold WNS 11.2 ps (func ff)
  check-slvt         pass  slvt: rcb_bank 3.7%, rcb_top 0.5%
  check-outline      pass  outline: bank utilization 54.5%, aspect 1.119, channels 11.98, 11.98 um
  check-ir-split     pass  ir split: rcb_bank 0.42%, rcb_top 1.70%

The routed wire moved by more than the record's 2% at both levels, +2.4% in the bank and -7.2% at
the top, because the pins moved (top-11). The top's ``levels`` item failed only because the bank's
report did. The wire length was recorded again with ``signoff run ... --only routing --record`` at
each level. Every other recorded figure lies within its 2% of the new run (top setup +153.7 ps
against the recorded +170.5 ps, 17 ps inside the 25 ps allowed).

=====================  ============  ============
Figure                 rcb_bank      rcb_top
=====================  ============  ============
setup slack (SS)       +50.3 ps      +153.7 ps
hold slack (FF)        +11.0 ps      +12.8 ps
wire length            163,590 um    283,647 um
power (TT)             32.4 mW       145.3 mW
cell area              3,538.1 um2   1,905.3 um2
die area (goal)        18,882 um2    102,200 um2
=====================  ============  ============

Both ``goals`` items with the new outline goal passed (bank 18,500 to 18,900 um2, top at most
103,000 um2). The clean-checkout run that signs off is recorded separately.
