top-09: rows outside the spine kept free
========================================

Top-08's global route still ended with 141 tracks over capacity, nearly all where the spine's
north-west corner meets the die's north edge::

  [INFO GRT-9011] Tightest area (124.3, 335.2) (126.5, 337.4) um: 106% of what detailed routing can fill

The placed top had 250 cells in the rows above bank 0, all within 5 um of the spine. 221 of them were
port buffers (``input*``, ``output*``) of the north pins. The spine's north end is taken by the
decision memory and the north LDPC station, so the placer pushed the buffers west across the spine
edge, and every one of their wires turned the bank's corner, where the bank blocks M1 to M6.

Moving the pin groups 6 um from the banks' corners in place of 3 made no difference (145 tracks).
Soft placement blockages over the four strips north and south of the banks cut the overflow to 46
tracks. Hard ones fail legalization, since the taps and end caps of those rows lie under them.

The soft blockages did not keep the port buffers out: the final layout still has 229 cells above
bank 0 west of the spine (157 input and 46 output buffers), placed there by port buffering and
legalization, which a soft blockage does not bind. The gain comes from global placement, which now
keeps the rest of the north logic in the spine. Moving the port buffers into the spine before
legalization is the next step if the corner is to be cleared.

=======================  ==========  ==========
                         top-08      top-09
=======================  ==========  ==========
overflow (tracks)        141         46
tightest gcell           106%        106%
setup WNS (flow, ECO)    +118.5 ps   +119.3 ps
hold WNS (flow, ECO)     +11.4 ps    +12.1 ps
router violations        0           0
cells, final             13,881      13,946
=======================  ==========  ==========

The 46 remaining tracks are spread over 44 gcell edges, all with free raw tracks. The tightest gcell
now lies on the spine's west edge at bank 0's pin band, and a few edges remain at the corner above
bank 0.
