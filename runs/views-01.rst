views-01: bank views from the routed bank
=========================================

The top had been built on bank views written from the bank's tree stage (``5_cts``) with placement
estimates. The views are now written from the routed bank (``7_eco``), extracted with the platform's
rules, one corner a session. Both sets were written from the same bank-06 layout and compared arc by
arc, taking the largest table value of each arc (new minus old, ps):

=================  ====  ==================  ==================
Arc type           Arcs  FF min / mean / max  SS min / mean / max
=================  ====  ==================  ==================
clock to output    142   -42 / -17 / -7      -75 / -17 / +1
setup              337   -27 / +24 / +57     -24 / +47 / +107
hold               337   -38 / -21 / -2      -79 / -41 / -5
clock tree path    1     -23 (max), -6 (min) -25 (max), -9 (min)
=================  ====  ==================  ==================

The placement estimate put the bank's clock latency about 23 ps high and its input setup up to
107 ps low at SS. A top balanced and repaired on those views sees less setup margin at the bank's
inputs than there is, and more clock-to-output time than the bank gives, which flatters hold at the
bank's outputs. Flat timing (runs/signoff-01.rst) had already read the routed netlists, so its
figures stand; the top's own sign-off was judged against the estimated views.

``BANK_ABSTRACT_FROM=5_cts`` remains for starting a top before its bank is routed.
