sram256-01: the bank with 256 x 256 sum memories (bank-sram256-01)
==================================================================

Release 1.5's function with each bank's sum memory in two ``fakeram7_256x256`` (plan, *Sum memory of
256 x 256*), laid out with ``make VARIANT=sram256 THREADS=8 bank-final`` under ``build/sram256/`` after
the plan's section was committed. Its review (M1 to M10) ran beside the layout. Synthesis of the
patched copy gave 20,696 cells and 3,464 registers, 16 fewer than release 1.4's bank: the write-address
flops of the odd memories, whose outputs the wide macros do not read. The floorplan placed the two
macros at x = 1.08 um (MY) and 78.79 um (R0), 44.46 um apart, with the released script, which now
places any even number of sum macros in facing pairs. Release 1.4's bank, rebuilt from scratch with
that script in a separate folder, kept its released final DEF (``da27125d…``).

There was one layout run, and it routed with no violations, so neither the fallback nor a second run
was needed.

Spare tiles
-----------

The spare code derived the same 4 x 5 tiles of 30.2 um as the plan's table, and skipped the same three
tiles on the west macro's pin edge:

::

  spares: tile 0 2 is 18% free, no cluster
  spares: tile 0 3 is 0% free, no cluster
  spares: tile 0 4 is 0% free, no cluster
  spares: 20 clusters, 346 cells with their ties

So 17 grid clusters and 3 control clusters. No tile lies within 2% of the quarter; the nearest are at
28% (the plan's figure from the geometry) and 18%.

Congestion
----------

Global route against release 1.4's bank (bank-spare-02):

::

  release 1.4  M2 9.17%  M3 20.34%  M4 19.16%  M5 12.27%  M6 13.80%
               Tightest area (86.6, 110.6) (88.9, 112.9) um: 102% ...; 0.0% of the die is above 100%.
  sram256      M2 9.54%  M3 19.79%  M4 19.69%  M5 12.71%  M6 12.24%
               Tightest area (69.5, 100.3) (71.8, 102.6) um: 110% ...; 0.3% of the die is above 100%.

The tightest GCell lies in the gap, 7 um west of the east macro's pin edge, where the plan expected
the doubled pin density to show. 0.3% of the die is over 100%, inside the plan's 1%, M4 rose by 0.5
points and M6 fell by 1.6, and detailed routing ended with no violations.

Builds
------

=======================================  ================  ================
figure                                   release 1.4 bank  bank-sram256-01
=======================================  ================  ================
sum macros                               4 x 256 x 128     2 x 256 x 256
synthesized cells, registers             20,723, 3,480     20,696, 3,464
placed cells                             23,576            23,525
cell area (um2)                          3,442.4           3,456.0
utilization (cells and macros)           53.5%             53.4%
setup at SS (flow, after the ECO stage)  +42.8 ps          +48.1 ps
hold (flow)                              +10.8 ps          +11.1 ps
global-route overflow, DRC               2, 0              3, 0
hold cells                               780               842
clock tree buffers                       218               151
spare clusters (grid, control)           18, 3             17, 3
SLVT                                     3.5%              3.9%
=======================================  ================  ================

The tree needs 67 fewer buffers with two macro clock pins instead of four, and the hold cells rose by
62, the doubled pin density at the macro edges that the plan expected (it guessed about 800).

Port timing against release 1.4's views
---------------------------------------

``python3 runs/bank_arcs.py`` on the new views against release 1.4's, per port group, the worst entry
of each table (setup and hold required, clock to output smallest and largest), in ps:

=============================  ==============  ==============  ==============
group and figure               release 1.4     sram256         change
=============================  ==============  ==============  ==============
``dec_rdata`` setup, SS        39.0            88.8            +49.9
``abort`` setup, SS            6.7             37.4            +30.7
``drn_addr`` setup, SS         113.4           34.3            -79.2
``drn_data`` clock to output   356.2 to 788.0  314.3 to 741.0  -41.9, -47.1
``drn_addr`` hold, FF          93.7            107.5           +13.9
``scan_en`` hold, FF           94.6            108.4           +13.8
``drn_data`` clock to output,  193.3 to 378.4  169.7 to 358.1  -23.6, -20.2
FF
=============================  ==============  ==============  ==============

The plan expected changes within about 20 ps. They reach +49.9 ps of setup on ``dec_rdata`` at SS,
and the drain data leaves 20 to 47 ps earlier, so its crossing gains setup and loses as much hold at
the top's return multiplexer. Against release 1.5's margins at the top (more than 575 ps of setup and
60 ps of hold on every crossing) this still leaves every crossing positive, and the top's sign-off
with the new views (sram256-02) gives the same worst setup and hold as release 1.5's.

Checks taught the new macro
---------------------------

``checks/floorplan_check.py`` takes the sum macro from the build's settings. It passed on this bank
and on release 1.4's, and failed on two bad inputs:

::

  release 1.4's placed DEF read as the derivative:
  FAIL  2 fakeram7_256x256 and two segment buffers (0, 2)
  FAIL  sum macros in 1 pairs whose pin edges face each other (MY R0 from the west)
  FAIL  sum logic between the pairs, gaps [] um
  the derivative's placed DEF with the east macro flipped to MY:
  FAIL  sum macros in 1 pairs whose pin edges face each other (MY R0 from the west)
  FAIL  a half-density strip for hold buffers along every macro pin edge: missing at ['g_sum[1].u_ram.u_macro']

``flow/handoff/lef_pins.py`` found the new bank's LEF equal to release 1.4's (123.12 x 153.36 um, 482
pins, 536 shapes), and failed on the narrow bank's LEF (483 differences). ``check-released-top`` passed
on the derivative's top DEF and failed on the narrow top's (``d5f80103…`` against ``a2a51fb5…``).

Not checked
-----------

* The table's clock-to-output figures are Liberty table extremes, not the crossings' slacks; the
  crossings are timed by the top's sign-off and flat timing in sram256-02.
* The pair checker's scan branch never ran, since every bench holds ``scan_en`` low.
