Retry combiner integration notes
================================

The retry combiner is delivered as one hardened block, ``rcb_top``, with its four ``rcb_bank``
partitions and its 26 SRAM macros inside. These notes give what the chip needs to place, connect,
time and test it. Ports, protocols and registers are in `Retry combiner interfaces`; floorplan and
clocking are derived in `Retry combiner plan`.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff/``, each folder with its files'
SHA-256 sums. The chip needs the ``rcb_top`` folder only; the bank's files in it complete the netlist
and parasitics.

==========================  ======================================================================
File                        Content
==========================  ======================================================================
``rcb_top.gds``             layout, the four banks' layouts merged in; fakeram macros are empty cells
``rcb_top.lef``             abstract: outline, pins, and obstructions on the layers the block uses
``rcb_top_{ss,tt,ff}.lib``  timing views at SS, TT and FF, each written in a session of its corner alone
``rcb_top.v``               routed netlist; ``rcb_bank`` is instantiated four times
``rcb_bank.v``              routed netlist of the partition
``rcb_top.spef``            extracted parasitics of the top, banks as blocks
``rcb_bank.spef``           extracted parasitics of the partition, for each of the four copies
``rcb_top.func.sdc``        functional constraints (ps, fF)
``rcb_top.shift.sdc``       scan shift constraints
==========================  ======================================================================

The timing views are written from constraints without ``set_driving_cell``, so their arcs begin at
the pins and the chip's own drivers are timed by the chip. The fakeram macros have typical views only,
so every arc through them carries a 10% derate and is an estimate.

Outline and layers
------------------

=================  =========================================================================
Item               Value
=================  =========================================================================
outline            302.24 x 338.14 um, rectangle
signal routing     M2 to M7 (the banks inside use M2 to M6)
power pins         ``VDD`` and ``VSS`` on M9, 1.6 um straps, each net every 25 um
obstructed         M1 to M9 over the whole outline; M8 and M9 carry the block's mesh
=================  =========================================================================

The static drop of 1.70% at the top and 0.42% in a bank (signoff-04) assumes feed points on the M9
straps at about 50 um pitch. The chip's bumps or grid must reach the M9 straps at that pitch or
closer.

Pins
----

Every pin sits on a routing track and is fixed by the floorplan script, so the order holds from one
build to the next. Each interface is one row on one edge and layer, with its valid, start or request
pins first and every bus in ascending bit order. Offsets are pin centres from the die's south-west
corner, along the edge (x on the north and south edges, y on the east and west edges). ``make
handoff`` writes the same rows from the routed layout, one file for each neighbour, into
``build/handoff/pins/`` (pin, direction, edge, layer, offset, width).

===============================  =====  =====  ==================================================  ==========  =========
File                             Edge   Layer  Pins, in order                                      First (um)  Last (um)
===============================  =====  =====  ==================================================  ==========  =========
``rcb_top_read_channel``         west   M4     ``rc_valid``, ``rc_seg_start``, ``rc_data``         164.412     173.772
``rcb_top_detector``             east   M4     ``det_soft_valid``, ``det_soft_data``; then         163.836     174.300
                                               ``det_drain_req``, ``det_dec_valid``,
                                               ``det_dec_data`` from 168.972
``rcb_top_test_clocks_resets``   north  M5     ``scan_en``, ``scan_mode``, ``scan_in[i]`` and      128.124     143.580
                                               ``scan_out[i]`` for i = 0 to 19; then ``hclk``,
                                               ``hresetn``, ``rst_n``, ``clk`` from 143.292
``rcb_top_fabric``               north  M5     ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,       132.636     142.716
                                               ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``,
                                               ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``,
                                               ``ahb_hrdata``
``rcb_top_ldpc_decoder``         north  M5     ``ldpc_n_ctrl``, ``ldpc_n_data``                    144.156     171.708
``rcb_top_buffer_manager``       south  M5     ``ldpc_s_ctrl``, ``ldpc_s_data``                    144.156     171.708
===============================  =====  =====  ==================================================  ==========  =========

Neighbours on the west and east edges are three M4 tracks (0.144 um) apart, and the detector's
two groups eight tracks further. Neighbours on the north and south edges are two M5 tracks (0.096 um)
apart, and the north groups ten tracks further. Bit ``i`` of ``ldpc_s_*`` lies at the x and on the layer
of bit ``i`` of ``ldpc_n_*``, so the chip can run the LDPC bus straight through the block; it leaves at
the south edge two ``clk`` cycles after it enters at the north edge. Every pin is 0.024 um wide and
0.084 um deep. The bank's own row is in `Retry combiner interfaces`, section
*Bank pin order*.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``hclk`` (400 MHz) are asynchronous to each other, and scan shift runs both at
100 MHz. The block's mean clock arrival at its port registers is 338 ps for ``clk`` and 110 ps for
``hclk`` at SS (signoff-04); the timing views carry the insertion as their clock tree paths.

``rst_n`` and ``hresetn`` may be asserted asynchronously and are released through synchronizers
inside. ``rst_n`` must stay low for 16 ``clk`` cycles and ``hresetn`` for 4 ``hclk`` cycles.

Port budgets
------------

Every clocked input and output meets a register at the pin. The budgets are the outside's share of
the period, counted from the mean clock arrival at the block's port registers, so the chip must
deliver its clock to the ``clk`` pin with that arrival in mind.

==================================  =====  ===================  ===================
Ports                               Clock  Input (min / max)    Output (min / max)
==================================  =====  ===================  ===================
``rc_*``                            clk    0 / 500 ps           --
``det_dec_*``, ``det_drain_req``    clk    0 / 560 ps           --
``det_soft_*``                      clk    --                   0 / 560 ps
``ldpc_n_*``, ``ldpc_s_*``          clk    0 / 625 ps           0 / 625 ps
``ahb_*``                           hclk   0 / 1375 ps          0 / 1375 ps
``scan_en``                         clk    0 / 300 ps           --
scan ports, shift mode              both   0 / 4000 ps          0 / 4000 ps
==================================  =====  ===================  ===================

Inputs are driven by a BUFx4 and outputs see 10 fF in the block's own sign-off. The functional SDC
takes the mean arrival from the sign-off command's SDC procedure ``at_mean_arrival``. A chip flow
without it must put the same budgets against a reference pin at that arrival.

Test
----

``scan_mode`` high bypasses every reset synchronizer, and ``scan_en`` shifts the 20 chains on
``scan_in[19:0]`` and ``scan_out[19:0]``. Chain 19 is on ``hclk``, the others on ``clk``. The chains hold
78 to 870 flops. The kit's scan flop has an inverting output only, so a chain may invert what it
shifts. ``check-scan`` shifts 128 bits through every chain in simulation and logs each chain's length
and inversion for the test program. In functional mode ``scan_mode`` and ``scan_en`` must be held low.
