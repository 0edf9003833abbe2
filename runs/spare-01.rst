spare-01: the spare partition and top (bank-spare-01, bank-spare-02, top-spare-01)
==================================================================================

Release 1.3's low-power build laid out again with spare cells (plan, *Spare cells*), at eight threads
under ``build/spare/``. The plan's section and its review (S1 to S12) came first; the only runs before
it were the placed spare bank's equivalence proof and the spare check on placed databases.

First bank: flops without a clock
---------------------------------

The first full spare bank was routed with every spare flop's clock pin open. The script connected each
input pin whose type is SIGNAL, and the flop's ``CLK`` pin is of type CLOCK, so it was neither tied nor
joined to the clock. The spare check caught it on the placed and on the routed bank:

::

  FAIL  no spare input is left open (27): ['spare_g0_0_SDFHx1_0/CLK', 'spare_g0_1_SDFHx1_0/CLK', ...]
  RESULT spares bank: FAIL (1 failed), 21 clusters, 294 gates, 27 flops, 42 ties, reach 19.8 um

Clock pins are now joined to the clock port's net before the tree is built, and bank-spare-01 is the
bank built that way. The unclocked bank's figures were not kept. The check also failed, as it should,
on two copies of bank-spare-01's routed DEF made bad by hand: one with ``spare_g2_3_XOR2x1_0`` deleted
(``g2_3: missing {'XOR2x1': 1}`` and ``362 spares against 363 placed: 1 lost``), and one with
``spare_u_ctrl_NAND2x1_1/B`` cut from its tie net (``no spare input is left open (1)``).

First top: six tile rows for seven
----------------------------------

The first spare top made 15 clusters, not 17: the tile count was an integer division (335,980 by
48,000 database units gave 6, not 7), so the spine got 2 x 6 tiles of 56 um. The bank's 4 x 5 came out
right by chance. The run was stopped at detailed routing and the count is now taken in floating point.
The same rebuild added the register bus front end's cluster on ``hclk`` (review S5), so the top has 14
grid and 4 control clusters. Its figures were not kept.

On top-spare-01 the front end's cluster stands at its registers' mean place, 54.3 um from
``u_host.u_front.ahb_hresp`` at the north pins; the front end's registers run 88 um along the west
strip. The plan's bound for the ``hclk`` flops was set to 60 um after this run (review S5 gives the
reason); every other control register is within 23.7 um of a spare of each kind.

Builds
------

=======================================  ============  ==============  ============  ==============
figure                                   bank 1.3      bank-spare-01   top 1.3       top-spare-01
=======================================  ============  ==============  ============  ==============
spare clusters (grid, control)                         18, 3                         14, 4
spare gates, flops, tie cells                          294, 27, 42                   252, 26, 36
placed cells                             23,241        23,538          13,909        14,423
cell area                                3,411.0 um2   3,457.1 um2     1,927.3 um2   1,982.4 um2
utilization (cells and macros)           53.3%         53.5%           80.9%         81.0%
setup at SS (flow, after the ECO stage)  +60.3 ps      +77.7 ps        +144.6 ps     +101.9 ps
hold (flow)                              +11.9 ps      +12.0 ps        +13.3 ps      +14.8 ps
global-route overflow, DRC               2, 0          2, 0            7, 0          7, 0
hold cells                               828           780             1,871         1,961
clock tree buffers                       188           218             118           117
farthest control register from a spare                 20.3 um                       23.7 um
=======================================  ============  ==============  ============  ==============

Legalization moved the spares 0.67 and 0.61 um on average (bank, top) and 3.8 um at most from the blocks
that the script put down; each cluster spreads 1.3 to 2.8 um from its centre. The top's worst setup path moved from
``scan_in[9]`` into a bank (+165.3 ps at sign-off) to ``scan_en`` into the front end's ``ahb_hresp``
flop (+101.6 ps), both static inputs in the functional mode.

Power
-----

Sign-off's power on the workload at TT (spare-02), by class from ``runs/power_breakdown.py``. The
spares' own share is summed from the instance table: the spare flops, the tree buffers whose every sink
is a spare flop, and the spare gates and ties.

=====================================  ====================  ====================  ====================  ====================
mW                                     bank 1.3              bank spare            top 1.3               top spare
=====================================  ====================  ====================  ====================  ====================
logic (goal: at most 3.3407, 4.5629)   3.2065                3.3166                4.4773                4.5127
clock, sequential, combinational       0.717, 1.460, 1.029   0.810, 1.479, 1.028   0.903, 1.864, 1.710   0.919, 1.884, 1.709
flops                                  1.460                 1.479                 1.864                 1.884
clock tree buffers                     0.646 (188)           0.742 (218)           0.877 (118)           0.893 (117)
hold cells                             0.035 (828)           0.038 (780)           0.133 (1871)          0.124 (1961)
spare flops                                                  0.026 (27)                                  0.024 (26)
tree buffers that clock only spares                          0.021 (6)                                   0.007 (3)
spare gates and ties                                         0.0003                                      0.0003
=====================================  ====================  ====================  ====================  ====================

The top's spares cost what the plan expected (+0.035 mW, 0.050 mW left under its goal). The bank's
cost three times as much, +0.110 mW, and leave 0.024 mW. To find out why, bank-spare-02 is the same
bank with the flops taken out of the kit (a kit file of its own, ``BUILD_ROOT=build/exp-noflop``, and
``signoff run ... -D build=build/exp-noflop --only power``): its logic power is 3.211 mW, with 194 tree
buffers at 0.660 mW. So the gates and ties cost nothing that can be measured, and the 27 clocked flops
cost about 0.105 mW in the bank, 3.9 uW each: 0.023 mW in the flops and 0.082 mW in the tree. Most of
the bank's flops sit behind clock gates, so the free clock's tree has few sinks near the clusters, and
each cluster takes a branch of its own from the root (leaves of one or two spare flops, six buffers
that clock only spares, and the rest of the growth above them). At the top most flops are on the free
clock, and the spares join existing leaves.

The goal holds at both levels, so the plan stands as built. The fallback in the plan (grid flops out
where the reach holds) would save about 0.07 mW in the bank; holding the grid flops' clock low instead
would save all of it but make every fix with a flop rewire a clock leaf. Neither was built.

Not checked
-----------

No fix was made with the spares, so no recipe of the plan's table has been built or simulated, and no
chain link's hold was timed. The unclocked first bank and the stopped first top left no figures.
