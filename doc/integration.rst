Retry combiner integration notes
================================

The retry combiner is delivered as one hardened block, ``rcb_top``, with its four ``rcb_bank``
partitions and its 26 SRAM macros inside. These notes give what the chip needs to place, connect,
time and test it. Ports, protocols and registers are in `Retry combiner interfaces`; floorplan and
clocking are derived in `Retry combiner plan`. Figures name the run that produced them; the runs are
described in ``runs/``.

Views
-----

``make handoff`` builds both levels from the checkout and writes their views to ``build/handoff/``,
with the SHA-256 sum of every file in ``SHA256SUMS`` and the release in ``RELEASE``. Every view comes
from the routed and extracted layouts of the same build: bank-08 and, for release 1.1, the top after
ECO 1 (eco-01); ``make handoff RELEASE=1.0`` writes release 1.0's views (bank-08 and top-17). The chip needs the ``rcb_top`` folder,
the budgets and the pin files; the bank's files complete the netlist and parasitics.

====================================  ============================================================================
File                                  Content
====================================  ============================================================================
``rcb_top/rcb_top.gds``               layout, the four banks' layouts merged in; the fakeram macros are empty cells
``rcb_top/rcb_top.lef``               abstract: outline, pins, and obstructions on every layer the block uses
``rcb_top/rcb_top_{ss,tt,ff}.lib``    timing views at SS, TT and FF, each written in a session of its corner alone
``rcb_top/rcb_top.v``                 routed netlist; ``rcb_bank`` is instantiated four times
``rcb_top/rcb_bank.v``                routed netlist of the partition
``rcb_top/rcb_top.spef``              extracted parasitics of the top, banks as blocks
``rcb_top/rcb_bank.spef``             extracted parasitics of the partition, for each of the four copies
``rcb_top/rcb_top.{func,shift}.sdc``  constraints of both modes (ps, fF)
``rcb_bank/``                         the partition's own GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs
``budgets/``                          port budgets of the top, and the bank's budgets with each side's share
``pins/``                             one pin file for each neighbour, and one for the bank
====================================  ============================================================================

The timing views are written from constraints without ``set_driving_cell``, so their arcs begin at
the pins and the chip's own drivers are timed by the chip. The budgets and pin files are written by
``flow/handoff/budgets.py`` from the committed constraints and by ``flow/handoff/pins.py`` from the
routed DEFs; both stop on anything they cannot read.

Outline and layers
------------------

=================  ==========================================================================
Item               Value
=================  ==========================================================================
outline            302.24 x 338.14 um (102,200 um2), rectangle, aspect 1.119
signal routing     M2 to M7 at the top; the banks inside use M2 to M6
power pins         ``VDD`` and ``VSS`` on M9, 1.6 um straps, one of each net every 50 um
obstructed         M1 to M9 over the whole outline; M8 and M9 carry the block's mesh
=================  ==========================================================================

The chip routes over the block on no layer. Its supply must reach the M9 straps.

Pins
----

Every pin sits on a routing track and is fixed by the floorplan script, so the order holds from one
build to the next. Each interface is one row on one edge and layer, with its valid, start or request
pins first and every bus in ascending bit order. Offsets are pin centres from the die's south-west
corner, along the edge (x on the north and south edges, y on the east and west edges). ``make
handoff`` writes the same rows from the routed layout, one file for each neighbour, into
``build/handoff/pins/`` (pin, direction, edge, layer, offset, width).

==============================  =====  =====  =====  ======================================================  ==========  =========
File                            Edge   Layer  Clock  Pins, in order                                          First (um)  Last (um)
==============================  =====  =====  =====  ======================================================  ==========  =========
``rcb_top_read_channel``        west   M4     clk    ``rc_valid``, ``rc_seg_start``, ``rc_data``             164.412     173.772
``rcb_top_detector``            east   M4     clk    ``det_soft_valid``, ``det_soft_data``                   163.836     168.444
\                                                    ``det_drain_req``, ``det_dec_valid``, ``det_dec_data``  168.972     174.300
``rcb_top_test_clocks_resets``  north  M5     --     ``scan_en``, ``scan_mode``, then ``scan_in[i]``,        128.124     132.060
                                                     ``scan_out[i]`` for i = 0 to 19
\                                                    ``hclk``, ``hresetn``, ``rst_n``, ``clk``               132.636     132.924
``rcb_top_fabric``              north  M5     hclk   ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,           133.500     143.580
                                                     ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``,
                                                     ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``,
                                                     ``ahb_hrdata``
``rcb_top_ldpc_decoder``        north  M5     clk    ``ldpc_n_ctrl``, ``ldpc_n_data``                        144.156     171.708
``rcb_top_buffer_manager``      south  M5     clk    ``ldpc_s_ctrl``, ``ldpc_s_data``                        144.156     171.708
==============================  =====  =====  =====  ======================================================  ==========  =========

A file that takes two table rows holds two groups. Neighbours on the west and east edges are three M4
tracks (0.144 um) apart, and the detector's two groups eight tracks further. Neighbours on the north
and south edges are two M5 tracks (0.096 um) apart, and the north groups ten tracks further. Bit ``i``
of ``ldpc_s_*`` lies at the x and on the layer of bit ``i`` of ``ldpc_n_*``, so the chip can run the
LDPC bus straight through the block; it leaves at the south edge two ``clk`` cycles after it enters at
the north edge. Every pin is 0.024 um wide and 0.084 um deep, centred on a track of the block's grid:
M4 at y = 0.012 + 0.048 k um and M5 at x = 0.012 + 0.048 k um from the block's origin. Placed R0 with
its origin on the chip's 0.048 um grid, the block's pins lie on tracks of the kit's grid. The bank's
own row is in `Retry combiner interfaces`, section *Bank pin order*.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``hclk`` (400 MHz) are asynchronous to each other, and scan shift runs both at
100 MHz. The port budgets count from the mean clock arrival at the block's port registers, which is
the block's insertion delay from its clock pin (signoff-07):

=====  ==========  ==========  ==========
Clock  SS          TT          FF
=====  ==========  ==========  ==========
clk    351.1 ps    257.8 ps    204.9 ps
hclk   101.5 ps    73.1 ps     57.1 ps
=====  ==========  ==========  ==========

Every port register lies within 15 ps of that mean for ``clk`` and 2 ps for ``hclk``. The timing views
carry the insertion as their clock tree paths.

``rst_n`` and ``hresetn`` may be asserted asynchronously and are released through synchronizers
inside. ``rst_n`` must stay low for 16 ``clk`` cycles (20 ns) and ``hresetn`` for 4 ``hclk`` cycles
(10 ns). While ``rst_n`` is low the register bus answers every transfer with ERROR, and the read
channel and detector ports accept nothing until a sector is started. The LDPC pass-through carries
beats from the end of a core reset on.

Port budgets
------------

The budgets are the outside's share of the period, counted from the mean clock arrival above, so the
chip must deliver its clock to the ``clk`` pin with that arrival in mind. Every clocked input's first
register and every output's last register are port registers with nothing but buffers between them
and the pin. The read channel's port registers sit in the channel with 71 to 136 um of wire from their
pins (spine-01), which the block's share of the period covers.

==================================  =====  ===================  ===================
Ports                               Clock  Input (min / max)    Output (min / max)
==================================  =====  ===================  ===================
``rc_*``                            clk    0 / 500 ps           --
``det_dec_*``, ``det_drain_req``    clk    0 / 560 ps           --
``det_soft_*``                      clk    --                   0 / 560 ps
``ldpc_n_*``, ``ldpc_s_*``          clk    0 / 625 ps           0 / 625 ps
``ahb_*``                           hclk   0 / 1375 ps          0 / 1375 ps
``scan_en``                         clk    0 / 300 ps           --
every clocked port, shift mode      both   0 / 4000 ps          0 / 4000 ps
==================================  =====  ===================  ===================

Inputs are driven by a BUFx4 and outputs see 10 fF in the block's own sign-off. ``budgets/`` holds the
same table by interface and mode, and the bank's budgets: the top's share of every crossing is
750 ps of the 1250 ps period, and the bank's is the remaining 460 ps after the 40 ps setup uncertainty.
The functional SDC takes the mean arrival from the sign-off command's SDC procedure
``at_mean_arrival``. A chip flow without it must put the same budgets against a reference pin at that
arrival.

Power
-----

The static drop budget of 3% of the supply is shared: 1.0% inside a bank and 2.0% at the top, since
the drops add. Sign-off read 0.42% in a bank and 1.70% at the top (signoff-07), with the top fed at
its M9 straps and the SRAM powers that the requirements give. Both figures assume feed points on the
M9 straps every 50 um or closer; the plan shows that a pitch over about 100 um would spend the top's
share on its own. The block draws about 145 mW at TT in the testbench's workload (signoff-07), with
the SRAMs at the requirements' powers.

Release 1.1
-----------

Release 1.1 changes the top's function by ECO 1 and nothing else (`Retry combiner plan`, *ECO 1*).

* Register map: ``FLOOR_COUNT`` at 0x03C (read only, ``LAST`` in bits 6:0 and ``TOTAL`` in bits
  25:16). An access to 0x03C now completes with OKAY; in release 1.0 it got the two-cycle ERROR. Offsets
  from 0x040 still get ERROR.
* Scan: chain 17 grows from 804 to 841 flops and now gives its input inverted at ``scan_out[17]``. The
  other chains are as in release 1.0.
* Views: the top's GDS, netlist, SPEF and Liberty at SS, TT and FF change with the 184 added and 14
  removed cells.

Unchanged, and byte for byte the same files in ``make handoff`` of both releases: the top's LEF
(outline, pins and obstructions), every pin file, both budget tables, the constraints, and every view
of the bank. The port budgets and the drain latency of nine cycles stay as in release 1.0. The new
flops hang on existing clock leaves, so the mean ``clk`` arrival at the port registers moves by under
1 ps (351.8, 258.3 and 205.3 ps at SS, TT and FF against the table below, eco-01).

Release 1.2: 900 MHz grade
--------------------------

Release 1.2 is a faster grade of release 1.1: the same function, outline and pins, closed with ``clk``
at 900 MHz (1.111 ns). It replaces the 800 MHz views in place. ``make handoff GRADE=900`` writes its
views to ``build/grade900/handoff/``, built from the grade's own layouts of both levels (grade900-01),
and ``make handoff`` still writes release 1.1's.

* Clock: ``clk`` at 1.111 ns. ``hclk`` stays at 400 MHz and scan shift at 100 MHz, so the register
  crossing runs at a ratio of 2.25 in place of 2. The functional SDCs of both levels read the period
  from ``CORE_PERIOD_PS``; the handed-over copies default to 1111 ps, and the crossing and reset bounds
  follow the period.
* Mean clock arrival at the port registers: 361.5, 262.2 and 205.5 ps for ``clk`` and 115.0, 85.5 and
  68.8 ps for ``hclk`` at SS, TT and FF, with every port register within 12 ps of its mean.
* ``rst_n`` must still stay low for 16 ``clk`` cycles, which is 17.8 ns at the grade's clock.
* Port budgets in ps are those of the table above. The bank's budget tables are derived again: the
  top takes 667 ps of every crossing and the bank 404 ps (60% of the period outside, as at 800 MHz).
* Scan: the three top ``clk`` chains have 816 flops each and no chain inverts at ``scan_out``. The
  bank's chains are as before (870 flops each).
* Power and drop: 163.3 mW at TT on the workload, and a static drop of 0.48% in a bank and 1.90% at
  the top, against a split of 0.75% and 2.25% for the grade.
* New files in every view folder: GDS, netlists, SPEF and Liberty at SS, TT and FF of both levels.

Unchanged, and byte for byte the same as release 1.0's files: the LEF of both levels, every pin file
and the shift-mode constraints. The register map is release 1.1's, and the drain latency (nine cycles)
and the LDPC latency (two cycles) do not change.

Release 1.3: low-power build at 800 MHz
---------------------------------------

Release 1.3 is release 1.1's function at 800 MHz, laid out again for less logic power: 13.6% less in a
bank and 11.7% less at the top's own logic on the workload, 142.7 mW in all against 145.4 mW. It
replaces the 800 MHz views in place. ``make handoff VARIANT=lp`` writes its views to
``build/lp/handoff/`` from the low-power layouts of both levels (lp-03), and ``make handoff`` still
writes release 1.1's.

* Clock gates: synthesis turned register enables into clock gates of the kit's ICG, 103 in a bank and
  26 at the top, beside the RTL's five. Every gate's test enable is ``scan_en``, so shift and capture
  work as before; they pass the clock whenever their registers load and change no register's value.
* Mean clock arrival at the port registers: 376.7, 276.2 and 218.5 ps for ``clk`` and 107.7, 77.7 and
  61.6 ps for ``hclk`` at SS, TT and FF (release 1.1: 351.8 ps for ``clk`` at SS), with every port
  register within 23 ps of its mean. A bank's clock insertion in its fast view is 56 to 129 ps
  (release 1.0: 67 to 115 ps).
* Scan: the three top ``clk`` chains have 804, 804 and 803 flops, and chain 18 gives its input inverted
  at ``scan_out``, as in release 1.0. The banks' chains are as before (870 flops each).
* Power and drop: 142.7 mW at TT on the workload (each bank 31.9 mW), and a static drop of 0.42% in a
  bank and 1.67% at the top, within the split of 1.0% and 2.0%.
* New files in every view folder: GDS, netlists, SPEF and Liberty at SS, TT and FF of both levels.

Unchanged, and byte for byte the same as release 1.0's files: the LEF of both levels, every pin file,
the constraints of both modes and the budget tables. The register map is release 1.1's, and the drain
latency (nine cycles) and the LDPC latency (two cycles) do not change.

Release 1.4: spare cells
------------------------

Release 1.4 is release 1.3 with spare gates and flops placed at both levels, the base from which later
fixes are made in metal only. It replaces release 1.3's views in place. ``make handoff VARIANT=spare``
writes its views to ``build/spare/handoff/`` from the spare layouts of both levels (spare-02).

* Spares: each bank holds 21 clusters (294 gates, 27 scan flops, 42 tie cells) and the top's spine 18
  (252 gates, 26 flops, 36 tie cells); none stands in a plain channel or a macro halo. A cluster is two
  INVx2, a BUFx4, two NAND2x1 and two NOR2x1, an AND2x2, OR2x2, AO22x1, OA22x2, XOR2x1 and XNOR2x1 (all
  LVT), a TIEHIx1, and one SDFHx1, three in a control unit's cluster. Their names are
  ``spare_<cluster>_<cell>_<n>`` and their ties ``spare_<cluster>_tie_<n>``.
* The spares' inputs are tied low through the tie cells and their outputs are open, so none of them
  switches. The flops are clocked from the tree, off the scan chains, and chain lengths are release
  1.3's. The register bus front end's cluster has its three flops on ``hclk``, all others are on ``clk``.
* Mean clock arrival at the port registers: 374.6, 279.1 and 225.0 ps for ``clk`` and 112.2, 80.8 and
  63.4 ps for ``hclk`` at SS, TT and FF, with every port register within 22 ps of its mean.
* Power and drop: 143.2 mW at TT on the workload (each bank 32.0 mW), and a static drop of 0.42% in a
  bank and 1.68% at the top.
* New files in every view folder: GDS, netlists (with the spares), SPEF and Liberty at SS, TT and FF of
  both levels.

Unchanged, and byte for byte the same as release 1.0's and 1.3's files: the LEF of both levels, every
pin file, the constraints of both modes and the budget tables. The function, register map and
latencies are release 1.3's.

A fix in metal only is made on the routed databases of release 1.4, as a scripted stage in the manner
of ECO 1:

#. The RTL change is a patch on a copy, synthesized, and its changed cones are mapped onto spares of the
   nearest clusters (``make VARIANT=spare check-spares`` lists every cluster with its place). A fix in
   a bank is made once in the bank's layout and stands in all four copies; a fix that needs a new signal
   across the bank's boundary cannot be made in metal, since no spare port is kept.
#. The stage cuts each used spare input from its tie net and joins it to its new net, joins the used
   outputs, and creates, moves and resizes no cell. A used flop also joins the nearest chain of its clock
   (upstream ``QN`` to its ``SI``, ``scan_en`` to its ``SE``, its ``QN`` to the next ``SI``), so the
   chain grows by one flop and one inversion and the test patterns are made again.
#. Only the changed nets are routed again. The fix's sign-off configuration keeps the limits and adds
   ``base_layers`` to the ``[frozen]`` table against release 1.4's routed layouts, so that only metal
   and via layers may differ, and the spare check is handed the names of the spares that the fix used.

Release 1.5: ECO 2 in metal only
--------------------------------

Release 1.5 is release 1.4 with one more register bit, ``ERROR.ABORT`` (bit 10), made in metal only on
the top (`Retry combiner plan`, *ECO 2 in metal only*). The bank is release 1.4's, unchanged.
``make handoff VARIANT=spare`` writes release 1.5's views to ``build/spare/handoff/``; ``RELEASE=1.4``
writes release 1.4's from the same checkout.

* Masks: only M1 to M4 and the vias V1 to V3 of the top change (``make VARIANT=spare abort-layer-report``
  compares the two GDS files layer by layer: M2, V1, V2, M3, V3 and M4 differ, and M1 geometry, V4, M5
  to M9, V5 to V9 and every base layer are the same). Every cell keeps release 1.4's place, size and
  name, and the clock tree is untouched. Nine spares are in use: five gates and a flop of the register
  file's cluster (``spare_u_host_u_regs_*``) and three gates of the window's (``spare_u_window_*``).
  The bank's GDS is release 1.4's.
* Firmware: ``ERROR`` bit 10 is set when a ``START`` aborts a read or its close and stays set until
  firmware writes 1 to it or the core is reset (interfaces, *Abort flag*). Every other register, bit
  and latency is release 1.4's.
* Telling the releases apart: the ``ID`` register is unchanged. Release 1.5 reads ``ERROR`` bit 10 as
  1 after a ``START`` written while a read is open (``STATUS.state`` 3); earlier releases always read
  it as 0 and ignore the write. The top's routed netlist of release 1.5 has
  ``spare_u_host_u_regs_SDFHx1_1`` with ``D`` on ``eco2_abort_next_n``, and the ``RELEASE`` file of the
  hand-off names it.
* Test: top chain 16 holds 817 flops (816 in release 1.4) with the spare flop after
  ``u_host.u_regs.cfg_cov12[9]``, and now arrives inverted at ``scan_out[16]``. Test patterns for chain
  16 must be made again from release 1.5's netlist; the other 19 chains are release 1.4's.
* Unchanged, and byte for byte release 1.4's files: the LEF of both levels, every pin file, the
  constraints of both modes, the budget tables and all bank views. The top's netlist, SPEF, Liberty
  views and GDS are new.

Release 1.6: narrow outline
---------------------------

Release 1.6 is a derivative for a chip whose slot is at most 285.0 um wide. Its function, registers
and latencies are release 1.5's (the RTL with ECO 1's and ECO 2's changes), synthesized again and laid
out at both levels in a narrower, taller outline (`Retry combiner plan`, *Narrow outline*). ``make
handoff VARIANT=narrow`` writes its views to ``build/narrow/handoff/``; the released views of the
full-width outline are unchanged and still built from the same checkout.

==========================  ======================  ======================
Item                        Release 1.5             Release 1.6
==========================  ======================  ======================
top die                     302.24 x 338.14 um      284.96 x 349.00 um
bank die                    123.12 x 153.36 um      114.48 x 162.00 um
bank inset                  9.72 um                 6.5 um
``rc_*`` (west, M4)         164.412 to 173.772 um   169.836 to 179.196 um
``det_*`` (east, M4)        163.836 to 174.300 um   169.260 to 179.724 um
north row (M5)              128.124 to 171.708 um   119.484 to 163.068 um
``ldpc_s_*`` (south, M5)    144.156 to 171.708 um   135.516 to 163.068 um
==========================  ======================  ======================

* Pins: every top pin keeps its edge, layer, order and pitch. The west and east rows move 5.424 um up
  with the channel's middle, and the north and south rows 8.64 um west with the spine. The new pin
  files for the read channel, detector, buffer manager, LDPC decoder and fabric are in the hand-off's
  ``pins/`` folder. The bank's pins are release 1.5's, offset for offset.
* Unchanged, byte for byte release 1.5's files: the constraints of both modes and the budget tables.
  The LEF of both levels, every netlist, SPEF, Liberty view and GDS are new. The bank's port budgets are
  the same set (750 ps in and out), so the top's timing against the banks keeps its form.
* Firmware sees no difference: the ``ID`` register, every register and bit (``ERROR.ABORT``
  included), the drain latency of nine cycles and the LDPC bus's two cycles are release 1.5's.
* Telling the outlines apart: the chip's floorplan reads the top LEF's ``SIZE`` (284.96 by 349 against
  302.24 by 338.14), and the hand-off's ``RELEASE`` file names release 1.6 and the narrow outline. The
  two cannot be told apart through the register bus, so a chip that can take either must record the
  choice in its own netlist.
* Test: the chains keep their ports and order of units, but their lengths and flops follow the new
  placement, so patterns must be made again from release 1.6's netlists. The top's spares are 19
  clusters (two for the register bus front end on ``hclk``), the bank's 19 clusters (16 grid and 3
  control).
* Power and IR: the power grid keeps its pitches, with supply at the M9 straps every 50 um as before.

Release 1.7: sum memory of 256 x 256
------------------------------------

Release 1.7 is a derivative for a chip whose memory set has ``fakeram7_256x256`` and no 256 x 128. Each
bank's sum memory is two ``fakeram7_256x256`` in place of four ``fakeram_256x128``, the same 131,072 bits,
so the design holds 18 SRAMs (two 256 x 256 and two 128 x 64 in each bank, and the decision and record
memories at the top) against 26 in the other releases. Function, registers and latencies are release
1.5's. The bank was laid out again in release 1.4's outline with release 1.4's pins (`Retry combiner
plan`, *Sum memory of 256 x 256*), and the top is release 1.5's routed top unchanged, with the new bank
inside. ``make handoff VARIANT=sram256`` writes the views to ``build/sram256/handoff/``.

* What changes: the bank's GDS (its sum macros are ``fakeram7_256x256``), its routed netlist and SPEF, its
  Liberty views at SS, TT and FF (the arcs per port group move by up to about 50 ps at SS, mostly
  against the bank, and the top keeps its margins with them), its power, and the assembled top GDS.
* What stays: the bank's LEF (size and every pin shape equal release 1.4's, which ``make handoff``
  checks), the pin files of every neighbour (compared with release 1.5's by ``make handoff``), both
  levels' constraints and the budget tables, the top's layout, netlist and spares, and everything
  firmware sees.
* The chip must provide ``fakeram7_2048x39`` and ``fakeram_256x64`` for the top as well: release 1.7 is
  release 1.5's top and cannot be used without them.
* Telling the builds apart: the LEFs of both levels are identical to release 1.5's, and the ``ID``
  register is unchanged, so neither the floorplan nor firmware can see the difference. The bank's GDS
  holds ``fakeram7_256x256`` cells where release 1.5's holds ``fakeram_256x128``, and the hand-off's
  ``RELEASE`` file names release 1.7. A chip's netlist must record which bank views it took.
* Test: each bank chain now has 866 flops (870 in release 1.5), because the 16 write-address flops of
  the odd memories are gone. Top chains 0 to 15, which run through the banks, change with them, and
  chains 16 to 19 are release 1.5's. Patterns must be made again from release 1.7's netlists.

Release 1.8: 1 GHz grade
------------------------

Release 1.8 is a faster grade of release 1.5: the same function, registers and latencies, the same
outline, pins and pin order, closed with ``clk`` at 1 GHz (1.0 ns). Both levels were laid out again from
release 1.5's RTL (`Retry combiner plan`, *Speed grade 1 GHz*), and the views replace release 1.5's in
place. ``make handoff GRADE=1000`` writes them to ``build/grade1000/handoff/`` and compares the pin files
and both LEFs' pins with release 1.5's, which are equal.

* Clock: ``clk`` at 1.0 ns. ``hclk`` stays at 400 MHz and scan shift at 100 MHz, so the register
  crossing runs at a ratio of 2.5. The handed-over functional SDCs default to 1000 ps, and the crossing
  and reset bounds follow the period.
* Mean clock arrival at the top's port registers: 363.1, 270.0 and 217.6 ps for ``clk`` and 113.3,
  81.5 and 64.2 ps for ``hclk`` at SS, TT and FF, with every port register within 19.7 ps of its mean.
* ``rst_n`` must stay low for 16 ``clk`` cycles, 16 ns at the grade's clock.
* The neighbours' budgets in ps are those of the table above. The bank's budget tables are derived
  again: the top takes 600 ps of every crossing and the bank 360 ps (60% of the period outside).
* Scan ports in the functional mode: ``scan_in[18:0]`` and ``scan_out[18:0]`` take 300 ps, as
  ``scan_en`` does, in place of 625 ps, and ``scan_en`` is bounded by one ``hclk`` period (2.5 ns) to
  the fabric flops, in place of one core period. The test protocol must therefore let a capture in the
  ``hclk`` domain come at least 2.5 ns after ``scan_en`` falls, and a capture in the ``clk`` domain at
  least one ``clk`` cycle after it. Hold on ``scan_en`` into the fabric flops is left to the tester, as
  in every release.
* Test: the bank's chains have 870 flops each, and top chains 16 to 18 have 817, 817 and 815 flops and
  all three give their input inverted at ``scan_out``. Patterns must be made again from release 1.8's
  netlists.
* Power and drop: 178.3 mW at TT on the workload (release 1.5: 143.2 mW), of which the top's own logic
  is 5.81 mW and each bank's 4.13 mW. The static drop is 0.53% in a bank and 2.08% at the top, against
  the grade's split of 0.7% and 2.3%, with the SRAM powers for IR scaled by 1000/800.
* Leakage at TT is 0.80 mW a bank and 0.27 mW at the top, SRAMs included, as in release 1.5: the
  grade has 5.0% SLVT cells in a bank and 1.2% at the top, which add a few microwatts.
* Telling the grade apart: the LEFs of both levels and the pin files equal release 1.5's, and the ``ID``
  register is unchanged, so neither the floorplan nor firmware can see the grade. The Liberty views
  (their arcs are those of the new layouts), the netlists, SPEF, GDS and the hand-off's ``RELEASE`` file
  differ. A chip's netlist must record which grade it took.

Release 1.9: specification corrections
---------------------------------------

Release 1.9 changes no netlist, layout or Liberty view of any release. It corrects the specification
where it said something the design does not do, and the estimate unit's two ordering checks run in
every bench again (`Retry combiner plan`, *Protocol checks in the benches*).

* Close: a detector that drains on a fixed schedule must wait, from the beat that completes a read's
  input to its first drain request, for the close bound that the plan gives for every legal read
  (`Retry combiner plan`, *Sector operation*, Close). The lower bound in the same table holds only for
  a read in which no segment waits. A read whose last segment is cut short completes its input only at
  the next beat with ``rc_seg_start``, which is refused.
* Abort: ``STATUS`` shows the abort state for 7 to 35 cycles, so a second ``START`` that follows the
  first within that time lands in the abort state and aborts nothing (interfaces, *Abort flag*).
* Resets: the edges at which each port stops and starts taking inputs are in the interfaces, *Resets at
  the ports*.
* Constraints: the bank's shift-mode file keeps its constraints, and its comment now says that
  ``scan_mode`` selects the ``rst_n`` pin as the reset of every bank register. ``make handoff`` writes
  this file for every release, so it differs in that comment from the copies handed over before
  release 1.9. The comparisons between releases in these notes are between files that ``make handoff``
  writes from one checkout.

Release 1.10: close bound
-------------------------

Release 1.10 changes no netlist, layout or Liberty view of any release. It corrects the condition of
the plan's lower close bound, which holds for a read in which no segment waits, not for every read
whose last segment does not wait (`Retry combiner plan`, *Sector operation*, Close). A detector that
uses the lower bound must know that no segment of the read waited. Otherwise it allows the bound for
every legal read.

Test
----

``scan_mode`` high bypasses every reset synchronizer, and ``scan_en`` shifts the 20 chains on
``scan_in[19:0]`` and ``scan_out[19:0]``; both must be held low in functional mode. Chains 0 to 15
run through the banks (``u_bank0`` holds 0 to 3, and so on) with 870 flops each, chains 16 to 18 hold
the top's ``clk`` flops (804, 841 and 803 in release 1.1; 804, 804 and 803 in release 1.0), and chain
19 the 78 ``hclk`` flops. The kit's scan flop has an inverting output only, so a chain may invert: in
release 1.1 chains 17 and 18 give their input inverted at ``scan_out``, the others do not (in release
1.0 only chain 18). ``make check-scan`` shifts 128 bits through every chain of the
routed netlists in simulation and logs each chain's length and inversion.

Estimates
---------

* The fakeram macros have typical views only. Every arc through them carries a 10% derate at SS and
  FF, so paths through the 26 SRAMs are estimates, and so are the SRAM powers used for IR drop.
* The fakeram layouts are empty cells; the chip's SRAM compiler supplies the real ones.
* The budgets count from ``at_mean_arrival``, which the sign-off command computes from the routed
  clock tree.

What was run on the views
-------------------------

The top was laid out, timed and signed off on the bank's LEF and its SS and FF Liberty views, and the
flat timing check times the routed netlists of both levels with both SPEFs, and passes
(signoff-07). The top's own views (``rcb_top.lef``, ``rcb_top_*.lib``) were written and summed, but no
flow has read them: nothing here places the top into a chip or times a chip against its Liberty
views. Sign-off checked the GDS of both levels for DRC and LVS; at the top its DRC runs on the windows
that it draws.
