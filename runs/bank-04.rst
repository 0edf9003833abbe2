bank-04: four lanes
===================

The package now sets ``LANES`` to 4, the lane count nearest the estimate of 24,000 cells a bank. The
first synthesis at each count:

=======  ===========  ==========
LANES    bank cells   top cells
=======  ===========  ==========
2        16,058       9,496
4        22,292       9,496
=======  ===========  ==========

(``make lanes-count``; the RTL has changed since, and four lanes now synthesize to 21,723.)

At four lanes the outline grows to 123.12 x 153.36 um at 52%. Hold repair may now use the delay
cells (``HB*xp67``), which the platform bars with the other small drives; 750 of them stand in the
bank. Sign-off's groups slack, clocks, electrical, placement, macros, grid, routing, equiv and rtl
all pass on the ECO layout::

  figures: die_area_um2=18882 core_area_um2=18289 cell_area_um2=3519.8 setup_slack_ns=0.064612 hold_slack_ns=0.010343

=================  ==========  ==========
                   bank-03     bank-04
=================  ==========  ==========
LANES              2           4
cells, placed      17,616      23,437
cells, final       19,160      24,259
setup WNS, routed  +52.0 ps    +52.8 ps
sign-off setup     +59.7 ps    +64.6 ps
sign-off hold      +3.1 ps     +10.3 ps
utilization        54.2%       53.9%
SLVT               3.1%        3.6%
=================  ==========  ==========

The worst placed path runs through the inversion's multiplier (``u_invert.right`` to
``u_invert.u_multiplier``), 27 cells deep, with 58 to 62 ps to spare; no path is long for want of
a register. Not run: sign-off's sdc check (the configuration has no port entries for the bank),
power, drop, DRC and LVS.
