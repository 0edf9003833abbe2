abort-01: first trials of ECO 2's stage, and release 1.4's setup drop
=====================================================================

ECO 2 adds ``ERROR.ABORT`` to release 1.4's routed spare top in metal only (plan, *ECO 2 in metal
only*). Before the plan's section was written, the stage was tried twice with the first taps that came
to mind, to learn how the router treats a net that keeps its wire and gains a pin. Both trials were
thrown away; the stage with the planned taps is abort-02.

Trial 1: branch to an anchor pin
--------------------------------

The first scratch session held every net outside the plan as special wire and also the wire of each
tapped net, which kept only one released pin (the nearest) and its new pins, so that the router would
add just a branch. The taps were the reset buffer ``net2234``, the ``ERROR`` clear decode ``_04628_``,
write data bit 10 after its inverter (``_04302_``) and the active-low ``send_abort`` (``_09780_``).
Global routing took the 13 nets (112 um) without overflow. Detailed routing stopped at once:

::

  [ERROR DRT-0073] No access point for _11609_/B1 (AO32x1_ASAP7_75t_R). 1 pins have none
  (AO32x1_ASAP7_75t_R/B1 N: 1). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The anchor pin was covered by its own net's held via and the wires of its neighbours, so the router
had no way into it.

Trial 2: the router completes a kept wire
-----------------------------------------

The tapped nets then kept their wire as ordinary wire, with all their pins, and only their new pins
were taken off and put back inside an incremental global route. Routing finished with no violation, but
the spliced DEF had 354 wiring faults (overlaps and rings on ``net2234`` among them), and the router had
kept only a part of each tapped net's released wire:

=============  ======================  ==================  =============================
Net            Wire before             statements kept     Layers
=============  ======================  ==================  =============================
``net2234``    166 statements          20 of 166           M1 to M7
``_04628_``    63                      20 of 63            M1 to M5
``_04302_``    72                      17 of 72            M1 to M6
``_09780_``    42                      19 of 42            M1 to M5
``_04006_``    11                      11 of 11            M1 to M3
``_03949_``    96                      93 of 96            M1 to M4
=============  ======================  ==================  =============================

A net with wire above M4 is routed anew on the global routes' layers, so its upper wire would change;
one on M1 to M4 keeps most of its wire. The splice of trial 2 also added the scratch wiring to the
released one instead of replacing it, which made the rings.

Fix
---

* Every tap is taken where its net has no wire above M4 (the root inverter of the reset tree, the
  hub register's ``D`` for the abort, the ``QN`` of write data bit 10, the index and write-access
  decodes), and the first session stops if any touched net reaches above M4.
* The splice replaces each planned net's wiring with the scratch session's whole wiring, and refuses
  anything above M4.
* The chain link is chosen where both the upstream ``QN`` and the scan enable stay on M1 to M4.

With those changes the stage routed clean on its first run (abort-02).

Release 1.4's top setup
-----------------------

ECO 2 starts from release 1.4's routed top, whose setup at SS fell from release 1.3's +165.3 ps to
+101.6 ps. The drop was traced in scratch timing sessions on both releases' sign-off layouts, with
their SS parasitics and the functional SDC, which gave sign-off's slacks to 0.01 ps (+165.25, +195.32,
+101.60 and +126.50 ps; run trace-ss, and trace-ff for hold). The two figures belong to different
paths: release 1.3's worst is ``scan_in[9]`` into a bank (+165.3 ps; the same kind of path is at
+126.5 ps in release 1.4), and release 1.4's worst is ``scan_en`` into the ``SE`` pin of
``u_host.u_front.ahb_hresp``, under the 1,250 ps core-to-fabric ``set_max_delay``, which had +195.3 ps
in release 1.3.

=============================================  ======================  ======================
``scan_en`` to ``ahb_hresp`` ``SE``, ps        release 1.3             release 1.4
=============================================  ======================  ======================
``clk`` arrival at the reference register      401.7                   398.6
input delay                                    300.0                   300.0
port                                           13.7                    10.1
wire                                           13.5                    3.3
hold cells on the path                         94.7 (2)                64.2 (2)
tree buffers                                   163.8 (4, SLVT, LVT)    294.5 (5, all RVT)
setup time at ``SE`` (its slew)                67.4 (45 ps)            77.7 (83 ps)
slack                                          +195.3                  +101.6
=============================================  ======================  ======================

The flop has not moved (34 um from the ``scan_en`` pin in both), the path's routed wire is shorter
(169 against 292 um), the tree has the same 2,558 sinks, and no spare cell loads ``scan_en``; grid
cluster ``spare_g0_6`` stands beside the path's last cells. The synthesized netlist, floorplan and grid
are identical. The buffer trees already differ after timing-driven global placement, which reads the
spare bank's new views and comes before the spares are made. After placement release 1.3's tree held
40 LVT and SLVT buffers of 129, release 1.4's none of 118. Release 1.3's clock-tree stage then resized
1,010 cells and made three of this path's buffers faster; release 1.4's log shows the same pass taken
back, because timed in full it ended worse than it began, and its ECO stage's hold repair added a
hold cell and cut ``rebuffer1950`` from BUFx6f to BUFx2 (the flow's report: +161.5 ps after routing,
+106.5 ps after the ECO stage).

Swapping cells in memory, with the parasitics kept and nothing legalized, gave +126.1 ps for
``rebuffer1950`` back at BUFx6f, +179.8 ps for the five path buffers in LVT (hold from ``scan_en`` at
FF from +34.0 to +30.2 ps, the top's hold unchanged at +13.5 ps) and +223.7 ps in SLVT. ``scan_en`` is
held low in the functional mode, so the path cannot fail in function, and a Vt swap changes base
layers, so ECO 2 leaves it. Not checked: TT and FF setup and the shift mode of this path, and why the
two placement stages sized the tree differently, which needs a new layout run.
