grade1000-01: both levels at 1.0 ns, first layout (bank-1000-01, top-1000-01)
=============================================================================

The 1 GHz grade (plan, *Speed grade 1 GHz*) was built with ``make GRADE=1000 THREADS=8`` after the
plan's section was committed: the released bank RTL and ECO 2's patched copy of the top, synthesized
at high effort for 1.0 ns with release 1.3's clock gating (and its power weight at the top), then
release 1.4's floorplan, spare, placement, tree, routing and ECO stages with the bank's 10 ps setup
margin. The review (F1 to F7) ran beside the layout. Both levels closed on this first layout, and both
passed sign-off on it (grade1000-02), so the plan's fallbacks (a scripted SLVT swap, a denser loop,
an RTL patch, the LDPC hold trim) were not needed and were not run.

Synthesis
---------

Synthesis met 1.0 ns by its own estimate, in RVT and LVT only:

::

  bank  [FLOW-040] 21261 cells, 3480 of them registers, area 9223.7; the clock of 1000 ps is met with 5 ps to spare
  top   [FLOW-040] 9141 cells, 2529 of them registers, area 5401.7; the clock of 1000 ps is met with 0 ps to spare

Release 1.4's bank had 20,723 cells for 1.25 ns, and release 1.2's 21,425 for 1.111 ns.

Stages
------

The layout's own figures at each stage (setup and hold in ps at SS and FF):

==========  =================  =================  ======  =====
Stage       bank setup, hold   top setup, hold    bank    top
                                                  SLVT    SLVT
==========  =================  =================  ======  =====
4_1_global  +1.4, -11.1        -376.3, -8.7       6.2%    1.3%
4_place     +36.6, -11.4       +81.7, -8.5        6.1%    1.6%
5_cts       +24.3, +10.1       +20.6, +10.0       7.7%    1.3%
6_route     +29.3, +9.2        +33.7, +4.4        5.0%    1.2%
7_eco       +29.3, +11.9       +33.7, +12.6       5.0%    1.2%
==========  =================  =================  ======  =====

The SLVT share never came near the plan's 20% stop. The route stage's repair was kept at both levels
(``Resized 3451 instances: 707 up, 469 down, 2275 VT`` in the bank), so the loss that run record
sram256-02 traced to a repair taken back did not occur. The top's -376.3 ps at global placement is
before the placement stage's repair, which gave +81.7 ps.

Global route: the tightest GCell is at 102% in the bank, at release 1.4's place (86.6, 109.4 um), and at
105% at the top, with 0.0% and 0.1% of the die over 100%. Detailed routing finished with no
violations at both levels.

Path classes
------------

``make grade-paths GRADE_PATHS_FROM=1000`` times the grade's routed layouts with sign-off's SS
parasitics, with the same classes as the plan's table (worst setup slack in ps at 1.0 ns, failing
endpoints in brackets; the release 1.2 and 1.4 columns are the plan's, with the grade's constraints):

=======================================  ================  ================  =========
Path class                               Release 1.2       Release 1.4       grade
=======================================  ================  ================  =========
bank: covariance loop                    -51.6 (37)        -157.5 (63)       +44.9
bank: estimate drive                     -57.3 (34)        -160.4 (84)       +37.3
bank: inversion multiplies               -29.3 (12)        -159.7 (152)      +40.0
bank: combine unit                       -8.0 (2)          -122.0 (512)      +45.7
bank: noise former and lane products     -24.0 (6)         -152.2 (86)       +45.7
bank: segment buffer to noise            -45.8 (7)         -135.9 (4)        +92.7
bank: ``scan_en``                        +41.9             -10.5 (2)         +40.0
bank: ``scan_mode``                      +21.4             -16.7 (8)         +52.9
bank: data inputs, outputs               +143.4, +85.2     +112.2, +58.3     +125.0, +104.5
top: normalizer                          -8.5 (1)          -64.7 (52)        +42.1
top: ``scan_en``                         +31.2             -16.9 (2)         +77.3
top: scan chain ends                     +267.2            +201.4            +168.9
top: LDPC port to north station          -51.8 (198)       +12.7             +43.9
top: LDPC station to station, to port    +375.9, +87.3     +363.1, +85.5     +370.8, +104.0
top: write bus to west, east banks       +445.5, +360.7    +414.1, +340.0    +416.9, +343.2
top: drain address, drain return         +416.4, +526.4    +426.6, +348.8    +364.3, +414.8
top: window and host                     +104.3            +57.6             +168.3
=======================================  ================  ================  =========

SLVT cells by the class of the worst path through them (same run):

=============================================  ==========  =========
Class                                          bank        top
=============================================  ==========  =========
covariance loop, estimate drive                121, 129
inversion, combine                             158, 205
noise former and lane products                 246
segment buffer to noise                        9
``scan_en``, ``scan_mode``                     197, 75     48, 4
normalizer                                                 65
LDPC south station to port                                 30
other classes and unconstrained cells          57          22
total                                          1,197       169
share of the level's cells (``check-slvt``)    5.0%        1.2%
=============================================  ==========  =========

Release 1.2's bank had 1,175 SLVT cells by the same count, release 1.4's 829. The plan expected 2,000
to 3,000 in the bank: synthesis for 1.0 ns did most of the work, as at 900 MHz.

Hold and clock tree
-------------------

Hold cells (``hold*`` instances in the final netlist) and clock buffers:

================  =============  =============  =======
Figure            Release 1.2    Release 1.4/5  grade
================  =============  =============  =======
bank hold cells   945            780            725
top hold cells    1,943          1,961          1,959
bank clock bufs   135            218            144
top clock bufs    120            117            148
================  =============  =============  =======

The plan expected 900 to 1,100 hold cells in the bank and 2,000 to 2,300 at the top; both came in under
that. The north LDPC input, which the review found over-repaired for hold (F1), reads +40.9 ps of
setup at SS and +15.1 ps of hold at FF at its worst bits (``make GRADE=1000 ldpc-port-report``), so
the hold trim was not needed.

Spine
-----

``make GRADE=1000 spine-report`` (one corner a session, the grade's bank views):

::

  group                    bits         wire um repeaters  SS worst  SS slack  FF best  FF slack
  ldpc                      288     303/326/372         4     517.5     369.5    158.8     136.7
  write_u_bank0              75        7/99/167         2     308.1     426.9     52.6      73.7
  write_u_bank3              75       35/155/205         2     400.9     337.0     65.1      81.8
  drain_return_u_bank2       48      74/155/196         1     687.7     411.6    225.4      79.4
  drain_return_u_bank3       48      46/121/168         1     672.5     427.5    218.2      72.6

Every crossing keeps over 330 ps of setup and over 72 ps of hold at the bank pins, and the write bus
reaches the east banks about 90 ps after the west ones, as in every release.

What failed or went unchecked
-----------------------------

* Nothing failed. The fallbacks of the plan were not exercised.
* The SLVT count by class puts a cell in the class of the worst path through it only, so a cell that
  serves two classes is counted once.
* The layouts were made before the constraint comments were corrected from the review (no constraint
  changed). The clean run of grade1000-02 rebuilds them from the committed files.
