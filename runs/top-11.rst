top-11 to top-17: scripted pin orders at both levels
====================================================

Up to top-10 both levels left their pins to the tool's free assignment, and the bank's pins were
assigned again after its first global placement, so their order followed the netlist and moved with
every build. From top-11 on, each interface is one fixed row in bit order (``flow/lib/pins.tcl``,
called from both floorplan scripts), as derived in the plan, section *Floorplan*, *Pin order*. The
bank is placed with its pins fixed, and the top's first global placement now sees its pins.

Runs
----

Each run is a whole layout of the top (floorplan to ECO) on the bank of the same row. All ran in under
three minutes; the bank in under one.

=======  ==============================================================  ========  ========  ======  =======  =========
Run      Change                                                          Overflow  Wire      Hold    Setup    Hold WNS
                                                                         (tracks)  (um)      bufs    WNS      (ECO)
=======  ==============================================================  ========  ========  ======  =======  =========
top-10   free assignment (before)                                        2         336,352   1,141   +153.4   +14.5
top-11   rows; north: register bus, clocks, LDPC, scan; bank-07          7         --        --      +136.8   +15.1
top-12   top-11, and the LDPC port buffers join their stations           13        308,460   1,371   +133.8   +14.7
top-13   top-12 with the scan group at the north row's west end          13        309,921   1,061   +141.7   +14.7
top-14   top-13 without the station join                                 11        318,168   1,339   +140.3   +14.9
top-15   top-13 on bank-08 (row 4 um from the corner, 12-track gaps)      7         311,149   1,060   +114.0   +16.3
top-16   top-15 with stations 36 um deep instead of 24                   9         310,805   1,467   +125.8   +12.2
top-17   top-15 with the clocks ahead of the register bus                7         310,771   959     +126.5   +15.2
=======  ==============================================================  ========  ========  ======  =======  =========

Overflow and wire length are the global router's; hold buffers are every ``hold*`` cell in the routed
top; the slacks are the flow's own at SS and FF, in ps. The router finished every run with no
violation except top-11, whose figure was not kept. top-11's wire length and buffer count were not
kept either, since top-12 overwrote its build.

Findings
--------

* The LDPC input buffers were kept out of the north station's region, so they stood in a band just
  below it (y = 308 to 313 um), and every bit ran from its pin down past its station flop to the
  buffer and back. In top-12 ``join_station`` adds each LDPC port's buffer to its station's group.
  That took the detour away (wire -2%), although the overflow near the stations stayed. Without the
  join (top-14) the top needed 279 more hold buffers and 8,000 um more wire, so it stays.
* top-12's two congested areas were the memory's edges at the north end, where bits from the LDPC
  pins above the memory turn into the stations' strips, and ``u_bank0``'s south-east corner, where
  the channel's buses turn into the spine beside the bank's first pins. Moving the scan group from
  the east end to the west end (top-13) cut the hold buffers from 1,371 to 1,061 and took 8 ps off
  the worst functional path, with the same overflow.
* Starting the bank's row 4 um from its corner instead of 2, with 12-track gaps instead of 16 so that
  the row still ends inside the southern half (76.48 of 76.68 um), took the corner from nine
  congested edges to three (top-13 against top-15). The two changes were not tried apart.
* Deeper stations (top-16) did not help: 407 more hold buffers and more overflow.
* In top-15 the clock and reset pins stood at 143.29 to 143.58 um, 3.4 to 3.7 um inside the decision
  memory's halo, so the clock's first wire crossed the memory's edge (review finding P2). top-17
  puts them ahead of the register bus, at 132.64 to 132.92 um above the west strip: 101 fewer hold
  buffers, the same overflow and wire. top-17 is the layout kept.

top-17's setup WNS in the flow, +126.5 ps (top-15: +114.0 ps), is the functional-mode check of
``u_bank1``'s ``scan_out[1]`` to the top's ``scan_out[5]``, a scan path that crosses the die to the
north-west scan pins under the LDPC budget that the functional SDC gives the scan ports. The worst
functional path is inside ``u_norm`` at +150.8 ps (top-15: ``u_window`` to ``u_dec_mem``'s request
queue at +132.9 ps; top-10: ``u_norm`` at +153.4 ps).

The seven remaining overflow tracks are one track each; the congestion report places them at the
decision memory's east edge at the north end and round ``u_bank0``'s corner. Detailed routing cleared
them, and sign-off's routing and DRC pass (signoff-07).

Before and after
----------------

================================  =====================  ======================
Figure                            top-10 on bank-06      top-17 on bank-08
================================  =====================  ======================
sign-off setup, bank / top (SS)   +46.1 / +170.5 ps      +50.3 / +152.6 ps
sign-off hold, bank / top (FF)    +11.0 / +10.0 ps       +11.0 / +14.8 ps
flat timing, setup / hold         +35.1 / +11.1 ps       +40.9 / +11.2 ps
global-route overflow, top        2 tracks               7 tracks
global-route overflow, bank       27 tracks              1 track
routed wire (sign-off), bank      159,746 um             163,590 um
routed wire (sign-off), top       305,627 um             283,145 um
ECO hold buffers, bank / top      40 / 141               19 / 183
hold buffers in the top           1,141                  959
================================  =====================  ======================

The sign-off figures come from signoff-04 (before) and signoff-07 (after). The bank's ECO figure
before comes from rebuilding bank-06 at ``b9aae08``, which reproduced its slacks exactly. The top's
setup slack falls by 18 ps, on the ``u_norm`` and scan paths above; the hold margin at the top and
flat hold both improve, and the top needs 182 fewer hold buffers.

Pin-order check
---------------

``make ci-floorplan-check`` now places both levels and holds each row to its edge, layer, fixed
status, order and pitch, and the south LDPC bits to the north bits' x and layer within one track.
Run on a copy of top-15's placed DEF (the LDPC rows are the same in top-17) with ``ldpc_n_data[10]`` and ``ldpc_n_data[11]`` swapped, it
fails::

  FAIL  north pin order: pins in the stated order along the edge (2 out of place, first: ldpc_n_data[10] where ldpc_n_data[11] is)
  FAIL  north pin order: 0.096 um between neighbours inside each group (3 not, such as ['ldpc_n_data[9] to ldpc_n_data[10] 0.192', 'ldpc_n_data[10] to ldpc_n_data[11] -0.096'])
  FAIL  ldpc_s bits at the x and on the layer of their ldpc_n bits, within one track (2 not, such as ['ldpc_s_data[10]', 'ldpc_s_data[11]'])
  3 failed
