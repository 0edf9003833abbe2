spine-01: spine buses against their estimate
============================================

Two buses run the length of the spine between registers. The LDPC pass-through carries 288 bits
(256 data, 32 control) from the north station ``u_ldpc_north`` to the south station ``u_ldpc_south`` in
one cycle. The write bus takes ``rc_*`` from the west pins to the port registers, on to the hub
register ``u_write_bus`` and from there to the input pins of all four banks. Before routing, both were
estimated as buffered wires (*Retry combiner plan*, section *Floorplan*, Spine wires). This record
compares that estimate with the routed top before and after the scripted pin orders, and sets the
banks' write and drain crossings side by side.

``make spine-report`` copies the routed top and the bank's SS and FF views, extracts the top with the
platform's rules as the project checks do, and times one corner a session with the top's functional
constraints: SS for setup, FF for hold. The banks are timed on their views, as in the top's own flow,
so a crossing into a bank ends at the bank pin and its slack is taken against the view there. Every
bit is one path. Its delay runs from the clock arrival at the launching register (or the arrival at
the input port) to the data arrival, with the constraints' 5% derates. Its wire adds up the routed
length of every net on the path, and its repeaters are the buffers and inverters on it.

Layouts
-------

* top-15 on bank-08 is the current layout, built from ``a17ea17`` with both pin orders (top database
  sha256 ``b74964ccb2ede3b1``). It was measured with the report as committed in ``b84c0ca``.
* top-10 on bank-06 is the layout before the pin orders, built from ``366023a`` (top database sha256
  ``35b17387e19383a1``). It was measured with the repository at ``24e42ae``, by an earlier version of
  the report that did not yet record the whole-design slacks.

Over the whole top, top-15's sessions read +107.8 ps setup at SS and +15.1 ps hold at FF, against
+153.7 ps and +12.8 ps at sign-off (signoff-05). The setup figure is ``u_bank1``'s ``scan_out[1]`` to
the top's ``scan_out[5]`` under the 625 ps output budget that the functional constraints give the scan
ports, the same path as the flow's +114.0 ps in top-15, whereas sign-off times the scan ports in
functional mode against its own budget. The hold figure is on the write bus (see below). Cell
positions below are placed origins in um from the die's south-west corner. The spine runs from
x = 125.1 to 177.1 um, and the centre line is at y = 169.1 um.

LDPC pass-through
-----------------

=========================  ===================  ===================  ===================
Per bit                    Estimate             top-10               top-15
=========================  ===================  ===================  ===================
station to station         320 um               290 / 300 / 331 um   290 / 303 / 326 um
routed wire                320 um on M6         293 / 305 / 343 um   291 / 307 / 359 um
repeaters                  2 to 3 (576 to 864)  3 / 4 / 5 (1,181)    3 / 4 / 6 (1,147)
clock to output, SS        --                   78 / 89 / 139 ps     83 / 98 / 155 ps
wire and repeaters, SS     220 to 250 ps        247 / 308 / 394 ps   207 / 305 / 386 ps
clock to arrival, SS       --                   337 / 400 / 514 ps   337 / 408 / 476 ps
worst setup slack, SS      about 800 ps         +627.7 ps            +665.9 ps
clock to arrival, FF       --                   151 / 178 / 221 ps   145 / 179 / 214 ps
worst hold slack, FF       --                   +128.3 ps            +117.3 ps
=========================  ===================  ===================  ===================

Routed figures are min / median / max. The pin orders changed this bus little, since the stations
stay at the two ends of the spine either way. It is still slower than estimated, for three reasons:

* M6 is a horizontal layer, so a north-to-south bus cannot run on it. The router used the vertical
  layers (M3 34%, M5 40%, M7 23%). With the kit's layer values that mix has about 24 ohm per um,
  twice the 11.9 of M6.
* The repeaters are small. Of the 1,147, 578 are BUFx3 and 237 BUFx2, where the estimate assumed
  BUFx4. They carry the names of the placement's repair steps (846 ``rebuffer``, 14 ``load_slew``),
  and setup repair leaves alone a bus with over 600 ps of slack.
* The station flops have only an inverted output. Synthesis put an inverter on 287 of the 288 bits
  (the valid bit goes through the NOR of its reset instead), which adds one stage.

The slowest bit (``data[22]``, 476 ps) has four stages and 321 um of wire, 82 um of it on M3. The
bus fits its cycle with 666 ps to spare, so no pipeline stage is needed.

Write bus
---------

The estimate was 150 um on M4 from the west pins to the hub, with one repeater a bit and about
145 ps. The read channel's pins now form one row in the middle of the west channel (y = 164.4 to
173.8 um). In top-15 the port registers are placed 73 to 86 um in from them, and the hub register's
64 data bits beside them at x = 76 to 92 um. Both lie 25 to 30 um further west than in top-10 (98 to
108 and 106 to 120 um), so the hub's data bits are now 33 to 49 um short of the spine. The long wire
therefore lies behind the hub register, in the tree to the banks.

========  =====================================  ===============  =========  ===============  ============
Layout    Segment (bits)                         Wire per bit     Repeaters  SS worst         FF best
========  =====================================  ===============  =========  ===============  ============
estimate  west pins to hub register              150 on M4        1          about 145        --
top-10    ``rc_*`` pins to port registers (66)   100 / 105 / 126  2 / 3 / 4  189.0 / +457.4   61.8 / +14.4
top-15    ``rc_*`` pins to port registers (66)   74 / 77 / 130    2 / 2 / 3  177.5 / +462.0   58.6 / +15.1
top-10    port registers to hub register (64)    2 / 11 / 18      1          145.3 / +1014.2  45.1 / +21.4
top-15    port registers to hub register (64)    2.5 / 7 / 16     1          135.8 / +1025.7  45.6 / +23.2
top-10    hub register to the four banks (73)    133 / 170 / 258  2 / 3 / 3  see Banks        see Banks
top-15    hub register to the four banks (73)    105 / 173 / 227  2 / 3 / 3  see Banks        see Banks
========  =====================================  ===============  =========  ===============  ============

Wire is in um (min / median / max), repeaters are per bit, and the delay columns give delay and
slack in ps. The first segment is counted from the port and runs on M4 (47%), M2 (31%) and M6 (21%).
Of its 162 repeaters (204 in top-10), 65 are the ports' input buffers, BUFx2 where top-10 had mostly
BUFx4, and 96 are hold buffers (138 in top-10), HB1 to HB3 delay cells in front of the port
registers. The hold buffers are needed because the read channel's early budget is 0 ps from the mean
clock arrival and the port registers' clock arrives within 3 ps of it at FF, so the path itself must
cover their hold time and the 10 ps hold uncertainty. This segment keeps the least hold margin of
every group measured here, and its ``rc_data[27]`` gives the FF session's whole-design +15.1 ps. The
second segment's repeater is the inverter after the port register's inverted output, and 98 ps of
its median 126 ps is clock to output. The last row counts each net of a shared signal's tree once,
over all four banks.

Banks
-----

Each bank takes 75 write pins from the hub register (``wr_data``, ``wr_seg``, ``wr_first``, its own
``wr_valid`` and ``wr_drop``, and ``abort``). The drain request has 13 pins from ``u_drain_seq``
(``drn_valid``, ``drn_addr``, ``drn_field``), and the drain return has 48 pins (``drn_data``) to the
return multiplexer register. With the pin order, a copy's write group lies 4 to 15 um from its corner
at the channel, on its edge facing the spine, and its drain group 43 to 52 um from that corner. A
return path's delay includes the bank's own clock to output as its view gives it, 427 to 452 ps at
the median on bank-08 (418 to 426 ps on bank-06). The plan gives no estimate for these crossings.

=======  ========  ==============  ==============  ==============  ==============
Bank     Crossing  SS, top-10      SS, top-15      FF, top-10      FF, top-15
=======  ========  ==============  ==============  ==============  ==============
u_bank0  write     293.3 / +698.8  268.2 / +672.2  62.2 / +90.3    49.5 / +60.3
u_bank0  request   277.8 / +696.7  272.9 / +659.1  90.6 / +110.1   76.0 / +101.1
u_bank0  return    650.9 / +682.4  622.4 / +703.2  248.9 / +115.0  229.8 / +101.2
u_bank1  write     343.2 / +632.5  372.3 / +590.1  78.9 / +113.4   70.1 / +74.3
u_bank1  request   275.9 / +698.5  269.1 / +670.0  70.6 / +102.7   72.2 / +90.1
u_bank1  return    713.8 / +621.5  693.3 / +624.8  249.0 / +115.5  240.9 / +119.1
u_bank2  write     290.5 / +686.3  275.8 / +674.1  66.2 / +94.1    51.7 / +53.6
u_bank2  request   330.0 / +670.7  278.0 / +661.7  100.1 / +125.9  79.5 / +100.6
u_bank2  return    711.0 / +624.0  680.3 / +656.8  261.0 / +130.4  246.4 / +123.1
u_bank3  write     342.4 / +636.1  376.6 / +572.4  69.5 / +104.2   64.2 / +73.0
u_bank3  request   327.8 / +672.8  274.1 / +665.2  85.3 / +112.3   78.0 / +103.3
u_bank3  return    638.0 / +697.1  622.9 / +715.5  237.9 / +111.3  230.7 / +107.0
=======  ========  ==============  ==============  ==============  ==============

SS columns give the worst delay and the worst setup slack, FF columns the best delay and the worst
hold slack, in ps. How closely the four copies match shows in the spread of their worst slacks, in
ps.

========  =============  =============  ============  ============
Crossing  Setup, top-10  Setup, top-15  Hold, top-10  Hold, top-15
========  =============  =============  ============  ============
write     66             102            23            21
request   28             11             23            13
return    76             91             19            22
========  =============  =============  ============  ============

In top-15:

* The write bus is about 100 ps slower into the east banks (372 and 377 ps against 268 and 276 ps),
  twice top-10's gap, and ``u_bank3`` keeps the least setup slack of any crossing. Most data bits
  leave the hub register through an inverter and a buffer in the channel, whose net (92 um at the
  median) reaches both west copies' pins and a second buffer in the spine. That buffer drives the
  east copies over another 66 um at the median, so they get 171 um of wire and a third repeater,
  against 103 um and two for the west copies.
* The write bus also keeps the least hold margin of the crossings, 30 to 41 ps less than in
  top-10. Every copy's worst is its own ``wr_valid``, whose register is placed in the spine beside
  the copy's first pins with only an inverter in between (5.5 um of wire to ``u_bank0``, 9.7 um to
  ``u_bank2``).
* The drain request now matches within 9 ps of delay, where top-10's south banks were about 50 ps
  slower. The address and field registers of ``u_drain_seq`` sit in the spine's east half just north
  of the centre line (x = 167 to 173 um, y = 180 to 184 um). From each register's inverter an 80 to
  97 um net reaches two buffers in the spine's east strip, one near the north copies' drain pins and
  one near the south copies', and each buffer drives its pair of copies over 54 to 71 um.
* The return multiplexer register sits in the spine's east half around the centre line (x = 158 to
  175 um, y = 147 to 177 um), as in top-10. ``u_bank1`` to ``u_bank3`` are merged first by one AO332
  a bit, placed at the spine's east edge south of the centre line (y = 146 to 162 um), and
  ``u_bank0`` by an AO21 next to the register. ``u_bank3``'s return therefore has no repeater and 60 um of wire at the median.
  ``u_bank1`` and ``u_bank2`` both run 74 to 92 um to the AO332s and 11 to 35 um on to the final
  OA22. ``u_bank1``'s return is the slowest, because its wire is 35% on M3 against 10% for
  ``u_bank2``'s, and its clock arrives 14 ps after ``u_bank2``'s.

Every crossing keeps more than 570 ps of setup slack and 53 ps of hold slack.

Not checked
-----------

* The bank side of each crossing is taken from the bank's views, not from the flat netlist.
* The valid bit of the LDPC bus also enables the stations' clock gates. That gating check is not
  among the paths measured.
* The estimate has no derates. The routed delays carry the constraints' 5%, and the slacks carry the
  40 ps setup uncertainty as well.
* A path's wire length counts each of its nets whole. A net that also feeds a scan input or another
  bank is counted in full on every path that uses it.
* Neither the SS session's log nor its rows name the path behind the whole-design setup figure. It
  was found with ``report_checks`` on the session's own inputs, outside the report.
* Top-10's whole-design slacks are not in its output, so the two layouts are compared on the spine
  paths only.
