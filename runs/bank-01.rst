bank-01: first bank layout from the RTL
=======================================

The bank ran from synthesis to the ECO stage at two lanes, after the flow had been brought up on a
small stand-in netlist. Four things were settled on the way.

Outline
   The outline follows the synthesized netlist: cells and macros cover 52% of the core at an aspect
   of 0.8. At two lanes that is 8,638 um2 and a die of 117.72 x 146.88 um, smaller than the plan's
   estimate of 128 x 160 um, because the cells came out smaller than estimated (0.13 um2 on average).

Macro clock pins
   On the stand-in, each SRAM clock pin joined to a shared leaf net of the register tree saw 148 ps
   of wire delay and a hold miss of 144 ps at the macro's inputs::

     147.9  263.4 ^ g_sum[0].u_sum.u_ram/clk (fakeram_256x128)
                -143.6   slack (VIOLATED)

   Each macro now gets a clock buffer of its own beside its pin (``flow/lib/clock.tcl``).

Pin layer
   With pins on M4 and M6 the top could not place the copy mirrored about the x axis
   (``MPL-0005 Couldn't align pin u_bank2/drn_addr[6] ... M6 with the track-grid``). A copy mirrored
   that way puts the pins of one layer on the top's tracks only when its top edge sits at twice that
   layer's track offset modulo the pitch; for M4 (0.048 um, 0.012 um) and M6 (0.064 um, 0.016 um)
   no edge serves both. All bank pins are on M4 now.

Equivalence
   The placed netlist against the RTL stayed inconclusive after six minutes (``no relation between
   the registers was found``). Given the synthesis stages as hints it was proved in nine seconds.

=================  ==========  ==========  ==========  ==========
stage              setup WNS   hold WNS    cells       utilization
=================  ==========  ==========  ==========  ==========
placed             +58.1 ps    -5.1 ps     17,131      53.2%
after the tree     +30.6 ps    +15.0 ps    20,226      54.8%
routed, ECO        +47.9 ps    +13.4 ps    20,639      55.0%
=================  ==========  ==========  ==========  ==========

The router left no violation. Timing is the flow's own, at SS and FF with the SDC's derates and
extracted wires; sign-off has not been run on this layout.
