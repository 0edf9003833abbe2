top-07: DRC of the streamed top
===============================

With the bank's wells mended (bank-05), sign-off's DRC of the streamed top found one rule broken, in
every bank copy at the same spot::

  fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (206.86, 177.37) in rcb_top, ...

In the bank these lie on the west edge of the second segment buffer. An M5 strap of the core grid
ran right over that pin edge, and its via down to the macro's M4 supply bar put an M4 pad at
93.377 um, 33 nm from the signal wires that end on the macro's pins at 93.344 um::

  M4 rcb_bank 92.592 2.16 93.344 2.184
  M4 VIA_VIA45 93.377 2.292 93.423 2.316

The bank's own DRC had passed because its sampled windows missed the spot. Each level's grid now
tries M5 strap offsets of 0.3, 1.2, 2.1 ... um and keeps the first that leaves every SRAM pin edge
0.3 um clear: 3.0 um in the bank, 0.3 um at the top.

In the same round the SRAM clock buffers were kept off the clock port's net: three levels above a
leaf had reached the port itself in the bank, which then drove seven loads at 146 ps of slew.

=================  ==========  ==========
                   before      after
=================  ==========  ==========
top drc            3 of 4      3 of 3
bank clk port slew 146 ps      39 ps
bank sign-off      +33.2 ps    +46.1 ps setup, +11.0 ps hold
top sign-off       +107.3 ps   +138.3 ps setup, +9.6 ps hold
=================  ==========  ==========

Both levels now pass sign-off's placement, grid, macros, routing, lvs, drc, slack, clocks, electrical,
equiv and rtl groups. Not run here: the bench groups, power and drop (they need the workload and the
feed points), crossings and the full configuration's sdc check.
