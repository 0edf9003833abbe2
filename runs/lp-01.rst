lp-01: the low-power bank (bank-lp-01 to bank-lp-07)
=====================================================

The bank's logic power on the workload was 3.712 mW in release 1.0 (32.443 mW in all, 28.731 mW of it
the six SRAMs), and the goal is 3.341 mW or less. Flops draw 53% of it, and the 989 flops on the free
clock draw 0.9 to 1.3 uW each whether their data moves or not. So the first lever was clock gates made
by synthesis from the registers' enables, at several least set sizes.

These trials were made before the plan's section on the power recovery was written, to size that lever,
in build folders of their own at four threads (bank-lp-01 to bank-lp-05). Power is sign-off's ``power``
check (``--only power`` with an ``--out`` of its own) on each final layout; ``runs/power_breakdown.py``
split it by class.

Gates by set size
-----------------

==============================  ======  ======  ======  ======  ======  ======
least bits per gate             4       8       16      32      16 (1)  none
==============================  ======  ======  ======  ======  ======  ======
run                             lp-01   lp-02   lp-03   lp-04   lp-05   release
synthesized gates               287     207     103     54      29      0
gated register bits             1,637   1,582   1,522   1,352   416     0
flops, mW                       1.396   1.435   1.460   1.503   1.639   1.954
gates' own, mW                  0.125   0.100   0.071   0.036   0.028   0.003
clock tree buffers, mW          0.753   0.729   0.646   0.655   0.710   0.808
hold cells, mW (count)          0.051   0.051   0.035   0.052   0.038   0.047
                                (1222)  (1119)  (828)   (1243)  (824)   (1066)
logic, mW                       3.292   3.284   3.206   3.216   3.401   3.712
==============================  ======  ======  ======  ======  ======  ======

(1) no gates behind the RTL's own gates.

The flops' share falls steadily with smaller sets, and each gate's own clock pin costs about 0.4 to
0.7 uW. Between 8, 16 and 32 bits the tree decides, and it differs by up to 0.1 mW from one build to the
next, so 16 bits is the best of near equals. Gates inside the estimate and combine units' gated clocks
pay as well (the combine unit's flops fell from 0.39 to 0.25 uW each), which the fifth column shows.

Downsizing
----------

The first build with 16 bits (bank-lp-06, four threads when measured) also sized cells down on the
routed database (``repair_timing -recover_power 100`` after the last repair). It added 19 buffers, took
the flow's setup slack from 60.3 to 15.0 ps, and moved logic power from 3.206 to 3.201 mW. Nothing was
gained for 45 ps of slack, so the step was taken out again; the plan's estimate of 0.04 to 0.07 mW did
not hold.

The build
---------

bank-lp-07 is the release build, at eight threads: gates for enables of 16 bits or more, the released
outline (die 123.12 by 153.36 um), the released scripts. Its sign-off run is lp-03.

==========================  ============  ============
figure                      release 1.0   bank-lp-07
==========================  ============  ============
synthesized cells           21,820        20,717
placed cells                24,584        23,208
cell area                   3,536.6 um2   3,409.6 um2
utilization                 54.0%         53.3%
clock gates                 3             106
hold cells                  1,066         828
SLVT                        3.7%          5.3%
flow setup / hold           40.9 / 11.2   60.3 / 11.9 ps
==========================  ============  ============

What moved the timing views
---------------------------

The gates change the bank's clock tree, and with it the arrival at its pin registers. In the fast view
the clock-to-output range of the outputs went from 164 to 214 ps to 171 to 214 ps, and the insertion
(``max_clock_tree_path``) from 115 to 129 ps; in the slow view outputs came about 20 ps later. The top is
built on these views and timed flat against them (lp-02, lp-03).

Not checked
-----------

The trials ran at four threads and the release build at eight, so their figures differ by the draw of
the layout as well as by the setting. bank-lp-01's row in ``runs.csv`` was written from its stage
report as printed, since its build folder was reused. Only one placement was drawn for each set size.
