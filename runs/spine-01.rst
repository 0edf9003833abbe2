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

* top-17 on bank-08 is the current layout. It is top-15 with the north edge's clock and reset pins
  moved ahead of the register bus (*top-11 to top-17: scripted pin orders at both levels*, Findings),
  built from ``4a94b36`` (top database sha256 ``fb740f0f824ce303``). It was measured with the report
  as committed in ``b84c0ca``, which is unchanged since.
* top-10 on bank-06 is the layout before the pin orders, built from ``366023a`` (top database sha256
  ``35b17387e19383a1``). It was measured with the repository at ``24e42ae``, by an earlier version of
  the report that did not yet record the whole-design slacks.

Top-15 (``a17ea17``, on bank-08), measured the same way, came within 33 ps of top-17 in every timing
figure below, and the one that moved most is the LDPC bus's worst setup slack (+665.9 ps in top-15),
because its slowest path is 12 ps longer and the south station's clock now arrives 18 ps before the
north station's instead of 2 ps after it.

Over the whole top, top-17's sessions read +121.8 ps setup at SS and +15.2 ps hold at FF, against
+152.6 ps and +14.8 ps at sign-off. The setup figure is ``u_bank1``'s ``scan_out[1]`` to the top's
``scan_out[5]`` under the 625 ps output budget that the functional constraints give the scan ports,
the same path as the flow's +126.5 ps, whereas sign-off times the scan ports in functional mode
against its own budget. The hold figure is the direct scan hop from ``u_norm``'s ``partial_7[2][9]``
to the scan input of ``carry_7[2][2]``, also the flow's worst, so no spine path sets either figure.
Cell positions below are placed origins in um from the die's south-west corner. The spine runs from
x = 125.1 to 177.1 um, and the centre line is at y = 169.1 um.

LDPC pass-through
-----------------

=========================  ===================  ===================  ===================
Per bit                    Estimate             top-10               top-17
=========================  ===================  ===================  ===================
station to station         320 um               290 / 300 / 331 um   289 / 303 / 325 um
routed wire                320 um on M6         293 / 305 / 343 um   290 / 306 / 365 um
repeaters                  2 to 3 (576 to 864)  3 / 4 / 5 (1,181)    3 / 4 / 5 (1,143)
clock to output, SS        --                   78 / 89 / 139 ps     80 / 89 / 156 ps
wire and repeaters, SS     220 to 250 ps        247 / 308 / 394 ps   220 / 303 / 392 ps
clock to arrival, SS       --                   337 / 400 / 514 ps   345 / 402 / 488 ps
worst setup slack, SS      about 800 ps         +627.7 ps            +633.1 ps
clock to arrival, FF       --                   151 / 178 / 221 ps   151 / 177 / 215 ps
worst hold slack, FF       --                   +128.3 ps            +131.0 ps
=========================  ===================  ===================  ===================

Routed figures are min / median / max. The pin orders changed this bus little, since the stations
stay at the two ends of the spine either way. It is still slower than estimated, for three reasons:

* M6 is a horizontal layer, so a north-to-south bus cannot run on it. The router used the vertical
  layers (M3 34%, M5 39%, M7 24%). With the kit's layer values that mix has about 24 ohm per um,
  twice the 11.9 of M6.
* The repeaters are small. Of the 1,143, 613 are BUFx3 and 216 BUFx2, where the estimate assumed
  BUFx4. They carry the names of the placement's repair steps (853 ``rebuffer``, 3 ``load_slew``),
  and setup repair leaves alone a bus with over 600 ps of slack.
* The station flops have only an inverted output. Synthesis put an inverter on 287 of the 288 bits
  (the valid bit goes through the NOR of its reset instead), which adds one stage.

The slowest bit (``data[173]``, 488 ps) is also the longest, with 365 um of wire between stations
315 um apart, 60 um of it on M3, and five stages. The bus fits its cycle with 633 ps to spare, so no
pipeline stage is needed.

Write bus
---------

The estimate was 150 um on M4 from the west pins to the hub, with one repeater a bit and about
145 ps. The read channel's pins now form one row in the middle of the west channel (y = 164.4 to
173.8 um). In top-17 the port registers are placed 70 to 82 um in from them, and the hub register's
64 data bits beside them at x = 74 to 91 um. Both lie 26 to 32 um further west than in top-10 (98 to
108 and 106 to 120 um), so the hub's data bits are now 34 to 51 um short of the spine. The long wire
therefore lies behind the hub register, in the tree to the banks.

========  =====================================  ===============  =========  ===============  ============
Layout    Segment (bits)                         Wire per bit     Repeaters  SS worst         FF best
========  =====================================  ===============  =========  ===============  ============
estimate  west pins to hub register              150 on M4        1          about 145        --
top-10    ``rc_*`` pins to port registers (66)   100 / 105 / 126  2 / 3 / 4  189.0 / +457.4   61.8 / +14.4
top-17    ``rc_*`` pins to port registers (66)   71 / 76 / 136    3 / 4 / 4  195.8 / +440.0   66.6 / +24.0
top-10    port registers to hub register (64)    2 / 11 / 18      1          145.3 / +1014.2  45.1 / +21.4
top-17    port registers to hub register (64)    2.4 / 7 / 19     1          136.5 / +1025.2  45.7 / +24.1
top-10    hub register to the four banks (73)    133 / 170 / 258  2 / 3 / 3  see Banks        see Banks
top-17    hub register to the four banks (73)    101 / 174 / 235  2 / 3 / 3  see Banks        see Banks
========  =====================================  ===============  =========  ===============  ============

Wire is in um (min / median / max), repeaters are per bit, and the delay columns give delay and
slack in ps. The first segment is counted from the port and runs on M4 (46%), M2 (31%) and M6 (22%).
Of its 233 repeaters (204 in top-10), 65 are the ports' input buffers (64 BUFx2 and a BUFx3, where
top-10 had mostly BUFx4), and 167 are hold buffers (138 in top-10), HB1 and HB2 delay cells and three
BUFx4 in front of the port registers. The hold buffers are needed because the read channel's early
budget is 0 ps from the mean clock arrival. The port registers' early clock arrives within 3 ps of it
at FF, but the hold check takes their late clock, which the 5% derates put 26 to 28 ps after it, so
the path itself must cover that gap, their hold time and the 10 ps hold uncertainty. This segment
and the next keep the least hold margin of every group measured here (+24.0 ps at ``rc_data[54]``,
+24.1 ps at the hub register), although neither sets the whole-design figure. The second segment's
repeater is the inverter after the port register's inverted output, and 96.5 ps of its median
124.5 ps is clock to output. The last row counts each net of a shared signal's tree once, over all
four banks.

Banks
-----

Each bank takes 75 write pins from the hub register (``wr_data``, ``wr_seg``, ``wr_first``, its own
``wr_valid`` and ``wr_drop``, and ``abort``). The drain request has 13 pins from ``u_drain_seq``
(``drn_valid``, ``drn_addr``, ``drn_field``), and the drain return has 48 pins (``drn_data``) to the
return multiplexer register. With the pin order, a copy's write group lies 4 to 15 um from its corner
at the channel, on its edge facing the spine, and its drain group 43 to 52 um from that corner. A
return path's delay includes the bank's own clock to output as its view gives it, 423 to 453 ps at
the median on bank-08 (418 to 426 ps on bank-06). The plan gives no estimate for these crossings.

=======  ========  ==============  ==============  ==============  ==============
Bank     Crossing  SS, top-10      SS, top-17      FF, top-10      FF, top-17
=======  ========  ==============  ==============  ==============  ==============
u_bank0  write     293.3 / +698.8  281.4 / +667.5  62.2 / +90.3    51.1 / +60.7
u_bank0  request   277.8 / +696.7  273.3 / +665.4  90.6 / +110.1   70.3 / +95.3
u_bank0  return    650.9 / +682.4  616.7 / +724.3  248.9 / +115.0  226.7 / +94.4
u_bank1  write     343.2 / +632.5  373.1 / +583.5  78.9 / +113.4   69.5 / +77.9
u_bank1  request   275.9 / +698.5  268.9 / +675.2  70.6 / +102.7   72.1 / +96.4
u_bank1  return    713.8 / +621.5  688.1 / +648.4  249.0 / +115.5  241.2 / +109.8
u_bank2  write     290.5 / +686.3  290.5 / +677.2  66.2 / +94.1    50.4 / +61.3
u_bank2  request   330.0 / +670.7  273.2 / +670.3  100.1 / +125.9  85.1 / +112.3
u_bank2  return    711.0 / +624.0  682.2 / +658.7  261.0 / +130.4  243.4 / +110.2
u_bank3  write     342.4 / +636.1  380.6 / +576.2  69.5 / +104.2   62.4 / +76.0
u_bank3  request   327.8 / +672.8  270.5 / +675.3  85.3 / +112.3   76.6 / +104.3
u_bank3  return    638.0 / +697.1  624.1 / +716.3  237.9 / +111.3  230.0 / +98.2
=======  ========  ==============  ==============  ==============  ==============

SS columns give the worst delay and the worst setup slack, FF columns the best delay and the worst
hold slack, in ps. How closely the four copies match shows in the spread of their worst slacks, in
ps.

========  =============  =============  ============  ============
Crossing  Setup, top-10  Setup, top-17  Hold, top-10  Hold, top-17
========  =============  =============  ============  ============
write     66             101            23            17
request   28             10             23            17
return    76             76             19            16
========  =============  =============  ============  ============

In top-17:

* The write bus is about 90 ps slower into the east banks (373 and 381 ps against 281 and 291 ps),
  nearly twice top-10's gap, and ``u_bank3`` keeps the least setup slack of any crossing. Most data
  bits leave the hub register through an inverter and a buffer in the channel, whose net (90 um at
  the median) reaches both west copies' pins and a second buffer in the spine. That buffer drives
  the east copies over another 67 um at the median, so they get 172 um of wire and a third repeater,
  against 103 to 104 um and two for the west copies.
* The write bus also keeps the least hold margin of the crossings, 28 to 36 ps less than in top-10.
  Every copy's worst is its own ``wr_valid``, with only an inverter between its register and the
  pin. The registers for the west copies sit at the spine's west edge beside their first pins
  (10.0 um of wire to ``u_bank0``, 11.1 um to ``u_bank2``), while the east copies get 41 um.
* The drain request now matches within 5 ps of delay, where top-10's south banks were about 50 ps
  slower. The address and field registers of ``u_drain_seq`` sit in the spine's east half just north
  of the centre line (x = 166 to 172 um, y = 178 to 183 um). From each register's inverter a 73 to
  95 um net reaches two buffers in the spine's east strip, one near the north copies' drain pins and
  one near the south copies', and each buffer drives its pair of copies over 52 to 69 um.
* The return multiplexer register sits in the spine's east half around the centre line (x = 160 to
  175 um, y = 146 to 177 um), as in top-10. ``u_bank1`` to ``u_bank3`` are merged first by one AO332 a
  bit, placed at the spine's east edge south of the centre line (y = 144 to 160 um), and ``u_bank0``
  by an AO21 next to the register. ``u_bank3``'s return therefore has no repeater and 60 um of wire at
  the median. ``u_bank0``'s has a buffer in the spine beside the copy on 41 of its 48 bits and 93 um
  from there to the AO21 at the median. ``u_bank1`` and ``u_bank2`` both run 74 to 92 um to the AO332s
  and 12 to 36 um on to the final OA22. ``u_bank1``'s return is the slowest, though only 6 ps ahead of
  ``u_bank2``'s. Its clock arrives 4 ps later, and at the median its wire and gates take 16 ps longer,
  because its wire is 28% on M3 against 8% for ``u_bank2``'s.

Every crossing keeps more than 575 ps of setup slack and 60 ps of hold slack.

Not checked
-----------

* The bank side of each crossing is taken from the bank's views, not from the flat netlist.
* The valid bit of the LDPC bus also enables the stations' clock gates. That gating check is not
  among the paths measured.
* The estimate has no derates. The routed delays carry the constraints' 5%, and the slacks carry the
  40 ps setup uncertainty as well.
* A path's wire length counts each of its nets whole. A net that also feeds a scan input or another
  bank is counted in full on every path that uses it.
* Neither session's log nor its rows name the paths behind the whole-design figures. They were found
  with ``report_checks`` on the sessions' own inputs, outside the report.
* Top-10's whole-design slacks are not in its output, so the two layouts are compared on the spine
  paths only.
