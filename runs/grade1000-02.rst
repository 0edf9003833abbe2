grade1000-02: sign-off and release of the 1 GHz grade
======================================================

The layouts of grade1000-01 were signed off with ``signoff run signoff/rcb_bank_1000.toml`` and
``signoff/rcb_top_1000.toml`` (``--record`` for the rows in ``runs/signoff.csv``), the project's checks
ran with ``make GRADE=1000``, and the hand-off views were written. Both configurations passed at the
first sign-off, so there was no closure work to do after routing.

Sign-off
--------

::

   SIGNOFF PASS rcb_bank_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcb_top_1000: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       4 of 4 items passed      (each level; ports, pins, pin order, outline)
   PASS  goals        3 of 3 items passed      (bank; logic power 4.1325 mW, at most 4.353)
   PASS  goals        5 of 5 items passed      (top; logic power 5.807 mW, at most 5.923)
   figures: ... power_mw=178.28 period_ns=1 setup_slack_ns=0.043817 ...   (top)

``[frozen]`` holds ports, pins, pin order and outline to release 1.4's routed bank and top, so the
grade drops in for release 1.5 (whose top ECO 2 changed in metal only). The bank bench, the
clock-gate bench and the top bench ran at 1.0 ns with ``hclk`` at 2.5 ns. The top bench gave a drain
latency of 9 cycles at its least and most, from every bank, and 4.0 positions a cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.2
     - release 1.5
     - release 1.8
   * - bank setup at SS, TT, FF (ps)
     - +54.9, +158.5, +209.1
     - +83.8, +191.4, +245.7
     - +37.4, +130.9, +176.0
   * - bank hold at SS, FF (ps)
     - +25.9, +10.5
     - +36.7, +11.5
     - +28.3, +11.3
   * - top setup at SS, TT, FF (ps)
     - +53.0, +172.1, +224.9
     - +101.5, +269.2, +347.8
     - +43.8, +147.0, +200.2
   * - top hold at SS, FF (ps)
     - +42.7, +15.0
     - +40.0, +13.5
     - +33.4, +11.9
   * - shift mode, setup at SS and hold at FF, bank (ps)
     - +5,633.6, +10.5
     - +5,586.7, +11.5
     - +5,673.9, +11.3
   * - the same, top (ps)
     - +5,511.7, +15.0
     - +5,413.7, +13.5
     - +5,443.2, +11.9
   * - bank clock insertion, skew, port skew (ps)
     - 196.4, 13.4, 7.5
     - 217.2, 15.9, 8.5
     - 214.6, 14.5, 8.2
   * - top clock insertion, skew, port skew (ps)
     - 361.5, 22.3, 12.2
     - 374.6, 33.4, 21.5
     - 363.1, 31.1, 19.7
   * - bank logic power, total (mW)
     - 4.181, 36.406
     - 3.317, 32.030
     - 4.132, 39.833
   * - top logic power, total (mW)
     - 5.850, 163.330
     - 4.513, 143.199
     - 5.807, 178.279
   * - static IR, bank and top
     - 0.48%, 1.90%
     - 0.42%, 1.68%
     - 0.53%, 2.08%
   * - SLVT, bank and top
     - 4.9%, 2.4%
     - 3.5%, 0.7%
     - 5.0%, 1.2%
   * - placed cells, bank and top
     - 24,024, 14,378
     - 23,538, 14,423
     - 23,984, 14,317
   * - utilization, bank and top
     - 54.5%, 81.1%
     - 54.1%, 81.1%
     - 54.5%, 81.1%

Release 1.5's bank figures are release 1.4's (``rcb_bank_spare``), which release 1.5 keeps. The bank's
worst setup path is a lane product into the estimate drive (+37.4 ps), and the covariance loop reads
+44.9 ps (grade1000-01). The top's worst setup path is the north LDPC input (+43.8 ps). The bank keeps
more than the 10 ps that its release needs for flat timing.

Static IR and power came out at the plan's derivation: 0.53% and 2.08% against the expected 0.53% and
2.10%, and logic power 4.132 and 5.807 mW against 4.146 and 5.641 mW before the 5% allowance (the
top's hold cells and its extra clock buffers take the difference).

Project checks
--------------

``make GRADE=1000`` with each check's target, on the working build:

::

   RESULT scan rcb_bank: 4 chains of 870 to 870 flops shift 128 bits through
   RESULT scan rcb_top: 20 chains of 78 to 870 flops shift 128 bits through
   RESULT four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
   RESULT flat timing: setup WNS 29.3 ps (func ss), hold WNS 11.9 ps (func ff)
   RESULT slvt: rcb_bank 5.0%, rcb_top 1.2%
   RESULT outline: bank utilization 54.5%, aspect 1.119, channels 11.98, 11.98 um, layers held
   RESULT ir split: rcb_bank 0.53%, rcb_top 2.08%
   RESULT spares bank: pass, 21 clusters, 294 gates, 27 flops, 42 ties, reach 19.7 um
   RESULT spares top: pass, 18 clusters, 252 gates, 26 flops, 36 ties, reach 22.0 um
   RESULT ldpc ports: ldpc_n_* in +40.9 ps (SS), +15.1 ps (FF); ldpc_s_* out +102.0, +38.4 ps

The spares come out as release 1.4's (18 grid and 3 control clusters in the bank, 14 and 4 at the top),
as the plan expected. Top chains 16 to 18 have 817, 817 and 815 flops and all three invert. Flat timing
reads the bank's worst path 8 ps worse than the bank's own sign-off, inside the 10 ps setup margin.

Hand-off
--------

``make GRADE=1000 handoff`` wrote release 1.8's views to ``build/grade1000/handoff/``. It wrote release
1.5's pin files again from the spare and ECO 2 builds and compared them, and compared both LEFs' pins
with release 1.4's (which release 1.5 kept):

::

   diff -r build/grade1000/handoff/../release-1.5-pins build/grade1000/handoff/pins
   PASS  size 123.12 x 153.36 um and 482 pins (536 shapes) equal
   PASS  size 302.24 x 338.14 um and 867 pins (889 shapes) equal

The functional SDCs of both levels default to 1000 ps. The top's budget table gives the scan chain
ends 300 ps in the functional mode and notes ``scan_en``'s 2,500 ps bound to the ``hclk`` registers.
The hand-off's constraint reader (``flow/handoff/budgets.py``) was taught the grade's ``if`` blocks; with
it, release 1.5's budget tables come out byte for byte as handed over.

Release bars
------------

``signoff run --release`` on the same layouts, each with its own output folder:

::

   SIGNOFF PASS rcb_bank_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcb_top_1000: 31 passed; not applicable: antenna, rebuilt, faults
   mutants, bank: 86.667 % (at least 85), 26 of 30 caught; control 70 % (at least 70), 14 of 20 caught
   mutants, top:  86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70), 17 of 20 caught

The bank's control mutants sit exactly at the bar. The draw is sign-off's own at a fixed seed, and the
release RTL and benches are locked. The ten survivors are in the prefetch's request count, the estimate's
busy flag, the clock gates' reset term, the combine's write delay, go and abort terms, the inversion's
start, the segment buffer's estimate valid and open flags, and the control's fill start. No bench was
changed here to catch them, so they stay listed as the bank's known survivors.

Clean checkout
--------------

``make signoff`` on a clean clone of commit ``46a9cf1`` (not moved during the run), with an empty home
folder, exited 0 in 10,259 s. The release runs above and a short CI rehearsal of the grade's new steps
ran beside its first hour. It gave SIGNOFF PASS for all sixteen configurations, ``rcb_bank_1000`` with
30 and ``rcb_top_1000`` with 31 passed (the record item compared with the committed rows), and all 76
check lines passed, none failed. The fourteen released final DEFs kept their release hashes, and both
grade DEFs equal the working build's that was signed off above:

::

   8ee090c7 build/bank/final/rcb_bank.def          da27125d build/spare/bank/final/rcb_bank.def
   f516bf0e build/top/final/rcb_top.def            e4b36689 build/spare/top/final/rcb_top.def
   5fb894de build/eco/top/final/rcb_top.def        a2a51fb5 build/abort/top/final/rcb_top.def
   689885d0 build/grade900/bank/final/rcb_bank.def ef7b6759 build/narrow/bank/final/rcb_bank.def
   92a142e8 build/grade900/top/final/rcb_top.def   d5f80103 build/narrow/top/final/rcb_top.def
   4de0ba4b build/lp/bank/final/rcb_bank.def       9f43532c build/sram256/bank/final/rcb_bank.def
   ab8ae3ed build/lp/top/final/rcb_top.def         a2a51fb5 build/sram256/assembled/final/rcb_top.def
   792d3bcf build/grade1000/bank/final/rcb_bank.def
   62154f67 build/grade1000/top/final/rcb_top.def

So the constraint changes, which every released top and bank stage reads, left every released layout
byte for byte as it was, and the grade's layouts repeat exactly from the committed files. The run took
799 s longer than release 1.7's (9,460 s), the difference being the grade's two layouts, two sign-off
runs and checks, with the release runs beside it.

CI
--

``.ci/run`` on a fresh clone of commit ``982afeb`` with an empty home folder, with nothing else running,
passed 44 of 44 steps in 1,005 s (release 1.7's CI took 1,111 s). The grade adds its lock and design
check in line (14 s) and its bank through global placement, equivalence proof, floorplan and spare
check and early sign-off in the background on four threads (93 s). The 256 x 256 copy's every unit bench
moved to the background too (93 s), in place of the bank unit bench in line.

A rehearsal of the new steps on a fresh clone of the release commit failed the grade's lock step: the
grade's top names ECO 2's patched copy, which CI had not yet made at that point. The step now follows
ECO 2's copy (``982afeb``), and the unit benches of the 256 x 256 copy hold the copy as made (``make
-o``), so that they cannot race the steps beside them on its stamp. Neither change touches the build.
