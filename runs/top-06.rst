top-06: north pins off the bank corners
=======================================

After the LDPC stations moved to the spine ends (top-04), global routing ended with 194 gcell
edges over capacity, nearly all in one spot at the north-west corner of the spine::

  [INFO GRT-9011] Tightest area (124.3, 331.7) (126.5, 334.0) um: 109% of what detailed routing can fill

The gcells there straddle the edge of ``u_bank0``, whose abstract blocks M1 to M6, while the 440 north
pins ran right up to that edge. A deeper station region (36 um in place of 24) did not help (220).
The north and south pin groups now keep 3 um from the banks' corners.

=================  ==========  ==========
                   top-05      top-06
=================  ==========  ==========
congested edges    194         130
tightest gcell     109%        105%
tree setup WNS     +76.7 ps    +83.1 ps
sign-off setup     +119.9 ps   +136.1 ps
sign-off hold      +11.0 ps    +11.2 ps
cells, final       14,276      13,926
=================  ==========  ==========

The router left no violation in either, and sign-off's routing check passes. The decision memory's
corner, where the north banks' buses cross it, shows no congestion in the report.
