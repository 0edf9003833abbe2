release-05: release 1.10 from a clean checkout
==============================================

``make signoff`` on a clean clone of commit ``6373e19`` (not moved during the run), with the build in a
folder of its own and nothing else running.

Result
------

``make signoff`` exited 0 in 16,464 s. It gave SIGNOFF PASS for all sixteen configurations, and all 76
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

Without the locked folder beside the clone, ``lock`` is not applicable in every run. Flat timing reads
as in release 1.9's run (+40.9 / +11.2 ps for releases 1.0 and 1.1, for example).

Every final DEF equals release 1.9's clean run (release-04), byte for byte:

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

Not run
-------

* ``signoff run --release`` was not repeated on any configuration.
* The hand-off was not written from this clone.
* CI was not run locally. Of the files CI reads, the release changes only a comment in
  ``runs/close.mk``, which the Makefile includes (``make close-schedule`` ran with it).
