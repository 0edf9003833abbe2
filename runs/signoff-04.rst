signoff-04: the partition's testbench as the bank's bench
=========================================================

In signoff-03 the partition's own testbench (``tb/bank``) was an extra bench beside the top's. A
release counts no extra bench, and through the top's testbench alone the bank's draw is 24 of 30 and
13 of 20. A scratch run with the partition's testbench alone caught 26 of 30 and 14 of 20, covered
every line and 97.6% of the branches, and passed sign-off's gate-level runs on both netlists. It is
now the bank's bench, and the top's testbench is the extra one.

Both levels were run whole again with ``make signoff-all SIGNOFF_ARGS=--record``::

  signoff-bank       pass  SIGNOFF PASS rcb_bank: 27 passed;  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  signoff-top        pass  SIGNOFF PASS rcb_top: 29 passed;  not applicable: frozen, antenna, rebuilt, faults, record
  check-ir-split     pass  ir split: rcb_bank 0.42%, rcb_top 1.70%

The other project checks gave the lines of signoff-03.

=========================  ==================  ==================
figure                     signoff-03          signoff-04
=========================  ==================  ==================
bank bench                 top's testbench     partition's
bank mutants, combined     26/30, 15/20        26/30, 15/20
bank mutants, bench alone  24/30, 13/20        26/30, 14/20
bank lines / branches      100% / 99.4%        100% / 99.4%
bank power (workload)      31.1 mW (top's)     32.4 mW (``case=lines``)
top power                  139.9 mW            145.3 mW
top static IR drop         1.63%               1.70%
IR together (limit 3%)     2.05%               2.12%
=========================  ==================  ==================

The top's power adds each bank's own sign-off figure, so the partition's busier workload raises it
and the top's drop with it. Timing is unchanged (bank +46.1 / +11.0 ps, top +170.5 / +10.0 ps).
The bank no longer reports the drain-latency and throughput figures, which the top's testbench
prints and the top's sign-off still judges.

``make signoff THREADS=8`` then ran in a fresh clone of commit ``b44d1c2`` with an empty ``build/`` and
``HOME``, and exited 0 in 17 min 19 s on 15 cores::

  signoff-bank       pass  SIGNOFF PASS rcb_bank: 28 passed;  not applicable: frozen, antenna, rebuilt, levels, goals, faults
  signoff-top        pass  SIGNOFF PASS rcb_top: 30 passed;  not applicable: frozen, antenna, rebuilt, faults

Every project check passed with the figures above, and the ``record`` check found both levels'
figures within 2% of ``runs/signoff.csv``.
