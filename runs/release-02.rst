release-02: release 1.0 at commit b84c0ca
=========================================

In the clean clone of signoff-06 (commit ``b84c0ca``, empty ``HOME``), after ``make signoff`` had
passed, both levels were run with ``signoff run signoff/rcb_{bank,top}.toml --release``, each with its
own output folder, on the same layouts. The release bars count no extra testbench and allow nothing
on the pending list::

  SIGNOFF PASS rcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (361 s)
  SIGNOFF PASS rcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (517 s)

Both runs' figures equal signoff-06's (bank +50.3 / +11.0 ps, 32.4 mW; top +153.7 / +12.8 ps, 145.3
mW; drain latency 9 cycles with no spread), and ``record`` passed at both levels. The bank's mutant
draw passed on its own testbench alone. ``make handoff`` in the same clone then wrote every view,
the budget tables and the seven pin files with 30 sums in 8 s, since the layouts already existed.

========================================  ===============
Run                                       Time
========================================  ===============
``make signoff`` from the empty build      919 s
``--release``, rcb_bank                    361 s
``--release``, rcb_top                     517 s
``make handoff`` on the built layouts      8 s
========================================  ===============

No [[fault]] is listed, so ``faults`` had nothing to judge, and neither level has a [[rebuilt]] or
[frozen] table.
