bank-02: SRAMs clocked ahead of their registers
===============================================

In bank-01 the tree step added 3,100 cells, nearly all hold buffers. Counting the ends that missed
hold by the repair's margin, just after the tree::

  macro_wd_in 602  macro_addr_in 45  D 161  SI 169

The SRAMs' inputs ask 50 ps of hold, and the registers that write them are clocked at the same time
as the SRAM, so every write-data bit took about five buffers. The write paths had 930 ps of setup
slack, and the read paths start at the SRAM clock, so an earlier SRAM clock costs nothing that is
short. Each SRAM's own clock buffer now hangs three buffers above the leaf of its nearest register.

One level above the leaf left 485 write-data ends, two left 399, three left 40; five was later
again than three, because the buffer then drives a long wire.

=================  ==========  ==========
                   bank-01     bank-02
=================  ==========  ==========
cells after tree   20,226      17,820
setup WNS, tree    +30.6 ps    +48.9 ps
setup WNS, routed  +47.9 ps    +56.5 ps
hold WNS, routed   +13.4 ps    +10.5 ps
utilization        55.0%       53.7%
=================  ==========  ==========

The hold margin of the tree step went from 15 to 10 ps in the same run. Sign-off has not been run.
