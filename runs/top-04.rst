top-04: LDPC stations at the spine ends
=======================================

By wire length alone the placer put both LDPC stations in the middle of the spine: a register pair
between north and south pins costs the same anywhere along the line. The north station sat at y 111
to 167 um of 338. Regions now hold each station within 24 um of its end (the north one in the strips
beside the decision memory), and the scan swap keeps each flop's group.

That moved two problems into view.

Hold at the north inputs
   The north station now sits beside its pins, whose early budget is 0, and is clocked about 18 ps
   after the port registers' mean. Hold repair strung about nine buffers on each of the 288 inputs:
   3,065 hold buffers, 15,812 cells in all. With the delay cells free for hold repair, 1,012 delay
   cells do the same.

scan_en
   The deeper tree (mean port-register arrival 399 ps at SS) pushed ``scan_en``, timed on clk with
   625 ps outside, past the bank pins' budget and, through the crossing bound, past the fabric flops::

     Startpoint: scan_en (input port clocked by clk)
     Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
                             -100.3   slack (VIOLATED)

   ``scan_en`` is static outside shift. A budget on each clock, with the other clock's launch cut
   by a false path, closed the layout but failed sign-off's early checks: its false paths matched no
   path there, and the crossings to the scan enables were left without a bound::

     fail crossings/func: clk to hclk: no bound on the paths to u_host.u_fabric_reset_sync.stage2$_DFF_P_/SE, ...
     fail paths: 2 of 17 exceptions match no path in any mode

   ``scan_en`` now keeps one budget, 300 ps on clk, and reaches the fabric flops under the
   core-to-fabric bound (top-05). The early checks then pass but for the port entries that the
   configuration still lacks.

=================  ==========  ==========  ==========  ==========
                   top-03      stations    top-04      top-05
=================  ==========  ==========  ==========  ==========
tree setup WNS     +3.9 ps     -111.3 ps   +75.9 ps    +76.7 ps
sign-off setup     +39.1 ps    -16.2 ps    +103.9 ps   +119.9 ps
sign-off hold      +7.9 ps     +10.2 ps    +5.2 ps     +11.0 ps
cells, final       12,421      15,929      13,705      14,276
=================  ==========  ==========  ==========  ==========

Top-04 is also the first top at four lanes (die 302.24 x 338.14 um, banks inset 9.71 um). Global
routing ended with 182 tracks of overflow, up from 6, because the 288-bit bus now runs the whole
spine; the router left no violation. Sign-off's slack, clocks, electrical, placement, macros, grid,
routing, equiv and rtl groups pass. The top is timed by the bank's views, not flat.
