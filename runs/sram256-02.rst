sram256-02: sign-off of the 256 x 256 derivative, release 1.7
=============================================================

The bank of sram256-01 (bank-sram256-01) and release 1.5's routed top with its views signed off with
``signoff run --record`` on each configuration, then every project check with ``VARIANT=sram256``, the
hand-off, CI on a fresh clone with nothing else running, the release bars, and the release run from a
clean checkout.

Sign-off
--------

::

  SIGNOFF PASS rcb_bank_sram256: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rcb_top_sram256: 30 passed; not applicable: antenna, rebuilt, faults, record
  figures: ... setup_slack_ns=0.059013 hold_slack_ns=0.006133 ... logic_power_mw=3.247
  figures: bench_drain_latency_max_cycles=9 bench_drain_latency_min_cycles=9 ... setup_slack_ns=0.10152 hold_slack_ns=0.013507 ... logic_power_mw=4.5142

Two configuration faults came up in partial runs before these. The bank's ``[frozen]`` start, release
1.4's routed bank, could not be read until ``fakeram_256x128`` was named as a macro (``unknown library
cell referenced (fakeram_256x128)``), and the top's first ``[frozen]`` table, started from release 1.5's
DEF, was refused: ``frozen.start is the final layout itself``. Sign-off's own start cannot be release
1.5's database either (``incompatible database schema revision``), so the top's table starts from
release 1.5's routed netlist and keeps ports, netlist and clock tree, and ``check-released-top`` holds
the DEF to release 1.5's SHA-256, which covers placement, pins, pin order, outline and every layer.

=====================================  ====================  ====================  ====================  ====================
Figure                                 Bank 1.5              Bank 1.7              Top 1.5               Top 1.7
=====================================  ====================  ====================  ====================  ====================
setup at SS, TT, FF (func)             +83.8, +191.4,        +59.0, +196.4,        +101.5, +269.2,       +101.5, +263.7,
                                       +245.7 ps             +248.6 ps             +347.8 ps             +351.9 ps
hold at SS, TT, FF                     +36.7, +22.2, +11.5   +21.6, +13.6, +6.1    +40.0, +24.5, +13.5   +40.0, +24.5, +13.5
setup in shift mode at SS              +5,586.7 ps           +5,603.7 ps           +5,413.7 ps           +5,413.7 ps
worst setup path                       ``scan_mode`` to      covariance loop       ``scan_en`` to        unchanged
                                       ``rec_addr``          (``u_loop11``)        ``ahb_hresp`` SE
worst hold path (FF)                                         ``wr_data[44]`` into
                                                             the beat register
read-modify-write, worst into a held   +175.7 ps             +206.5 ps
word (``word_hold``), SS
drain, worst into ``drn_data``, SS     +380.5 ps             +466.1 ps
clock latency, skew, port skew         217.2, 15.9, 8.5 ps   197.5, 26.3, 13.7 ps  374.6, 33.4, 21.5 ps  374.6, 33.4, 21.5 ps
power on the workload at TT            32.030 mW             27.393 mW             143.199 mW            124.652 mW
logic power (goal 3.3407, 4.5629 mW)   3.317 mW              3.247 mW              4.513 mW              4.514 mW
static IR drop (share)                 0.42% (1.0%)          0.42% (1.0%)          1.68% (2.0%)          1.43% (2.0%)
cell area                              3,457 um2             3,460 um2             1,982 um2             1,982 um2
wire length                            156,078 um            154,632 um            280,650 um            280,650 um
mutants (all, control)                 93.3%                 93.3%, 85.0%          86.7%                 86.7%, 85.0%
=====================================  ====================  ====================  ====================  ====================

Release 1.5's columns are its sign-off runs of ``rcb_bank_spare`` and ``rcb_top_abort``. Against the
plan (plan, *Sum memory of 256 x 256*):

* Logic power fell by 0.07 mW in the bank, inside the plan's range, with 67 fewer clock buffers and 16
  fewer flops; the top's moved by 0.001 mW. The total power falls by 4.6 mW a bank because the wide
  macro's Liberty power is lower than two 256 x 128's; the IR figures use the limits' 6.0 mW a macro.
* The paths through the sum macros gained setup, as the plan expected: the worst path into a held
  word (from ``stage4_first``, through the macro's read data select) by 30.8 ps, and the worst into the
  drain's output register (from the field select) by 85.6 ps.
* The bank's IR drop is release 1.4's 0.42%, as the review expected; the top's fell to 1.43% with the
  banks' lower power.
* The bank lost 24.8 ps of setup, on the covariance loop (``leak_select`` into ``u_loop11``), not on
  the read-modify-write or drain paths that the plan looked at. The loop's logic is unchanged. The
  trace is under *Covariance loop slack* below.
* The bank's hold fell to +6.1 ps, on input ports into the segment buffer's beat register, a path that
  the sum macros do not touch; the port skew rose from 8.5 to 13.7 ps with a shorter tree (197.5 ps).
* The top's worst setup and hold at SS are release 1.5's own paths. Its TT and FF figures move through
  the new bank views.

Project checks
--------------

``make VARIANT=sram256 check-*`` on the working build:

::

  RESULT scan rcb_bank: 4 chains of 866 to 866 flops shift 128 bits through
  RESULT scan rcb_top: 20 chains of 78 to 866 flops shift 128 bits through
  RESULT four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
  RESULT flat timing: setup WNS 48.1 ps (func ss), hold WNS 11.1 ps (func ff)
  RESULT slvt: rcb_bank 3.9%, rcb_top 0.7%
  RESULT outline: bank utilization 53.8%, bank 18,882 um2, aspect 1.119, channels 11.98, 11.98 um, layers held
  RESULT ir split: rcb_bank 0.42%, rcb_top 1.43%
  RESULT spares bank: pass, 20 clusters, 280 gates, 26 flops, 40 ties, reach 24.5 um
  RESULT spares top: pass, 18 clusters, 252 gates, 26 flops, 36 ties, 9 used, reach 23.7 um over all spares and 23.9 um over unused
  RESULT released top: pass, the top's DEF is release 1.5's (a2a51fb5...)

The scan check needed the wide macro's model from the patched copy (``--models``); its first run
failed with ``no simulation model for ['fakeram7_256x256']``. Flat timing times the new bank's routed
netlist and SPEF inside release 1.5's top.

The bank's spare reach is 24.5 um, 0.5 um inside the 25 um bound, from ``u_drain``'s output
registers, which sit by the pin band at the east edge with the nearest grid clusters on either side.

Crossings and LDPC ports
------------------------

``make VARIANT=sram256 spine-report`` and ``ldpc-port-report`` with
``SPINE_TOP_DB=build/sram256/assembled/final/rcb_top.odb`` time the released top's wires against the
new bank's views, one corner a session. The worst slack of each crossing group over the four banks,
against the same report on release 1.4's top with release 1.4's bank (``build/spare/spine``, whose
crossings ECO 2 did not touch):

===========================  ==================  ==================
Crossing, worst slack        release 1.4 / 1.5   release 1.7
===========================  ==================  ==================
write, hub to bank, SS       +578.8 ps           +595.8 ps
write, hub to bank, FF hold  +66.2 ps            +70.3 ps
drain request, SS            +668.8 ps           +722.1 ps
drain request, FF hold       +95.1 ps            +92.2 ps
drain return, SS             +591.6 ps           +631.6 ps
drain return, FF hold        +73.3 ps            +51.5 ps
===========================  ==================  ==================

Every crossing keeps more than 595 ps of setup and 51 ps of hold. The drain return lost 21.8 ps of hold,
as the new views' earlier ``drn_data`` (23.6 ps at FF, sram256-01) predicted; the plan's 20 ps bound on
the arcs' change was exceeded there by 3.6 ps and on ``dec_rdata`` setup at SS by 29.9 ps, and both
still leave the top positive. The LDPC ports do not touch the banks, and give ECO 2's figures:
+259.4 ps (``ldpc_n_*`` in, SS), +331.2 ps (``ldpc_s_*`` out, SS), +30.8 and +39.5 ps (hold, FF).

Hand-off
--------

``make VARIANT=sram256 handoff`` wrote release 1.7's views to ``build/sram256/handoff/`` and compared
them with release 1.5's: ``diff -r`` of the pin files written again from release 1.5's DEFs found no
difference, and ``flow/handoff/lef_pins.py`` gave ``PASS  size 123.12 x 153.36 um and 482 pins (536
shapes) equal``.

CI
--

CI gained six steps for the derivative: its patched copy, the unit bank bench with the pair checker
(22 s), the lock and design checks of both configurations, the bank through global placement with
its equivalence proof (21 s), early sign-off in the background, and the floorplan and spare check.
Alone on a fresh clone with an empty ``HOME`` it then took 1,300 s, past its 20 minutes, with 42 of 42
passed. The released levels' early sign-off runs (62 and 32 s), which read only what earlier steps
wrote, were moved to the background beside the floorplan check and the variants' steps, as the
variants' early runs had been in release 1.6. Alone on a fresh clone again: 42 of 42 in 1,111 s.

Release bars
------------

``signoff run --release`` on the working build's layouts, whose final DEFs the clean run below must
reproduce. Both ran while the clean run was building its layouts:

::

  SIGNOFF PASS rcb_bank_sram256: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       15 of 15 items passed
  SIGNOFF PASS rcb_top_sram256: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  record       21 of 21 items passed

Release run
-----------

Release 1.7 is commit ``b13c76e``. A clone of that commit, with an empty ``build/`` and ``HOME`` and the
commit not moved during the run, ran ``make signoff``:

::

  exit 0 seconds 9460

It gave SIGNOFF PASS for all fourteen configurations (the twelve released ones, ``rcb_bank_sram256``
and ``rcb_top_sram256``), and every project check passed on every top: 67 sign-off and check lines,
none failed. The fourteen final DEFs:

============  ==========================================
sha256        final DEF
============  ==========================================
``8ee090c7``  release 1.0 bank
``f516bf0e``  release 1.0 top
``5fb894de``  release 1.1 top (ECO 1)
``689885d0``  release 1.2 bank
``92a142e8``  release 1.2 top
``4de0ba4b``  release 1.3 bank
``ab8ae3ed``  release 1.3 top
``da27125d``  release 1.4 bank (also release 1.5's)
``e4b36689``  release 1.4 top
``a2a51fb5``  release 1.5 top (ECO 2)
``ef7b6759``  release 1.6 bank
``d5f80103``  release 1.6 top
``9f43532c``  release 1.7 bank
``a2a51fb5``  release 1.7 top, release 1.5's
============  ==========================================

The twelve released DEFs keep their release hashes, although the bank's setup and floorplan scripts
changed (the sum macro is a setting, and its macros are placed in pairs whatever their number), and the
release 1.7 bank equals the working build's that was signed off above. The run took 9,460 s against
release 1.6's 8,025 s, the difference being the derivative's bank layout, two sign-off runs and its
checks.

Covariance loop slack
---------------------

The loop itself lost 34.3 ps at sign-off, from +93.3 ps (``u_loop22``, release 1.4's bank,
``rcb_bank_spare``) to +59.0 ps (``u_loop11``, ``rcb_bank_sram256``). The bank's worst slack fell by
only 24.8 ps because release 1.4's worst path was ``scan_mode`` to ``rec_addr``. ``make
loop-slack-report`` (``runs/loop_slack.tcl`` in a ``pnr-script`` session on each final layout with
sign-off's own SS SPEF, then ``runs/loop_slack.py``) times the worst path into each of the 79 loop
registers three times: with the cells alone (no parasitics, ideal clock), with the SS wires, and with
the routed tree as well. The last step gives +92.5 and +58.3 ps, within 0.9 ps of sign-off. Figures
from ``build/loop_slack/loop_slack.txt``:

=========================================  ================  ================  ========
Figure                                     release 1.4 bank  release 1.7 bank  change
=========================================  ================  ================  ========
worst loop slack, cells alone              +168.4 ps         +142.7 ps         -25.6
worst loop slack, with SS wires            +100.5 ps         +69.9 ps          -30.6
worst loop slack, with wires and tree      +92.5 ps          +58.3 ps          -34.1
mean of the worst 50, cells alone          +207.5 ps         +208.0 ps         +0.5
mean of the worst 50, wires and tree       +126.2 ps         +115.9 ps         -10.3
worst path: launch - capture - CRPR        14.8 ps           13.2 ps           -1.7
worst path: clock to output, cells, wires  86.1, 989.0, 3.6  49.2, 1047.6,
                                                             11.8 ps
worst path: stages (SLVT, LVT, RVT)        20 (2, 8, 9)      21 (2, 10, 9)
loop logic: cells, SLVT and LVT share      1,994, 31.3%      1,968, 39.6%
loop logic: box, routed wire               57.8 x 22.7 um,   52.5 x 20.2 um,
                                           8,978 um          8,586 um
loop registers: box, to nearest sum macro  22.7 x 20.2 um,   24.6 x 20.0 um,
                                           30.6 um           24.5 um
worst 50 starting at ``leak_select``       2                 29
=========================================  ================  ================  ========

Most of the loss is in the gates themselves. With no wires and an ideal clock, release 1.7's worst
loop endpoint is already 25.6 ps slower. The SS wires cost it 5.0 ps more than release 1.4's and the
tree 3.5 ps more. Over the worst 50 endpoints the cells alone are equal, so the loss lies in the
tail of a few dozen endpoints. Most of those now start at ``leak_select`` (29 of the worst 50, against
2), but its broadcast is no slower: its 118 and 134 repeaters reach the loop logic after 149 and
155 ps on average. The worst 50 lose their time after the first logic cell, 858.4 ps there in
release 1.4 against 897.3 ps, in the same number of stages (19.1).

Neither skew nor placement explains it. The loop registers with ``leak_select`` and ``count`` span
8.7 ps of clock arrival in both trees (sign-off's sink arrivals). The bank's skew rose from 15.9 to
26.3 ps on a spare flop (``spare_g1_3``) at 183.0 ps and ``u_prefetch`` at 209.3 ps, not on the loop. On the worst path
the clock term is 1.7 ps smaller in release 1.7. The loop's logic is 5.3 um narrower and uses 393 um
less wire, and its registers stand as far from the pins (44 to 46 um). Nor is it the threshold mix,
since release 1.7's loop logic has more SLVT and LVT. What differs is the sizing and the small
restructures that repair left in the loop.
The route stage of release 1.4 kept its repair, which lifted the estimated worst slack from 21.6 to
65.5 ps and passed through the loop (``u_loop22.value[22]`` in its first step). Release 1.7's made it
worse and was dropped, so its loop kept the netlist of the tree stage:

::

  release 1.4, 6_route.log:  Resized 3200 instances: 637 up, 0 up match, 117 down, 2446 VT
                             Rebuilt 14 cones of logic; ...
  release 1.7, 6_route.log:  The repair is taken back (WNS 39.106, TNS 0.0, area +0.0%): timed in
                             full, it ended worse than it began.

For the 1 GHz layout in release 1.4's floorplan this means:

* The loop must be closed in its netlist. Shifted by 250 ps, release 1.4's loop misses 1.0 ns by
  157.5 ps at sign-off. With no wires and an ideal clock it still misses by 81.6 ps, so no floorplan or
  tree can close it. They cost it 67.9 ps (wires) and 8.0 ps (tree) at the worst endpoint.
* The floorplan should keep the estimate unit between the segment buffers and the sum macros, as in
  release 1.4. Moving the sum macros did not move or spread the loop, and a 9% narrower loop in
  release 1.7 still paid 5.0 ps more in wire, so we do not count on a tighter region for more than
  part of the 68 ps wire cost. The ``leak_select`` broadcast (about 5,400 um of tree a layout) is the
  part that no placement shortens.
* The clock plan should keep the loop registers and their broadcast registers under the estimate
  unit's gate on few leaves, as both releases did. They span 8.7 ps, and the tree costs the worst
  endpoint 8.0 and 11.5 ps, nearly all of it the derate below the common point (the worst paths'
  launch and capture registers are 1.2 and 0.7 ps apart in sign-off's arrivals). The bank's own skew
  bound is not the loop's guide. Useful skew should be avoided, because 48 of release 1.4's worst 50
  and 21 of release 1.7's run between registers of one loop, where a shift gives one path what it takes
  from the next.
* The loop's cells-alone slack should be read after the tree and the route stages. A route-stage
  repair that is taken back leaves the loop as the tree stage left it, which cost 25.6 ps here.

Not checked
-----------

* ``make handoff VARIANT=sram256`` was run on the working build, not in the clean run; its views come
  from the same DEFs.
* The unit host bench does not build in the derivative's copy, because it names the deleted
  ``rcb_ram_sum.sv``; no target of the derivative runs it, and the host is release 1.5's.
* The loop's cells-alone slack was not timed stage by stage from a make target, so the route stage's
  part in the loss rests on the two layout logs.
* The top's ``[frozen]`` table covers its netlist and clock tree only; the rest of its layout is held by
  ``check-released-top``, since sign-off refuses a start equal to the final layout.
