Retry combiner releases
=======================

Each release of the retry combiner is built and signed off from a clean checkout of its own commit.
Later releases keep release 1.0's outline, pins and pin order, so that their views replace the earlier
ones in the chip (release 1.6, for a narrower slot, keeps only the pins' sides, order, layers and pitch), and the older releases still build byte for byte from the current checkout
(``runs/spare-02.rst``).

Release 1.10
------------

Release 1.10 changes no netlist, layout or Liberty view. It corrects the condition of the plan's
lower close bound: it holds for a read in which no segment waits. A segment that waits behind the
segment four before it can be given back after a cut-short last segment and end the close, which
then stays within the bound for every legal read (plan, *Sector operation*; run record close-02,
``make close-schedule``).

Its commit is ``6373e19``. A clean checkout of it gave SIGNOFF PASS for all sixteen configurations and
passed every project check, with every final layout byte for byte unchanged (run record release-05).

Release 1.9
-----------

Release 1.9 changes no netlist, layout or Liberty view. It corrects the specification where it said
something the design does not do, and puts the estimate unit's two ordering checks back into every
bench (plan, *Protocol checks in the benches*):

* The close is bounded for every legal read, including one in which a segment waits behind the
  segment four before it in its bank, and counts from the beat that completes the read's input; the
  abort state lasts 7 to 35 cycles (run record close-01, ``make close-schedule``).
* The checks and the benches built with ``--assert`` are patches applied to ``build/protocol/src``,
  which the released configurations' sign-off reads, and first in every ECO's copy (run record
  protocol-01).
* The bank's lint waivers and its shift-mode constraint file say what ``scan_mode`` does; no constraint
  changed.

Its commit is ``e043f97``. A clean checkout of it gave SIGNOFF PASS for all sixteen configurations and
passed every project check, with every final layout byte for byte unchanged (run record release-04).

Release 1.8
-----------

Release 1.8 is the 1 GHz grade of release 1.5: its function (ECO 1's and ECO 2's patched copy at the
top, the released bank RTL), release 1.3's clock gating and release 1.4's spare cells, synthesized and
laid out again at both levels for a 1.0 ns core period in release 1.0's outline, pins, pin orders and
bank placements (plan, *Speed grade 1 GHz*). ``make GRADE=1000`` builds it under ``build/grade1000/``.
``signoff/rcb_bank_1000.toml`` and ``signoff/rcb_top_1000.toml`` hold ports, pins, pin order and outline
to release 1.4's routed bank and top, which ECO 2 kept. At 1 GHz the top's scan chain ends take
``scan_en``'s 300 ps functional budget, and ``scan_en`` keeps one ``hclk`` period to the fabric flops
(the plan gives the reasons). Both levels closed on their first layout, with 5.0% SLVT in the bank
and 1.2% at the top. The runs are in ``runs/grade1000-01.rst`` (layout) and ``runs/grade1000-02.rst``
(sign-off and release). Its commit is ``46a9cf1``, built and signed off from a clean checkout with the
fourteen earlier layouts byte for byte unchanged. There ``make signoff`` gave SIGNOFF PASS for all
sixteen configurations, and every project check passed on every top.

.. figure:: images/rcb_top_1000.png
   :width: 360

   The routed top of the 1 GHz grade, 302.24 x 338.14 um: the four banks around the spine, spare
   clusters ringed, as in release 1.4's floorplan.

.. figure:: images/rcb_bank_1000.png
   :width: 240

   The grade's bank, 123.12 x 153.36 um, in release 1.4's floorplan: the four sum macros along the
   die-boundary edge in facing pairs, the segment buffers by the pin band, spare clusters ringed.

The figures are the sign-off runs of release 1.2 (``rcb_bank_900``, ``rcb_top_900``), release 1.5
(``rcb_bank_spare``, ``rcb_top_abort``) and release 1.8 (``rcb_bank_1000``, ``rcb_top_1000``). The top's
power counts the banks at their own runs' figures, and its logic power is the top's own.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Bank 1.2
     - Bank 1.5
     - Bank 1.8
     - Top 1.2
     - Top 1.5
     - Top 1.8
   * - clock
     - 900 MHz
     - 800 MHz
     - 1 GHz
     - 900 MHz
     - 800 MHz
     - 1 GHz
   * - setup at SS, TT, FF (ps)
     - +54.9, +158.5, +209.1
     - +83.8, +191.4, +245.7
     - +37.4, +130.9, +176.0
     - +53.0, +172.1, +224.9
     - +101.5, +269.2, +347.8
     - +43.8, +147.0, +200.2
   * - hold at SS, FF (ps)
     - +25.9, +10.5
     - +36.7, +11.5
     - +28.3, +11.3
     - +42.7, +15.0
     - +40.0, +13.5
     - +33.4, +11.9
   * - worst path at SS
     - lane square to estimate drive
     - ``scan_mode`` to ``rec_addr``
     - lane product to estimate drive
     - ``scan_in`` into a bank
     - ``scan_en`` to ``ahb_hresp``
     - LDPC port to north station
   * - clock insertion, skew, port skew (ps)
     - 196.4, 13.4, 7.5
     - 217.2, 15.9, 8.5
     - 214.6, 14.5, 8.2
     - 361.5, 22.3, 12.2
     - 374.6, 33.4, 21.5
     - 363.1, 31.1, 19.7
   * - SLVT cells (share)
     - 1,175 (4.9%)
     - 829 (3.5%)
     - 1,197 (5.0%)
     - 2.4%
     - 0.7%
     - 169 (1.2%)
   * - hold cells, clock buffers
     - 945, 135
     - 780, 218
     - 725, 144
     - 1,943, 120
     - 1,961, 117
     - 1,959, 148
   * - power on the workload at TT
     - 36.406 mW
     - 32.030 mW
     - 39.833 mW
     - 163.330 mW
     - 143.199 mW
     - 178.279 mW
   * - logic power (1.8 goals: 4.353 and 5.923 mW)
     - 4.181 mW
     - 3.317 mW
     - 4.132 mW
     - 5.850 mW
     - 4.513 mW
     - 5.807 mW
   * - static IR drop (1.8 shares: 0.7% and 2.3%)
     - 0.48%
     - 0.42%
     - 0.53%
     - 1.90%
     - 1.68%
     - 2.08%
   * - synthesized, placed cells
     - 21,419, 24,024
     - 20,717, 23,538
     - 21,255, 23,984
     - 9,455, 14,378
     - 9,063, 14,423
     - 9,051, 14,317
   * - utilization
     - 54.5%
     - 54.1%
     - 54.5%
     - 81.1%
     - 81.1%
     - 81.1%

Flat timing across both levels reads +29.3 ps of setup at SS and +11.9 ps of hold at FF, the drain
latency is 9 cycles from every bank at 1.0 ns, and the workload runs at 4.0 positions a cycle.

Release 1.7
-----------

Release 1.7 is a derivative for a chip whose memory set has ``fakeram7_256x256`` and no 256 x 128. It is
release 1.5's function with each bank's sum memory in two 256 x 256 macros in place of four 256 x 128
(a patch on top of ECO 1's and ECO 2's), the bank laid out again in release 1.4's outline and pins with
the spare build's settings, and release 1.5's routed top unchanged around it (plan, *Sum memory of 256 x
256*). The design then holds 18 SRAMs. ``make VARIANT=sram256`` builds it under ``build/sram256/``.
``signoff/rcb_bank_sram256.toml`` holds the bank's ports, pins, pin order and outline to release 1.4's
routed bank, and ``signoff/rcb_top_sram256.toml`` the top's netlist and clock tree to release 1.5's.
Sign-off refuses a ``[frozen]`` start that is the final layout itself, and this top is a byte copy of
release 1.5's, so ``check-released-top`` holds the top's DEF (placement, pins, outline and layers) to
release 1.5's byte for byte. The runs are in ``runs/sram256-01.rst`` (layout) and
``runs/sram256-02.rst`` (sign-off and release). Its commit is ``b13c76e``, built and signed off from a
clean checkout with the twelve released layouts byte for byte unchanged. There ``make signoff`` gave
SIGNOFF PASS for all fourteen configurations, and every project check passed on every top.

.. figure:: images/rcb_bank_sram256.png
   :width: 240

   The bank with two 256 x 256 sum macros, 123.12 x 153.36 um: the macros along the die-boundary edge
   with their pin edges facing across the combine logic, the segment buffers by the pin band at the
   east edge, spare clusters ringed. The top is release 1.5's picture.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Bank 1.5
     - Bank 1.7
     - Top 1.5
     - Top 1.7
   * - SRAMs
     - 6
     - 4
     - 26
     - 18
   * - power on the workload at TT
     - 32.030 mW
     - 27.393 mW
     - 143.199 mW
     - 124.652 mW
   * - logic power (goal: at most 3.3407 and 4.5629 mW)
     - 3.317 mW
     - 3.247 mW
     - 4.513 mW
     - 4.514 mW
   * - setup at SS, TT, FF
     - +83.8, +191.4, +245.7 ps
     - +59.0, +196.4, +248.6 ps
     - +101.5, +269.2, +347.8 ps
     - +101.5, +263.7, +351.9 ps
   * - hold at SS, TT, FF
     - +36.7, +22.2, +11.5 ps
     - +21.6, +13.6, +6.1 ps
     - +40.0, +24.5, +13.5 ps
     - +40.0, +24.5, +13.5 ps
   * - flat timing, setup (SS) and hold (FF)
     -
     -
     - +81.6, +12.0 ps
     - +48.1, +11.1 ps
   * - clock latency, port skew
     - 217.2, 8.5 ps
     - 197.5, 13.7 ps
     - 374.6, 21.5 ps
     - 374.6, 21.5 ps
   * - SLVT share of cells
     - 3.5%
     - 3.9%
     - 0.7%
     - 0.7%
   * - static IR drop (share)
     - 0.42% (1.0%)
     - 0.42% (1.0%)
     - 1.68% (2.0%)
     - 1.43% (2.0%)
   * - cell area, hold cells, clock tree buffers
     - 3,457 um2, 780, 218
     - 3,460 um2, 842, 151
     - 1,982 um2, 1,961, 117
     - unchanged
   * - spare clusters (grid, control)
     - 18, 3
     - 17, 3
     - 14, 4
     - unchanged

The power figures count the SRAMs at their Liberty power, and the wide macro's is lower than two
256 x 128's, so the total falls while logic power moves by 0.07 mW in the bank. The bank's setup falls
by 25 ps to +59.0 ps, on the covariance loop (``leak_select`` into ``u_loop11``), and its worst hold is
an input port into the segment buffer's beat register (``wr_data[44]``, +6.1 ps at FF). The top's
timing moves only at TT and FF, through the bank's new views; its worst setup and hold paths are its
own. Figures through the SRAM macros rest on their typical-only views and are estimates.

``make handoff VARIANT=sram256`` writes release 1.7's views to ``build/sram256/handoff/`` and checks
that the bank's LEF and every pin file equal release 1.5's. The integration notes (`Retry combiner
integration notes`, *Release 1.7*) say what changes and how the chip tells the builds apart.

Release 1.6
-----------

Release 1.6 is a derivative for a chip whose slot is at most 285.0 um wide. It is release 1.5's
function, synthesized again from the RTL with ECO 1's and ECO 2's patches, laid out at both levels in
a narrower and taller outline with the spare build's settings (plan, *Narrow outline*). The released
full-width builds are unchanged beside it. ``make VARIANT=narrow`` builds it under ``build/narrow/``;
the bank's outline is the only new setting, and the top's floorplan, pin rows, grid and spares follow
from the bank's size by the released scripts. The sign-off configurations
``signoff/rcb_bank_narrow.toml`` and ``signoff/rcb_top_narrow.toml`` include the derivative's locked
limits (die width at most 285.0 um, aspect 1.0 to 1.3 as height over width, die area at most
103,500 um2) and release 1.4's logic-power goals and benches, with no ``[frozen]`` table. Its commit is
``209d872``, built and signed off from a clean checkout with the ten released layouts byte for byte
unchanged. The runs are in ``runs/narrow-01.rst`` (layouts) and ``runs/narrow-02.rst`` (sign-off and
release).

.. figure:: images/rcb_top_narrow.png
   :width: 360

   The narrow top, 284.96 x 349.00 um, with its spare clusters ringed in yellow.

.. figure:: images/rcb_bank_narrow.png
   :width: 240

   The narrow bank, 114.48 x 162.00 um: the four sum macros along the die-boundary edge, the segment
   buffers by the pin band at the east edge, spare clusters ringed.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Bank 1.5
     - Bank 1.6
     - Top 1.5
     - Top 1.6
   * - die
     - 123.12 x 153.36 um
     - 114.48 x 162.00 um
     - 302.24 x 338.14 um
     - 284.96 x 349.00 um
   * - die area, aspect (height over width)
     - 18,882 um2
     - 18,546 um2
     - 102,199 um2, 1.119
     - 99,451 um2, 1.225
   * - power on the workload at TT
     - 32.030 mW
     - 32.001 mW
     - 143.199 mW
     - 143.094 mW
   * - logic power (goal: at most 3.3407 and 4.5629 mW)
     - 3.317 mW
     - 3.280 mW
     - 4.513 mW
     - 4.525 mW
   * - setup at SS, TT, FF
     - +83.8, +191.4, +245.7 ps
     - +50.2, +184.1, +242.6 ps
     - +101.5, +269.2, +347.8 ps
     - +64.9, +270.5, +334.5 ps
   * - hold at SS, TT, FF
     - +36.7, +22.2, +11.5 ps
     - +27.9, +19.4, +10.4 ps
     - +40.0, +24.5, +13.5 ps
     - +43.5, +27.8, +15.8 ps
   * - flat timing, setup (SS) and hold (FF)
     -
     -
     - +81.6, +12.0 ps
     - +41.3, +11.0 ps
   * - clock latency, port skew
     - 217.2, 8.5 ps
     - 217.3, 11.4 ps
     - 374.6, 21.5 ps
     - 374.7, 15.8 ps
   * - SLVT share of cells
     - 3.5%
     - 3.8%
     - 0.7%
     - 0.1%
   * - static IR drop (share)
     - 0.42% (1.0%)
     - 0.39% (1.0%)
     - 1.68% (2.0%)
     - 1.63% (2.0%)
   * - cell area, hold cells, clock tree buffers
     - 3,457 um2, 780, 218
     - 3,438 um2, 762, 191
     - 1,982 um2, 1,961, 117
     - 1,970 um2, 1,761, 129
   * - spare clusters (grid, control)
     - 18, 3
     - 16, 3
     - 14, 4
     - 14, 5
   * - LDPC bus: station spacing (median), repeaters, worst setup slack
     -
     -
     - 303 um, 1,172, +622 ps
     - 314 um, 1,167, +626 ps

Release 1.5's columns are its sign-off runs (``rcb_bank_spare``, ``rcb_top_abort``) and release 1.4's
placed cells, which ECO 2 kept. The bank's setup falls by 34 ps to +50.2 ps, on the inversion's
multiplier with the covariance loop 0.7 ps behind (release 1.5's worst was ``scan_mode`` into the
record address, at +83.8 ps), and flat timing, which reads the bank's paths a few ps worse than the
bank alone, gives +41.3 ps.
The top's worst path is now the normalizer's rounding (+64.9 ps); ``scan_en`` into the front end is at
+115.2 ps. Figures through the SRAM macros rest on their typical-only views and are estimates.

``make handoff VARIANT=narrow`` writes release 1.6's views to ``build/narrow/handoff/``. The
integration notes (`Retry combiner integration notes`, *Release 1.6*) list the pins that move and how
the chip tells the two outlines apart.

Release 1.5
-----------

Release 1.5 is release 1.4 with ``ERROR.ABORT`` (bit 10, interfaces, *Abort flag*) made in metal only
on the top by ECO 2 (plan, *ECO 2 in metal only*), built and signed off from a clean checkout in
``runs/abort-02.rst``. Its commit is ``7ca1fa9``. From that checkout ``make signoff`` gives SIGNOFF PASS
for the configurations of every release, ``rcb_top_abort`` among them, every project check passes on
every top, and the earlier releases build with byte-identical layouts. The bank is release 1.4's.
``make VARIANT=spare`` builds it: the stage rewires eight spare gates and one spare flop on release
1.4's routed top, routes the 21 touched nets on M2 to M4 in a scratch session that holds every other
net as special wire, and splices their wiring into the DEF. Every cell, the clock tree, the base layers and M5 to M9 with V4 to
V9 are release 1.4's; the GDS differs on M2, V1, V2, M3, V3 and M4 only. ``signoff/rcb_top_abort.toml``
holds it to release 1.4's routed top with a ``[frozen]`` table and goals of zero cells added,
removed, resized and moved. Sign-off's equivalence check proves every register of ECO 2's netlist,
but the project's own equivalence run on it (``make VARIANT=spare abort-equiv``) gives no answer
(``runs/abort-02.rst``).

.. image:: images/rcb_top_abort.png
   :width: 200
   :alt: The spine around the register file in release 1.5, the nine used spares ringed in yellow

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4
     - release 1.5
   * - cells; added, removed, resized, moved
     - 14,362
     - 14,362; 0, 0, 0, 0
   * - spares used, nets rerouted
     -
     - 8 gates and 1 flop, 21 nets
   * - setup at SS, hold at FF (top)
     - +101.6, +13.5 ps
     - +101.5, +13.5 ps
   * - logic power on the workload (goal at most 4.5629 mW)
     - 4.513 mW
     - 4.513 mW
   * - top chain 16
     - 816 flops
     - 817 flops, inverted at ``scan_out[16]``

Release 1.4
-----------

Release 1.4 is commit ``526070c``, built and signed off from a clean checkout in
``runs/spare-02.rst``. Later commits change only documents and run records. It is release 1.3 with
spare cells placed at both levels, as the base from which later fixes are made in metal only (plan,
*Spare cells*), and its views replace release 1.3's in the chip.

``make VARIANT=spare`` builds it under ``build/spare/``. After global placement the flow puts a
cluster of 14 spare gates (LVT inverters, buffer, NAND2, NOR2, AND2, OR2, AO22, OA22, XOR2, XNOR2 and
a tie-high) and one scan flop on each tile of a grid over the standard-cell area, and a cluster with
three flops at each control unit. Every input is tied low through the cluster's own tie cells and
every output is left open. The gates are ``dont_touch``, and the flops hang on the clock tree off the
scan chains (the register bus front end's flops on ``hclk``). ``checks/spare_check.py`` reports each
routed level's spares and holds them to the kit, to the count made at placement and to a reach of
25 um from every control register. CI holds the placed partition to the same check. The sign-off
configurations ``signoff/rcb_bank_spare.toml`` and ``signoff/rcb_top_spare.toml`` keep release 1.3's
benches, ``[frozen]`` tables and logic-power goals, and ``signoff run --release`` passes on both.

.. figure:: images/rcb_top_spare.png

   The spare top, with the spine's spare clusters ringed in yellow.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Bank 1.3
     - Bank 1.4
     - Top 1.3
     - Top 1.4
   * - spare clusters (grid, control)
     -
     - 18, 3
     -
     - 14, 4
   * - spare gates, flops, tie cells
     -
     - 294, 27, 42
     -
     - 252, 26 (3 on ``hclk``), 36
   * - farthest control register from a spare of each kind
     -
     - 20.3 um
     -
     - 23.7 um
   * - power on the workload at TT
     - 31.920 mW
     - 32.030 mW
     - 142.723 mW
     - 143.199 mW
   * - logic power (goal: at most 3.3407 and 4.5629 mW)
     - 3.206 mW
     - 3.317 mW
     - 4.477 mW
     - 4.513 mW
   * - logic by group: clock, sequential, combinational
     - 0.717, 1.460, 1.029
     - 0.810, 1.479, 1.028
     - 0.903, 1.864, 1.710
     - 0.919, 1.884, 1.709
   * - spares' own power: flops, their own tree buffers, gates and ties
     -
     - 0.026, 0.021, 0.0003 mW
     -
     - 0.024, 0.007, 0.0003 mW
   * - setup at SS, TT, FF
     - +64.0, +182.8, +245.0 ps
     - +83.8, +191.4, +245.7 ps
     - +165.3, +292.9, +355.1 ps
     - +101.6, +269.3, +347.5 ps
   * - hold at SS, TT, FF
     - +25.6, +18.5, +11.5 ps
     - +36.7, +22.2, +11.5 ps
     - +41.7, +24.7, +13.1 ps
     - +40.0, +24.5, +13.5 ps
   * - flat timing, setup (SS) and hold (FF)
     -
     -
     - +60.3, +11.9 ps
     - +81.6, +12.0 ps
   * - RVT, LVT, SLVT share of cells
     - 79.6, 15.1, 5.3%
     - 82.8, 13.7, 3.5%
     - 96.7, 2.6, 0.7%
     - 95.2, 4.1, 0.7%
   * - static IR drop (share)
     - 0.42% (1.0%)
     - 0.42% (1.0%)
     - 1.67% (2.0%)
     - 1.68% (2.0%)
   * - placed cells, cell area
     - 23,241, 3,411 um2
     - 23,538, 3,457 um2
     - 13,909, 1,927 um2
     - 14,423, 1,982 um2
   * - hold cells, clock tree buffers
     - 828, 188
     - 780, 218
     - 1,871, 118
     - 1,961, 117
   * - outline, pins, pin order, LEF, pin files, constraints, budgets
     - byte for byte as in release 1.0
     - the same
     - byte for byte as in release 1.0
     - the same

The bank's spares cost 0.110 mW of its 0.134 mW margin. A build without the spare flops drew
3.211 mW, which puts the 27 clocked flops at about 0.105 mW, mostly in tree branches that reach
clusters far from the bank's few ungated sinks (``runs/spare-01.rst``). At the top, where most flops
are on the free clock, the spares cost 0.035 mW. Figures through the SRAM macros rest on their
typical-only views and are estimates.

``make handoff VARIANT=spare`` writes release 1.4's views to ``build/spare/handoff/``. The integration
notes (`Retry combiner integration notes`) say what changes for the chip and how a fix is made in
metal only.

Release 1.3
-----------

Release 1.3 is commit ``91c087c``, built and signed off from a clean checkout in ``runs/lp-03.rst``.
It implements release 1.1's function at 800 MHz again for less logic power, in the same outline,
pins, pin orders and bank placements, so that its views replace the 800 MHz ones in the chip (plan,
*Power recovery at 800 MHz*).

``make VARIANT=lp`` builds it under ``build/lp/`` from the released RTL (the top from the ECO 1
copy). Synthesis turns register enables into clock gates, in the bank for enables of 16 bits or more
and at the top weighted by power on the top bench's workload ports. The sign-off configurations
``signoff/rcb_bank_lp.toml`` and ``signoff/rcb_top_lp.toml`` freeze ports, pins, pin order and
outline against release 1.0's routed layouts, and hold logic power (``power_mw - macro_power_mw``) to
90% of the released runs' figure. ``signoff run --release`` passes on both. A new extra bench checks
the bank's clock gates against their rule in the interface note (``runs/gate-bench-01.rst``).

.. figure:: images/rcb_top_lp.png

   The low-power top.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Bank, releases 1.0 and 1.1
     - Bank 1.3
     - Top 1.1
     - Top 1.3
   * - power on the workload at TT
     - 32.443 mW
     - 31.920 mW
     - 145.407 mW
     - 142.723 mW
   * - macros (SRAMs, and at the top also the banks)
     - 28.731 mW
     - 28.714 mW
     - 140.337 mW
     - 138.246 mW
   * - logic power (goal: 90% of the release)
     - 3.712 mW
     - 3.206 mW (-13.6%)
     - 5.070 mW
     - 4.477 mW (-11.7%)
   * - logic by group: clock, sequential, combinational
     - 0.812, 1.954, 0.946
     - 0.717, 1.460, 1.030
     - 1.024, 2.432, 1.613
     - 0.903, 1.864, 1.710
   * - setup at SS, TT, FF
     - +50.3, +168.9, +228.4 ps
     - +64.0, +182.8, +245.0 ps
     - +153.1, +289.8, +352.3 ps
     - +165.3, +292.9, +355.1 ps
   * - hold at SS, TT, FF
     - +34.4, +21.1, +11.0 ps
     - +25.6, +18.5, +11.5 ps
     - +39.5, +24.1, +9.6 ps
     - +41.7, +24.7, +13.1 ps
   * - flat timing, setup (SS) and hold (FF)
     -
     -
     - +40.9, +11.2 ps
     - +60.3, +11.9 ps
   * - RVT, LVT, SLVT share of cells
     - 77.1, 19.1, 3.7%
     - 79.6, 15.1, 5.3%
     - 97.0, 1.8, 1.2%
     - 96.7, 2.6, 0.7%
   * - static IR drop (share)
     - 0.42% (1.0%)
     - 0.42% (1.0%)
     - 1.70% (2.0%)
     - 1.67% (2.0%)
   * - placed cells, cell area
     - 24,617, 3,538 um2
     - 23,241, 3,411 um2
     - 13,573, 1,922 um2
     - 13,909, 1,927 um2
   * - hold cells
     - 1,066
     - 828
     - 959
     - 1,871
   * - clock tree buffers, clock gates
     - 142, 3
     - 188, 106
     - 110, 2
     - 118, 28
   * - outline, pins, pin order, LEF, pin files, constraints, budgets
     -
     - byte for byte as in release 1.0
     -
     - byte for byte as in release 1.0

Flat timing is that of the whole design, with release 1.1's top on release 1.0's bank and release
1.3's top on release 1.3's bank. The top's gates and the low-power bank's larger clock insertion put
the top's registers about 40 ps later. That took its hold cells from 959 to 1,871 (about 0.04 mW),
and its LDPC repeaters drew about 0.06 mW more. Both are in the figures (``runs/lp-02.rst``). Figures
through the SRAM macros rest on their typical-only views and are estimates.

``make handoff VARIANT=lp`` writes release 1.3's views to ``build/lp/handoff/``, and the integration
notes list what changes for the chip.

Release 1.2
-----------

Release 1.2 is commit ``6b38e0d``, built and signed off from a clean checkout in
``runs/grade900-01.rst``. Later commits change only documents, run records, the pictures with their
make target, and CI. It closes release 1.1's function with ``clk`` at 900 MHz (1.111 ns) in the same
outline, pins, pin orders and bank placements, so that its views replace the 800 MHz ones in the chip
(plan, *Speed grade 900 MHz*).

``make GRADE=900`` builds the grade under ``build/grade900/``. Both levels are synthesized again for
the shorter clock from the released RTL (the top from the ECO 1 copy) and laid out with the release's
scripts. No RTL, floorplan or clock-structure change was needed, and no useful skew is used. The
sign-off configurations ``signoff/rcb_bank_900.toml`` and ``signoff/rcb_top_900.toml`` freeze ports,
pins, pin order and outline against release 1.0's routed layouts, and ``signoff run --release``
passes on both.

.. figure:: images/rcb_top_900.png

   The 900 MHz grade's routed top.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Figure
     - 900 MHz (release 1.2)
     - 800 MHz (bank 1.0, top 1.1)
   * - bank setup at SS, FF
     - +54.9 ps, +209.1 ps
     - +50.3 ps, +228.4 ps
   * - bank hold at SS, FF
     - +25.9 ps, +10.5 ps
     - +34.4 ps, +11.0 ps
   * - top setup at SS, FF
     - +53.0 ps, +224.9 ps
     - +153.1 ps, +352.3 ps
   * - top hold at SS, FF
     - +42.7 ps, +15.0 ps
     - +39.5 ps, +9.6 ps
   * - flat timing across both levels
     - +46.9 ps setup (SS), +11.1 ps hold (FF)
     - +40.9 ps, +11.2 ps
   * - SLVT
     - bank 4.9%, top 2.4%
     - bank 3.7%, top 1.2%
   * - static IR drop (share)
     - bank 0.48% (0.75%), top 1.90% (2.25%)
     - bank 0.42% (1.0%), top 1.70% (2.0%)
   * - power on the workload
     - bank 36.4 mW, top 163.3 mW
     - bank 32.4 mW, top 145.4 mW
   * - utilization (cells and macros over the core)
     - bank 54.5% (check-outline), top 81.0% (stage report)
     - bank 54.5%, top 80.9%
   * - cells: bank synthesized and placed, top synthesized and placed
     - 21,419 and 24,024; 9,455 and 14,378
     - 21,815 and 24,617; 9,653 and 13,573
   * - drain latency, throughput
     - 9 cycles from every bank, 4.0 positions a cycle (bench at 1.111 ns)
     - the same at 1.25 ns
   * - outline, pins, pin order, LEF, pin files
     - byte for byte as in release 1.0
     -

The grade's benches run at ``+period_ns=1.111`` with ``hclk`` at 2.5 ns. ``make handoff GRADE=900``
writes its views to ``build/grade900/handoff/``, with constraints that default to 1.111 ns and budget
tables derived at that period. The integration notes list what changes for the chip. The top took
twice the hold buffers of the 800 MHz top (2,060 against 960), and the run record has the cause as
far as it was followed. Figures through the SRAM macros rest on their typical-only views and are
estimates.

Release 1.1
-----------

Release 1.1 is commit ``d1b2fa1``, built and signed off from a clean checkout in
``runs/eco-01.rst``. Later commits change only documents and run records. It adds ``FLOOR_COUNT`` at
0x03C, the number of segments whose determinant took the floor in the last read and summed over the
sector (`Retry combiner interfaces`, section *Registers*).

The change is ECO 1 (plan, *ECO 1*). The RTL, bench, model and case changes are patches in ``eco/``,
applied to a copy, and a scripted stage (``flow/rcb_top/eco_floor.tcl``) takes release 1.0's routed
top to the new netlist with every released cell locked. The bank and its views are not touched.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Figure (ECO'd top)
     - Release 1.1
     - Release 1.0
   * - setup at SS, func
     - +154.3 ps
     - +154.8 ps
   * - hold at FF
     - +9.6 ps (a scan link between two new flops)
     - +14.8 ps
   * - flat timing across both levels
     - +40.9 ps setup, +11.2 ps hold
     - the same
   * - cells added, removed, resized, moved
     - 186, 14, 0, 0 (goals: at most 262 added, none moved)
     -
   * - nets rerouted
     - 293
     -
   * - power, static IR drop at the top
     - 145.41 mW, 1.70%
     - 145.36 mW, 1.70%
   * - drain latency, throughput
     - 9 cycles from every bank, 4.0 positions a cycle
     - the same
   * - scan
     - chain 17 has 841 flops and inverts, the others as before
     - 804
   * - outline, pins, pin files, budgets, bank views, top LEF
     - byte for byte as in release 1.0
     -

``signoff run --release`` passes on the ECO's configuration. Figures are from the clean-checkout
``make signoff`` recorded in ``runs/eco-01.rst``, with ``signoff/rcb_top_floor.toml``, whose
``[frozen]`` table holds ports, pins, pin order, outline, placement and clock tree against release
1.0's routed top. ``make handoff`` writes release 1.1's views, and ``make handoff RELEASE=1.0`` writes
release 1.0's.

Release 1.0
-----------

Release 1.0 is commit ``f5627d5``. Every figure in the table below comes from that commit's layouts
(bank-08 and top-17), built from a clean checkout in signoff-07. The pin rows and spine figures come
from the same layouts (``runs/top-11.rst``, ``runs/spine-01.rst``). Later commits add ECO 1 beside it,
and release 1.0's layouts still build byte for byte.

* Closed: timing at SS and FF in both modes at both levels and flat across them, port budgets for all
  four bank placements, the drain latency from every bank, throughput, outline and its goal, layers,
  SLVT, IR split, scan, DRC and LVS, and the hand-off views with fixed pin orders at both levels.
* Estimated: every path and power figure through the 26 fakeram macros, which have typical views only
  (10% derate). The fakeram layouts are empty cells.
* Open: nothing is pending. The run records note that the write bus reaches the east banks about
  100 ps later than the west ones (all with over 570 ps of slack), and that the top's global route
  keeps seven single-track overflows that detailed routing clears (``runs/top-11.rst``).

.. figure:: images/rcb_top.png

   The routed top level, with four banks 2x2 around the spine and the decision memory in the north
   half of the spine.

Each figure below names the run that gave it. ``signoff`` is a whole sign-off run of that level (its
``report.json``), ``bench`` the testbench under sign-off, ``check-*`` the project's own scripts run by
``make signoff``, and ``synth`` the first synthesis. All are from signoff-07 unless named otherwise.
``runs/runs.csv`` holds every layout run.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target (requirements)
     - Figure
     - Run
   * - 800 MHz at SS, setup with 5% OCV and 40 ps uncertainty
     - bank +50.3 ps, top +152.6 ps
     - signoff (both levels)
   * - hold at SS and FF
     - bank +11.0 ps, top +14.8 ps (both at FF)
     - signoff
   * - flat timing with extracted parasitics across both levels
     - setup +40.9 ps (func, SS), hold +11.2 ps (func, FF)
     - check-flat-timing
   * - drain latency within 10 cycles, identical from every bank
     - 9 cycles on every response, spread 0
     - bench (signoff goals)
   * - line rate, four positions a cycle
     - 4.0 positions a cycle
     - bench ``workload``
   * - covariance update in one cycle per position group
     - one cycle a group of four, no multicycle path, met
     - signoff slack
   * - outline: rectangle, aspect 1.0 to 1.3
     - 302.24 x 338.14 um, aspect 1.119
     - check-outline
   * - outline at 52% partition utilization (limits' goal)
     - bank 18,882 um2 (18,500 to 18,900), top 102,199 um2 (at most 103,000)
     - signoff goals
   * - partitions 2x2 around the spine, channels at most 12 um
     - both channels 11.98 um
     - check-outline
   * - partition utilization 52%
     - 54.5%
     - signoff (bank), check-outline
   * - layers: partitions M1-M6, top M1-M7, M8 and M9 power
     - held
     - signoff routing, check-outline
   * - SLVT at most 32% at each level
     - bank 3.7%, top 1.2%
     - check-slvt
   * - static IR within 3% (1.0% bank, 2.0% top)
     - bank 0.42%, top 1.70%, 2.12% together
     - signoff ir, check-ir-split
   * - port budgets per partition, one set for all four placements
     - sdc, constrained and slack pass in both modes
     - signoff (bank)
   * - full scan, 20 top-level chains
     - 20 chains, 78 to 870 flops, shift clean
     - check-scan
   * - no unknown control output after reset
     - 0 unknown over 254 clk cycles
     - check-fourstate
   * - DRC and LVS
     - pass at both levels
     - signoff
   * - partition about 24,000 cells, top about 16,000
     - 21,820 and 9,522 synthesized (LANES = 4), 96,776 over all levels
     - signoff size (see ``runs/lanes-count.rst``)
   * - 26 SRAMs
     - 26 (six a bank, two at the top)
     - signoff macros
   * - mutants and coverage
     - bank 26/30 and 15/20, top 26/30 and 17/20, lines 100% and 99.3%, branches 99.4% and 98.8%
     - signoff
   * - hand-over: partition abstract, timing model and GDS
     - ``rcb_bank`` LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF
     - ``make handoff``
   * - hand-over: assembled top GDS
     - ``rcb_top.gds`` with the four banks merged, with its LEF, Liberty, netlist, SPEF, SDCs
     - ``make handoff``
   * - hand-over: budgets
     - top port budgets by interface and mode, bank budgets with each side's share
     - ``make handoff`` (``budgets/``)
   * - hand-over: pin orders for the read channel, detector and buffer manager
     - fixed rows, one file each (and for the LDPC decoder, fabric, test and the bank), held by the
       floorplan check
     - ``make handoff`` (``pins/``), ``make ci-floorplan-check``
   * - release bars at both levels
     - SIGNOFF PASS rcb_bank and rcb_top with ``--release``
     - release-03

The top's own logic is 41% under the requirements' estimate of 16,000 cells, and nothing was added to
reach it. Timing figures of paths through the fakeram macros rest on their typical-only views and are
estimates, as sign-off notes.

Building the releases
---------------------

Every release builds from the current checkout with make, each build in its own folder. ``build/``
may be a link to a scratch folder. Without an option make builds release 1.0's layouts and, with
ECO 1's stage on its routed top, release 1.1's. A grade or variant is chosen as below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Build
     - Option
     - Folder
     - Releases
   * - 800 MHz, ECO 1 on the top
     -
     - ``build/``, ECO 1 in ``build/eco/``
     - 1.0, 1.1
   * - 900 MHz grade
     - ``GRADE=900``
     - ``build/grade900/``
     - 1.2
   * - low-power build
     - ``VARIANT=lp``
     - ``build/lp/``
     - 1.3
   * - spare build, ECO 2 on its top
     - ``VARIANT=spare``
     - ``build/spare/``, ECO 2 in ``build/abort/``
     - 1.4, 1.5
   * - narrow derivative
     - ``VARIANT=narrow``
     - ``build/narrow/``
     - 1.6
   * - 256 x 256 sum memories
     - ``VARIANT=sram256``
     - ``build/sram256/``
     - 1.7
   * - 1 GHz grade
     - ``GRADE=1000``
     - ``build/grade1000/``
     - 1.8

The partition is verified on its own ports by its testbench in ``tb/bank``. The top's testbench and
the clock-gate bench count beside it for coverage and mutants. The RTL is frozen at commit
``381c068`` (the reset synchronizer bypass kept as cells). A later RTL change needs a reason from a
report, a review or a failing test, and the run records list each one.

Tests and sign-off
~~~~~~~~~~~~~~~~~~

``bash .ci/run`` is the test command. It installs any missing plain tool, checks that the project's
tools and the sign-off command are present, and runs:

* the reference model's self-tests and those of ECO 1's and ECO 2's patched models
* the unit benches, those of ECO 1's and ECO 2's patched copies, and every unit bench in the 256 x 256
  derivative's patched copy, its bank bench with the pair checker bound in
* sign-off's lock, design, bench, coverage and mutant checks at both levels and on ECO 1's top, and
  the lock, design and bench checks on ECO 2's top
* the partition's flow through global placement with its equivalence proof, the top's synthesis,
  early sign-off of both levels, the floorplan, pin order and scan check of the placements, and ECO 1's
  equivalence
* for the 900 MHz grade and the low-power build, the lock and design checks of both configurations,
  the bank through global placement and its early sign-off (the grade's top also through synthesis
  and early sign-off)
* for the spare build, the narrow derivative and the 256 x 256 derivative, the lock and design checks,
  the bank through global placement with its equivalence proof, its early sign-off, and its floorplan
  and spare check
* for the 1 GHz grade, the lock and design checks, and the bank through global placement with its
  equivalence proof, floorplan and spare check and early sign-off, on four threads

The early sign-off runs, the ECOs' function checks, the 256 x 256 copy's unit benches and the 1 GHz
grade's bank steps run in the background beside the other steps and are judged at the end.

``make signoff`` builds the layouts of every release and of the 1 GHz grade, runs their sign-off
configurations, and runs every project check on every top: ``check-scan``, ``check-fourstate``,
``check-flat-timing``, ``check-slvt``, ``check-outline``, ``check-ir-split``, ``check-spares`` for the
spare, narrow, 256 x 256 and 1 GHz builds, and ``check-released-top`` for the 256 x 256 build.
``make GRADE=900 signoff-all``, and the same with another grade or variant, runs one build's sign-off
and checks on its layouts. The sign-off command ``signoff`` is a tool this project needs, and only its
SIGNOFF PASS counts as signed off.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make bench``
     - the top-level testbench, twelve runs
   * - ``make gate-bench``
     - the partition bench with the clock-gate checker bound in, every run from zeros and from a
       random start
   * - ``make cases``, ``make bank-cases``
     - regenerate ``tests/cases/`` from the reference model, and ``tests/bank/`` for the partition
       testbench
   * - ``make bank-route top-route``
     - the layout of each level, stage by stage
   * - ``make handoff``
     - release 1.1's hand-off views in ``build/handoff/`` (``RELEASE=1.0`` for release 1.0's): GDS,
       abstract LEF, Liberty at SS, TT and FF, routed netlist, extracted SPEF, both modes'
       constraints, the budget tables and the pin files
   * - ``make GRADE=900 grade-layouts``, ``make VARIANT=lp variant-layouts``, and the same with
       ``VARIANT=spare`` or ``VARIANT=narrow``
     - the layouts, views and GDS of both levels of release 1.2, 1.3, 1.4 or 1.6, under
       ``build/grade900/``, ``build/lp/``, ``build/spare/`` or ``build/narrow/``
   * - ``make GRADE=900 signoff-all``, and the same with ``VARIANT=lp``, ``VARIANT=spare`` or
       ``VARIANT=narrow``
     - that build's sign-off runs and every project check on its layouts
   * - ``make handoff GRADE=900``, and the same with ``VARIANT=lp``, ``VARIANT=spare`` or
       ``VARIANT=narrow``
     - the hand-off views of release 1.2, 1.3, 1.5 (``RELEASE=1.4`` for release 1.4's) or 1.6, in
       that build's ``handoff/`` folder
   * - ``make VARIANT=sram256 variant-layouts``, ``make VARIANT=sram256 signoff-all``,
       ``make VARIANT=sram256 handoff``
     - release 1.7: the patched copy, the bank's layout, views and GDS and the assembled top under
       ``build/sram256/``, its sign-off runs and every project check (with ``check-released-top``,
       which holds the top's DEF to release 1.5's), and its hand-off views with the LEF and pin files
       compared to release 1.5's
   * - ``make sram256-unit sram256-bench``
     - release 1.7's unit bank bench with the pair checker bound in, at two and four lanes, and its
       top bench, in the copy under ``build/sram256/src``
   * - ``make VARIANT=spare abort-layout abort-equiv``
     - ECO 2's metal-only stage on release 1.4's routed top, and the project's own equivalence run
       (no answer on this netlist, see ``runs/abort-02.rst``)
   * - ``make abort-bench abort-unit abort-model-test``
     - ECO 2's patched top bench, unit benches and model tests, in the copy under
       ``build/abort/src``
   * - ``make VARIANT=spare abort-endpoint-report abort-layer-report abort-picture``
     - ECO 2's endpoints before and after, the GDS layers that changed, and the picture of its area
   * - ``make eco-layout eco-equiv``
     - ECO 1's stage on the released routed top, and its netlist proved against the patched RTL
   * - ``make eco-bench eco-unit eco-model-test``
     - the patched top bench, the floor counter's and the register host's unit benches and the
       patched model's tests, in the copy under ``build/eco/src``
   * - ``make eco-leaf-report``
     - arrival at the released sinks of the clock leaves that took ECO 1's flops, before and after
   * - ``make spine-report``
     - wire, repeaters and delay of the spine buses in the routed top, one path a bit
       (``VARIANT=narrow`` for the derivative)
   * - ``make ldpc-port-report``
     - worst setup slack at SS and hold slack at FF of the LDPC ports against their budgets in the
       routed top (``VARIANT=narrow`` for the derivative, and ``VARIANT=spare
       SPINE_TOP_DB=build/abort/top/final/rcb_top.odb`` for release 1.5's top after ECO 2)
   * - ``make readme-images``
     - the layout pictures in ``doc/images/`` from the final layouts. ``GRADE=900``, ``VARIANT=lp``,
       ``VARIANT=spare`` and ``VARIANT=narrow`` draw that build's pictures, the spare and narrow
       builds' with each spare cluster ringed

Target figures
~~~~~~~~~~~~~~

The README's targets table has a column for each current build, and each figure comes from the
check named below. ``signoff`` is a whole sign-off run of that level (its ``report.json``), ``bench``
the testbench under sign-off, and ``check-*`` the project's own scripts run by ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Check
   * - 800 MHz at SS, setup with 5% OCV and 40 ps uncertainty; hold at SS and FF
     - signoff
   * - flat timing with extracted parasitics across both levels
     - check-flat-timing
   * - drain latency within 10 cycles, identical from every bank
     - bench (signoff goals)
   * - line rate, four positions a cycle
     - bench ``workload``
   * - outline: rectangle, aspect 1.0 to 1.3; partitions 2x2 around the spine, channels at most 12 um
     - check-outline
   * - outline at 52% partition utilization (limits' goal): bank 18,500 to 18,900 um2, top at most
       103,000 um2
     - signoff goals
   * - release 1.6: slot at most 285.0 um wide, aspect 1.0 to 1.3 (height over width), die at most
       103,500 um2
     - signoff goals, check-outline
   * - SLVT at most 32% at each level
     - check-slvt
   * - static IR within 3% (1.0% bank, 2.0% top)
     - signoff ir, check-ir-split
   * - logic power 90% of release 1.1's (at most 3.3407 and 4.5629 mW)
     - signoff goals
   * - a spare of each kind within 25 um of every control register
     - check-spares
   * - full scan, 20 top-level chains
     - check-scan
   * - no unknown control output after reset
     - check-fourstate
   * - 26 SRAMs
     - signoff macros
   * - DRC, LVS and the release bars at both levels
     - signoff

The release 1.5 column takes release 1.4's figures from ``runs/spare-02.rst`` (``rcb_bank_spare`` and
``rcb_top_spare``, SIGNOFF PASS also with ``--release``), which release 1.5 keeps for its bank and,
being metal-only, for its outline, cells and layers. The top's setup is release 1.5's own from
``runs/abort-02.rst``. Drain latency, line rate, the outline, the areas, the channels, scan, the
four-state run and the SRAM count are release 1.0's figures from ``runs/signoff-07.rst``, which later
releases do not restate. The release 1.6 column comes from ``runs/narrow-02.rst`` (``rcb_bank_narrow``,
``rcb_top_narrow``) and the release 1.7 column from ``runs/sram256-02.rst`` (``rcb_bank_sram256``,
``rcb_top_sram256``), whose top is release 1.5's. In those two columns "met" is a sign-off goal, and
"pass" a project check, that passed in the release run without a figure in the run record. Release
1.7 holds 18 SRAMs (four a bank), the specification's 26 being the base design's count.

Release 1.8's column comes from ``runs/grade1000-02.rst`` (``rcb_bank_1000``, ``rcb_top_1000``). It runs at 1 GHz with its own goals:
static IR shares of 0.7% in the bank and 2.3% at the top, and logic power at most 4.353 and 5.923 mW.
Release 1.0's full table, with coverage, mutants and the hand-over, is under *Release 1.0* above.
