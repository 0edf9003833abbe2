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

=====================================================  ======  ===============================
Pins                                                   Edge    Layers
=====================================================  ======  ===============================
``rc_*``                                               west    M4, M6, inside the channel band
``det_*``                                              east    M4, M6, inside the channel band
``ahb_*``, ``ldpc_n_*``, ``scan_*``, clocks, resets    north   M5, M7, within the spine
``ldpc_s_*``                                           south   M5, M7, within the spine
=====================================================  ======  ===============================

The LDPC bus enters at the north edge and leaves at the south edge two ``clk`` cycles later, so the
chip can chain the block into a north-to-south bus without a station of its own.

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
