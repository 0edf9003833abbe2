protocol-01: the estimate unit's protocol checks in every bench
================================================================

The estimate unit once held two immediate assertions on its ordering rule, no new pass while groups of
the last one are in the pipe and no group without a pass. They fired on the first edge from a random
start, because they were gated on the bank's reset register, which powers up at random, and were
deleted rather than guarded. Since then no bench has checked the rule. The checks now come back in
``eco/protocol-rtl.patch``, each judged once a reset has been seen, and ``eco/protocol-bench.patch`` builds
the top-level and unit benches with ``--assert`` and adds a unit case for each forbidden order. Both are
applied to ``build/protocol/src``, which the released configurations' sign-off reads, and first in every
ECO's copy.

Forbidden orders
----------------

``make protocol-unit`` runs every unit bench of the released function in the copy, then the two orders:

::

  PASS  pass_order: [295] %Error: rcb_estimate.sv:255: Assertion failed in tb_estimate_order.dut.pass_order: 'assert' failed.
  PASS  group_order: [245] %Error: rcb_estimate.sv:256: Assertion failed in tb_estimate_order.dut.group_order: 'assert' failed.

The same order bench on a copy with the bench patch alone ends normally (``order pass_order driven``,
``order group_order driven``, exit 0), so each case depends on its check.

The partition bench was built as sign-off builds it, without ``--assert``, on a copy whose bank control
starts an estimate pass without waiting for the running one (``~est_running`` taken out of
``estimate_go``). It stops on the check, because the simulator evaluates immediate assertions unless
told not to:

::

  case lines exit 1: [358000] %Error: rcb_estimate.sv:255: Assertion failed in rcb_bank_tb.dut.u_estimate.pass_order: 'assert' failed.
  case hostile exit 1: [11051000] %Error: rcb_estimate.sv:255: Assertion failed in rcb_bank_tb.dut.u_estimate.pass_order: 'assert' failed.

Without the checks the same broken copy fails the bench's record check a few cycles later
(``ERROR lines cycle 294: covariance write to word 8, expected 0``).

Benches with the checks
-----------------------

==============================================  =================================================
Run                                             Result
==============================================  =================================================
estimate and inversion units, 2 and 4 lanes     29 segments each, 964 inversions, 0 errors
register host, three seeds                      177 passed, 0 failed each
bank unit bench, 2 and 4 lanes, three runs      9,505 to 9,506 passed, 0 failed
top unit bench, 2 and 4 lanes                   45 passed, 0 failed each
top-level bench in the copy (12 runs)           all pass
ECO 1, ECO 2 and 256 x 256 copies' unit runs    ``eco-unit``, ``abort-unit``, ``sram256-unit-all`` pass
``rcb_top`` lock, design, bench                 3 of 3 passed, bench 16 of 16 items
four-state run with the checks                  0 unknown
==============================================  =================================================

What the checks change elsewhere
--------------------------------

* Synthesis: the bank synthesized from the RTL with the checks gives a netlist byte for byte equal to
  the released one, so no layout or view changes. The equivalence run proves the bank placed from it
  equal to that RTL.
* Sign-off's ``rtl`` check on that placed bank against the RTL with the checks: 7 of 7 passed.
* Mutants: the draw and the scores are the same with and without the checks, 93.3% overall and 80.0%
  on control logic for the bank, 86.7% and 85.0% for the top. Only the run that catches one top
  mutant changed.
* Coverage of the bank: lines 100%, branches 97.7% (97.6% without the checks).

Not done
--------

* ECO 1's unit builds (``unit-floor``) and the clock-gate bench of ``tb/bank/gate.mk`` do not name
  ``--assert``; they evaluate the checks by the simulator's default.
* The ``--release`` bars of the configurations were not run again with the checks.
