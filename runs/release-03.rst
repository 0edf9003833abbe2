release-03: release 1.0 at commit f5627d5
=========================================

In the clean clone of signoff-07 (commit ``f5627d5``, empty ``HOME``), after ``make signoff`` had
passed, both levels were run with ``signoff run signoff/rcb_{bank,top}.toml --release``, each with its
own output folder, on the same layouts. The release bars count no extra testbench and allow nothing
on the pending list::

  SIGNOFF PASS rcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (297 s)
  SIGNOFF PASS rcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (546 s)

Both runs' figures equal signoff-07's (bank +50.3 / +11.0 ps, 32.4 mW; top +152.6 / +14.8 ps, 145.4
mW; drain latency 9 cycles with no spread), and ``record`` passed at both levels. The bank's mutant
draw passed on its own testbench alone. ``make handoff`` in the same clone then wrote every view,
the budget tables and the seven pin files with 30 sums in 9 s, since the layouts already existed.

========================================  ===============
Run                                       Time
========================================  ===============
``make signoff`` from the empty build      971 s
``--release``, rcb_bank                    297 s
``--release``, rcb_top                     546 s
``make handoff`` on the built layouts      9 s
========================================  ===============

release-02 passed the same way on ``b84c0ca`` (top-15), the layout before the review moved the clock
pins. No [[fault]] is listed, so ``faults`` had nothing to judge, and neither level has a [[rebuilt]] or
[frozen] table.
