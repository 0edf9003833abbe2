top-01: first top layout, and the bank inset
============================================

The top ran from synthesis to the ECO stage with the abstract of bank-01.

Inset
   A bank at 52% is 146.88 um tall at two lanes (153.36 at four). At the planned inset of 6.5 um
   the spine's north half is then 159.4 um tall, shorter than the decision memory (166.6 um) with its
   halo and the core margin above it (169.1 um in all). The floorplan check caught it::

     FAIL  decision memory in the spine, north half

   The inset now follows from the memory: 16.19 um at two lanes and 9.71 um at four, and never less
   than 6.5 um. The die is 291.44 x 338.14 um at two lanes (aspect 1.16).

Port registers
   The tree holds the 1,080 clk port registers within 376 to 396 ps at SS (mean 388) and the 75
   hclk ones within 2 ps of each other, well inside sign-off's bound. The bank clock pins come
   about 200 ps before the top's registers, which matches the bank's own insertion in its view.

=================  ==========  ==========  ==========
stage              setup WNS   hold WNS    cells
=================  ==========  ==========  ==========
placed             +86.8 ps    -7.4 ps     12,091
after the tree     +19.9 ps    +15.0 ps    12,606
routed, ECO        +39.9 ps    +9.8 ps     13,013
=================  ==========  ==========  ==========

Global routing ended with 10 tracks of overflow and the router with no violation. Timing rests on
the bank's abstract and on typical-only SRAM views, so it is an estimate; flat timing has not been
run.
