release-01: release bars at both levels
=======================================

After signoff-04 both levels were run with ``signoff run signoff/rcb_{bank,top}.toml --release``, each
with its own output folder, on the same layouts. The release bars count no extra testbench and
allow nothing on the pending list::

  SIGNOFF PASS rcb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's mutant draw passed on its own testbench alone, and both runs' figures equal signoff-04's
(bank +46.1 / +11.0 ps, 32.4 mW; top +170.5 / +10.0 ps, 145.3 mW). No [[fault]] is listed, so
``faults`` had nothing to judge, and neither level has a [[rebuilt]] or [frozen] table yet.
