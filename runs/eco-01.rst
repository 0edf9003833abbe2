eco-01: ECO 1, the floor-count register, on the routed top of release 1.0
==========================================================================

ECO 1 adds ``FLOOR_COUNT`` (plan, *ECO 1*) to the routed, signed-off top of release 1.0 (top-17) by the
scripted stage ``flow/rcb_top/eco_floor.tcl`` (``make eco-layout``). The bank and its views are not
touched, and ``make`` still builds release 1.0's databases byte for byte: a clean clone gave the same
top DEF as the release build. The figures below come from the clean-checkout run of ``make signoff``
at commit d1b2fa1 (31.6 min, every item passing), unless named otherwise.

Patch
-----

=======================================  ===============================================================
Item                                     Figure
=======================================  ===============================================================
RTL patch                                ``eco/floor-count-rtl.patch``: one new module of 64 lines, five
                                         modules changed, 103 lines added and 9 removed
synthesis, patched against released      9,659 against 9,528 cells (2,528 against 2,491 registers), so
                                         131 cells, the patch's synthesized count
netlist update                           82 register, block and port inputs get a new signal; 83 gates
                                         come from the patched netlist and 9 signals are mended; 315
                                         nets proved equal, none undecided; 14 cells go and 183 come
                                         (its log is excerpted in ``tools/README.rst``)
cells added, removed, resized, moved     186, 14, 0, 0 (sign-off ``frozen``): 146 gates and 37 flops
                                         of the netlist update, 2 slew buffers and 1 hold buffer
nets rerouted                            293 (sign-off figure)
fill                                     997 fill and decap cells taken out, rows refilled; not counted
                                         as cells
clock                                    37 new sinks on ten existing leaves, at most six a leaf
scan                                     37 flops join chain 17 after ``u_dec_mem.loaded[3]``, which
                                         grows from 804 to 841 flops and now inverts
=======================================  ===============================================================

Timing before and after
-----------------------

Sign-off of ``rcb_top`` (release 1.0) against ``rcb_top_floor`` (release 1.1), worst slack of each
check:

================  ================  ================  ===============================================================================
Check             Release 1.0 (ps)  Release 1.1 (ps)  Worst path after the ECO
================  ================  ================  ===============================================================================
setup, func, SS   +154.8            +154.3            scan_in[8] to u_bank2/scan_in[0]
hold, func, SS    +41.2             +39.5             det_dec_data[30] to load_data[30]$_DFF_P_/D
setup, func, FF   +369.1            +368.5            scan_in[14] to u_bank3/scan_in[2]
hold, func, FF    +14.8             +9.6              u_floor_count.sector[3]$_SDFF_PP0_/QN to u_floor_count.running[5]$_SDFF_PP0_/SI
setup, shift, SS  +5434.1           +5450.2           ahb_haddr[9] to u_host.u_front.ahb_hreadyout$_DFF_P_/D
hold, shift, SS   +42.1             +39.5             det_dec_data[30] to load_data[30]$_DFF_P_/D
setup, shift, FF  +5697.3           +5704.7           ahb_haddr[9] to u_host.u_front.ahb_hreadyout$_DFF_P_/D
hold, shift, FF   +14.8             +9.6              u_floor_count.sector[3]$_SDFF_PP0_/QN to u_floor_count.running[5]$_SDFF_PP0_/SI
================  ================  ================  ===============================================================================

Setup moves by under 1 ps. The thinnest hold at FF is now a scan link between two new flops on
different leaves, +9.6 ps against +14.8 ps before; it is met, and the flow's own hold figure for it
was +12.5 ps. Power is 145.41 mW (145.36 before) and static IR drop 1.70% at the top, unchanged.

Flat timing across both levels (check-flat-timing on the ECO'd top): setup +40.9 ps (func, SS) and
hold +11.2 ps (func, FF), as for release 1.0. The released sinks of the ten leaves that took the new
flops arrive at most 3.8 ps later at SS and 2.4 ps later at FF (``make eco-leaf-report``):

===================  ====  =====  ==========  ==========  ==========  ==========
Leaf                 Pins  Sinks  SS, 1.0     SS, 1.1     FF, 1.0     FF, 1.1
===================  ====  =====  ==========  ==========  ==========  ==========
clknet_leaf_14_clk     33     30    375.6 ps    377.2 ps    215.8 ps    216.9 ps
clknet_leaf_18_clk     36     29    375.9 ps    379.7 ps    216.4 ps    218.8 ps
clknet_leaf_19_clk     38     31    375.9 ps    378.7 ps    215.9 ps    217.5 ps
clknet_leaf_20_clk     34     30    375.3 ps    376.8 ps    215.5 ps    216.4 ps
clknet_leaf_23_clk     33     31    374.8 ps    375.5 ps    216.0 ps    216.4 ps
clknet_leaf_26_clk     36     29    375.9 ps    379.6 ps    216.9 ps    219.2 ps
clknet_leaf_27_clk     33     28    375.4 ps    377.5 ps    216.5 ps    217.7 ps
clknet_leaf_29_clk     45     40    375.6 ps    377.0 ps    217.2 ps    218.0 ps
clknet_leaf_68_clk     30     26    364.9 ps    367.2 ps    210.6 ps    212.0 ps
clknet_leaf_6_clk      33     30    378.5 ps    379.9 ps    218.7 ps    219.5 ps
===================  ====  =====  ==========  ==========  ==========  ==========

Pins counts every pin of the leaf after the ECO; sinks and arrivals are the released sinks only.

Frozen items
------------

Sign-off's ``frozen`` check against release 1.0's routed top (``[frozen]`` of
``signoff/rcb_top_floor.toml``), and its goals::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass clock_tree: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: placement: frozen.except allows 14 changes
    note: clock_tree: frozen.except allows 37 changes
    pass cells_moved: 0 (at most 0)
    pass cells_added: 186 (at most 262)

The drain latency stays 9 cycles on every response from every bank (bench figures under sign-off),
and throughput 4.0 positions a cycle.

Release bars
------------

``signoff run signoff/rcb_top_floor.toml --release`` on the same layout, with the recorded figures
committed, passes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rcb_top_floor: 31 passed; not applicable: antenna, rebuilt, faults

What failed on the way
----------------------

* The patched synthesis netlist given to the netlist update as it is: every one of the 2,489 released
  registers would have changed its master, because synthesis has plain flops and the layout scan
  flops, and 2,796 cells would have gone. The target netlist (``flow/eco/target_netlist.py``) now gives each
  released register its scan master and chain neighbour, and drives the top's scan outputs from the
  chains' ends.
* The update also pairs gates by name. A generated gate name of the patched synthesis (``_11636_``)
  matched a released gate, which changed its master and broke check_placement's site check. The
  target netlist renames every generated gate first.
* The first counter added the banks' pulses and the running counts in the same cycle as the bank
  output arrives. Its path ran from ``u_bank1/floor_event`` (563 ps after the edge at SS) through two
  chained ripple adders: -240.2 ps. Registering the banks' pulses first still left two adders in
  series (-167.9 ps). The unit now keeps a read count and a sector count with one adder each, and
  met (+126.7 ps at the stage, the design's own worst path elsewhere).
* Sign-off's ``electrical`` failed on 35 pins (0.3315 ns slew, limit 0.32): a new cone reused a
  released net (``_04402_``, driven by an AND3x1) and added 14 loads to it. ``repair_design`` on the
  ECO's nets, with every released cell held, now buffers the new loads off.
* 13 new flops first landed on one clock leaf. The review of the ECO (finding E2) showed the hazard;
  a leaf now takes at most six.
* The bench's first floor checks forced the banks' ``floor_event`` ports. Sign-off's ``design`` check
  refuses a bench that reaches inside the design, and the gate-level runs could not build it. The
  cases that the ports cannot reach moved to a unit bench of the floor counter (``make eco-unit``).
* One run of ``make eco-equiv`` with ``ECO_FINAL`` set on the command line wrote the ECO's layout over
  the released top's final files; they were restored from 7_eco and the netlist under proof now has
  a variable of its own (``ECO_EQUIV_NETLIST``). With it, the released netlist against the patched RTL
  is NOT-EQUIVALENT (exit 1), as it must be, and the ECO's netlist is EQUIVALENT.

Not checked
-----------

* No run hits a ``START`` in the exact cycle in which a close would count its read (review E3).
* The mutant draw of the ECO's configuration put one mutant in the new unit (caught) and others in
  the changed modules; no draw was focused on the changed modules alone.
