bank-05: filled rows and tapped n-wells
=======================================

Sign-off's DRC passed on the first streamed bank, and its LVS failed on the wells alone::

  fail wells: 231 n-wells reach no tap (fill every row): 28.809,80.73 um, 84.294,116.37 um, ...

Every place lay in the rows between a pair of sum macros, halfway across. Those rows hold the
half-density strips kept along each macro's pin edge for hold buffers, and the filler step leaves a
placement blockage empty, so each row was cut into three n-well pieces and the middle one had no tap.
Taps every 12 um in place of 25 left 22 such pieces between the segment buffers, where the middle
piece is under 3 um long.

The strips now serve placement only: they are removed just before the rows are filled, and the tap
distance is back at 25 um.

=================  ==========  ==========  ==========
                   bank-04     taps 12 um  bank-05
=================  ==========  ==========  ==========
n-wells untapped   231         22          0
sign-off lvs       6 of 7      6 of 7      7 of 7
sign-off drc       3 of 3      --          3 of 3
=================  ==========  ==========  ==========

Denser taps (8 um) also put taps under the strips, which the placement check refuses. DRC ran on
42 of the die's windows, as sign-off draws them.
