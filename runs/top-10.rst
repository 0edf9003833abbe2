top-10: rows beyond the spine cut back
======================================

Top-09's soft blockages over the rows north and south of the banks left 229 cells above bank 0, 157
of them input buffers of the north pins, since port buffering and legalization do not honour a soft
blockage. Those rows now stop at the spine's edges: the floorplan destroys each row that lies wholly
north or south of the banks and creates it again from the spine's west edge to its east edge, on the
core's site grid. The strips beyond the spine then hold no cells, taps or fill.

With the rows cut, sign-off read hold at FF as +6.7 ps against the flow's +11.4 ps. The worst paths
run from input ports (``rc_data``, ``det_dec_data``) to their pin-edge registers, whose clock arrives
36 ps after the ports' reference register::

  0.1881 ^ u_ldpc_south.out_data[182]$_DFF_P_/CLK   (reference pin, input external delay 0)
  0.2244 ^ beat_data[46]$_DFF_P_/CLK                (capture)
  0.0067   slack (MET)

The ECO's hold margin went from 5 to 12 ps, which added 141 hold buffers in that round.

=======================  ==========  ==========  =============
                         top-09      rows cut    top-10
                                     margin 5    margin 12
=======================  ==========  ==========  =============
overflow (tracks)        46          2           2
sign-off setup (SS)      --          +170.5 ps   +170.5 ps
sign-off hold (FF)       --          +6.7 ps     +10.0 ps
flow setup WNS (ECO)     +119.3 ps   +153.4 ps   +153.4 ps
flow hold WNS (ECO)      +12.1 ps    +11.4 ps    +14.5 ps
router violations        0           0           0
=======================  ==========  ==========  =============

The middle column's sign-off figures come from a partial run (slack, clocks, electrical, routing and
the layout checks) in a scratch build; top-10's come from the whole run recorded in signoff-03. The
remaining two tracks lie at bank 0's pin band on the spine's west edge.
