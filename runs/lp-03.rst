lp-03: sign-off of release 1.3
===============================

The release builds are bank-lp-07 and top-lp-05 (lp-01, lp-02). ``make VARIANT=lp signoff-all
SIGNOFF_ARGS=--record`` signed both off in this session's build and wrote their rows of
``runs/signoff.csv``; ``signoff run --release`` then passed on both configurations:

::

  signoff-bank       pass  SIGNOFF PASS rcb_bank_lp: 29 passed;  not applicable: antenna, rebuilt, levels, faults, record
  signoff-top        pass  SIGNOFF PASS rcb_top_lp: 30 passed;  not applicable: antenna, rebuilt, faults, record
  check-scan         pass  scan rcb_bank: 4 chains of 870 to 870 flops shift 128 bits through; scan rcb_top: 20 chains of 78 to 870 flops shift 128 bits through
  check-fourstate    pass  four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
  check-flat-timing  pass  flat timing: setup WNS 60.3 ps (func ss), hold WNS 11.9 ps (func ff)
  check-slvt         pass  slvt: rcb_bank 5.3%, rcb_top 0.7%
  check-outline      pass  outline: bank utilization 53.8%, aspect 1.119, channels 11.98, 11.98 um, layers held
  check-ir-split     pass  ir split: rcb_bank 0.42%, rcb_top 1.67%

  SIGNOFF PASS rcb_bank_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)
  SIGNOFF PASS rcb_top_lp: 31 passed; not applicable: antenna, rebuilt, faults              (--release)

From a clean checkout of commit ``91c087c`` (empty ``build/`` and ``HOME``), ``make signoff`` exited 0 in
3,818 s with SIGNOFF PASS for ``rcb_bank`` (29 passed, now with the clock-gate bench as an extra
bench), ``rcb_top`` (30), ``rcb_top_floor`` (31), ``rcb_bank_900`` (30), ``rcb_top_900`` (31),
``rcb_bank_lp`` (30) and ``rcb_top_lp`` (31), and every project check passed on every top. Its seven
final DEFs (release 1.0's bank and top, release 1.1's top after ECO 1, both grade levels and both
low-power levels) have the same SHA-256 sums as the builds signed off in this session before any flow
change, and as the low-power builds above.

Goals: ``logic_power_mw`` 3.2065 (at most 3.3407) in the bank and 4.4773 (at most 4.5629) at the top;
die area 18,882 um2 (18,500 to 18,900) and the top's at most 103,000. ``frozen`` reports 0 changes to
ports, pins, pin order and outline at both levels against release 1.0's routed DEFs.

Power by group
--------------

=========================  ==========  ==========  ==========  ==========
mW, workload at TT         bank 1.0    bank 1.3    top 1.1     top 1.3
=========================  ==========  ==========  ==========  ==========
total                      32.443      31.920      145.407     142.723
macros                     28.731      28.714      140.337     138.246
logic                      3.712       3.206       5.070       4.477
clock                      0.812       0.717       1.024       0.903
sequential                 1.954       1.460       2.432       1.864
combinational              0.946       1.030       1.613       1.710
internal, switching        15.287,     14.827,     7.343,      6.824,
                           1.362       1.297       2.028       1.956
leakage                    0.794       0.797       0.263       0.262
=========================  ==========  ==========  ==========  ==========

The top's macro figure holds the four banks at their own run's figure (31.920 mW each in release 1.3),
so the banks' saving shows there and not in the top's logic. By class, from ``runs/power_breakdown.py``
on the same runs:

=========================  ============  ============  ============  ============
mW (count)                 bank 1.0      bank 1.3      top 1.1       top 1.3
=========================  ============  ============  ============  ============
flops                      1.954         1.460         2.432         1.864
clock tree buffers         0.808 (142)   0.646 (188)   1.017 (110)   0.877 (118)
clock gates                0.003 (3)     0.071 (106)   0.008 (2)     0.026 (28)
datapath gates             0.704         0.788         0.402         0.381
repair buffers             0.114         0.125         0.762         0.839
port buffers               0.082         0.081         0.353         0.356
hold cells                 0.047 (1066)  0.035 (828)   0.096 (959)   0.133 (1871)
=========================  ============  ============  ============  ============

Timing
------

================================  ==================  ==================
worst slack                       bank 1.3            top 1.3
================================  ==================  ==================
setup at SS                       +64.0 ps, loop      +165.3 ps, ``scan_in`` into a bank
                                  drive pair
setup at FF                       +245.0 ps           +355.1 ps
hold at SS                        +25.6 ps            +41.7 ps
hold at FF                        +11.5 ps, a scan    +13.1 ps, a scan
                                  link into           link in the north
                                  ``beat_data``       LDPC station
flat, setup (SS) and hold (FF)    +60.3 ps, +11.9 ps
================================  ==================  ==================

The bank's worst setup path runs from ``u_estimate.g_lane[2].u_square2.square_high[1]`` to
``u_estimate.u_drive22.g_four.pair[0][49]``, ahead of the 10 ps that it must keep. The top's worst
functional data path is the static ``scan_in[9]`` into ``u_bank2/scan_in[1]``, as in release 1.1. The
synthesized gates' enable pins are timed with the other setup and hold checks at both corners, and
none of them holds a level's worst path.

Mutants
-------

With the clock-gate bench, the bank's draw is caught 28 of 30 and 16 of 20 (26 and 15 in release 1.0's
run); the survivors are 1 and 24 (equivalent) and 93, 98, 100 and 101 (not reachable under the bank's
protocol), as analysed in signoff-03. At ``--release``, which counts the design's own bench alone, the
figures are 26 of 30 and 14 of 20, as before.

Not checked
-----------

The top's own views (``rcb_top_*.lib``) were written and are handed over, but no flow reads them. The
SRAMs' figures rest on their typical-only views, so every path and power through them is an estimate.

CI
--

A fresh clone of commit ``0125077`` ran ``.ci/run`` with no ``HOME`` and nothing else running: 24 of 24
steps passed in 962 s, the three new low-power steps among them (``lp-lock`` 11 s,
``lp-bank-to-global`` 11 s, ``lp-bank-early`` 47 s). ``signoff-function-bank``, which now runs the
clock-gate bench in coverage and mutants, took 164 s.
