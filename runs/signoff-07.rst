signoff-07: make signoff from a clean checkout of release 1.0
=============================================================

A fresh clone of commit ``f5627d5``, with an empty ``build/`` (a link to an empty folder) and an empty
``HOME``, ran ``make signoff THREADS=8`` in 971 s and exited 0::

  signoff-bank       pass  SIGNOFF PASS rcb_bank: 29 passed;  not applicable: frozen, antenna, rebuilt, levels, faults
  signoff-top        pass  SIGNOFF PASS rcb_top: 30 passed;  not applicable: frozen, antenna, rebuilt, faults
  check-scan         pass  scan rcb_bank: 4 chains of 870 to 870 flops shift 128 bits through; scan rcb_top: 20 chains of 78 to 870 flops shift 128 bits through
  check-fourstate    pass  four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
  check-flat-timing  pass  flat timing: setup WNS 40.9 ps (func ss), hold WNS 11.2 ps (func ff)
  check-slvt         pass  slvt: rcb_bank 3.7%, rcb_top 1.2%
  check-outline      pass  outline: bank utilization 54.5%, aspect 1.119, channels 11.98, 11.98 um, layers held
  check-ir-split     pass  ir split: rcb_bank 0.42%, rcb_top 1.70%

The clone rebuilt bank-08 and top-17 with the figures of the sign-off record, which ``record``
compares. top-17 differs from signoff-06's top-15 only in the north edge's clock and reset pins
(``runs/top-11.rst``). The ``goals`` items include the outline goal at both levels.

===============================  =============================  ==============================
Figure                           rcb_bank                       rcb_top
===============================  =============================  ==============================
setup slack, func, SS / TT / FF  +50.3 / +168.9 / +228.4 ps     +152.6 / +289.1 / +351.6 ps
hold slack, func, SS / TT / FF   +34.4 / +21.1 / +11.0 ps       +41.2 / +26.1 / +14.8 ps
clock latency, SS                195.7 ps                       351.1 ps
die area (goal)                  18,882 um2 (18,500 to 18,900)  102,199 um2 (at most 103,000)
utilization                      54.5%                          81.0%, banks counted as blocks
placed cells                     24,617                         13,401
power, TT                        32.4 mW                        145.4 mW
static IR drop                   0.42%                          1.70%
routed wire                      163,590 um                     283,145 um
mutants caught, all / control    26 of 30 / 15 of 20            26 of 30 / 17 of 20
coverage, lines / branches       100% / 99.4%                   99.3% / 98.8%
drain latency                    --                             9 cycles, spread 0
===============================  =============================  ==============================

The release bars ran in the same clone afterwards (release-03).
