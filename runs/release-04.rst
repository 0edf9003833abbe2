release-04: release 1.9 from a clean checkout
=============================================

``make signoff`` on a clean clone of commit ``e043f97`` (not moved during the run), with the build in a
folder of its own. A CI run on a fresh clone of ``0053b50`` (the same build, with CI's background
steps rearranged) ran beside it at low priority for about 70 minutes, from its 32nd minute.

Result
------

``make signoff`` exited 0 in 16,867 s. It gave SIGNOFF PASS for all sixteen configurations, and all 76
project check lines passed, none failed:

::

  SIGNOFF PASS rcb_bank: 28 passed          SIGNOFF PASS rcb_top: 29 passed
  SIGNOFF PASS rcb_top_floor: 30 passed     SIGNOFF PASS rcb_bank_900: 29 passed
  SIGNOFF PASS rcb_top_900: 30 passed       SIGNOFF PASS rcb_bank_1000: 29 passed
  SIGNOFF PASS rcb_top_1000: 30 passed      SIGNOFF PASS rcb_bank_lp: 29 passed
  SIGNOFF PASS rcb_top_lp: 30 passed        SIGNOFF PASS rcb_bank_spare: 29 passed
  SIGNOFF PASS rcb_top_spare: 30 passed     SIGNOFF PASS rcb_top_abort: 30 passed
  SIGNOFF PASS rcb_bank_narrow: 28 passed   SIGNOFF PASS rcb_top_narrow: 29 passed
  SIGNOFF PASS rcb_bank_sram256: 29 passed  SIGNOFF PASS rcb_top_sram256: 30 passed

Without the locked folder beside the clone, ``lock`` is not applicable in every run. Every project check
reads as in release 1.8's run (for example flat timing +40.9 / +11.2 ps for releases 1.0 and 1.1, and
+81.6 / +12.0 ps for release 1.5). The run is 6,600 s longer than release 1.8's on the previous machine,
with the same steps; this machine ran the same CI steps about 1.5 times slower.

Every final DEF equals release 1.8's clean run, byte for byte, the bank with 256 x 256 sum memories
included, whose synthesis now reads the estimate unit with the protocol checks:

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

The layouts of all levels took about 20 minutes; the rest of the run is the sixteen sign-off runs and
the project checks.

CI
--

The CI run beside the release run passed 45 of 45 steps in 4,222 s at low priority, which measures
nothing of CI's own time. The run before it, on a fresh clone of ``2ac70c5`` with nothing else running,
passed 45 of 45 in 1,457 s with the bank's function checks and the unit benches in line (744 s of its
time in the top's and the bank's function checks one after the other). Those two now run in the
background beside the top's; CI alone was not timed again.

Not run
-------

* ``signoff run --release`` was not repeated on any configuration.
* The hand-off was not written from this clone.
