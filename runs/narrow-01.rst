narrow-01: the narrow bank and top (bank-narrow-01, top-narrow-01 to top-narrow-03)
===================================================================================

Release 1.5's function laid out again at both levels in the outline for a 285 um slot (plan, *Narrow
outline*), at eight threads under ``build/narrow/``. The plan's section was committed before the first
layout run; its review (N1 to N10) ran beside the first bank and top. Synthesis gave the same bank
netlist as the spare build (20,723 cells) and, for the top, the same netlist as ECO 2's patched
synthesis (9,069 cells), since the inputs and settings are the same.

Bank
----

bank-narrow-01 is the only bank. The floorplan put the die at 114.48 x 162.00 um from
``BANK_OUTLINE_UM``, the four sum macros side by side along the north edge with 17.72 um gaps, and the
segment buffers and pins where release 1.5 has them. The spare grid came out as the code derives it
from the outline: 4 x 5 tiles of 28.1 x 32.0 um, four of them under a quarter free (``tile 0 3 is 21%
free, no cluster``, tiles 1 3 and 1 4 at 5%), so 16 grid clusters and 3 control clusters.

Global route against release 1.5's bank:

::

  release 1.5  M2 9.17%  M3 20.34%  M4 19.16%  M5 12.27%  M6 13.80%  total 15.15%
               Tightest area (86.6, 110.6) (88.9, 112.9) um: 102% ...; 0.0% of the die is above 100%.
  narrow       M2 9.85%  M3 21.30%  M4 19.65%  M5 12.72%  M6 13.66%  total 15.67%
               Tightest area (26.2, 114.0) (28.5, 116.3) um: 111% ...; 0.4% of the die is above 100%.

The tightest place is in the west pair's gap, as review N2 expected, and 0.4% of the die lies over
100%, inside the plan's bound of 1%. Detailed routing ended with no violations, so the fallback (narrow
hold strips in the gaps) was not needed. The bank was built three times in this record's runs, each
time after a change to the spare code that the bank does not use, and its final DEF was the same each
time (``ef7b6759``).

Top: the front end's hclk spares
--------------------------------

=============  =====================================  ==============================  =================
run            front end's hclk cluster               farthest front end register     general reach
=============  =====================================  ==============================  =================
top-narrow-01  one, at the registers' mean place      64.3 um (``ahb_hresp``)         20.7 um
top-narrow-02  one, at the middle of their extent     58.7 um (``ahb_hrdata[31]``)    25.4 um (OR2x2)
top-narrow-03  two, at the means of the two halves    46.7 um (``ahb_hresp``)         20.9 um
=============  =====================================  ==============================  =================

In top-narrow-01 everything passed except the spare check's clock reach:

::

  FAIL  a spare flop on hclk within 60.0 um of every register of u_host.u_front (64.3 um, u_host.u_front.ahb_hresp$_DFF_P_)

The front end's 77 registers run from y = 230 to 347 um at global placement and 230 to 323 um after
detailed placement, along the strip west of the decision memory, which is 10.9 um taller than in
release 1.5; the output registers ``ahb_hresp`` and ``ahb_hreadyout`` sit at the north pins, and the
read data registers further south. Release 1.5's cluster was 54.3 um from the same register.
top-narrow-02 placed the cluster at the middle of the registers' extent at global placement
(y = 288 um). That met the clock bound but took the cluster away from the southern registers, and an
OR2x2 was then 25.4 um from ``ahb_hrdata[30]``, over the plan's 25 um. top-narrow-03 splits the unit's
registers by height and puts a cluster at the mean place of each half (y = 240 and 276 um), both on
``hclk``; it adds one cluster (14 gates, 3 flops, 2 tie cells) and passes both bounds. Moving the
one cluster up the strip over the routed registers of top-narrow-02 met both bounds only between
y = 263 and 271 um, with at most 3 um to spare on the clock bound and 4 um on the general one, so the
unit gets two clusters rather than a place tuned to one layout.

Builds
------

=======================================  ================  ===============  ===============  ===============
figure                                   release 1.5 bank  bank-narrow-01   release 1.5 top  top-narrow-03
=======================================  ================  ===============  ===============  ===============
die (um)                                 123.12 x 153.36   114.48 x 162.00  302.24 x 338.14  284.96 x 349.00
spare clusters (grid, control)           18, 3             16, 3            14, 4            14, 5
spare gates, flops, tie cells            294, 27, 42       266, 25, 38      252, 26, 36      266, 29, 38
placed cells                             23,576            23,407           14,362           14,061
cell area (um2)                          3,442.4           3,433.7          1,979.8          1,966.9
utilization (cells and macros)           53.5%             54.4%            81.0%            81.8%
setup at SS (flow, after the ECO stage)  +42.8 ps          +41.3 ps         +101.9 ps        +57.5 ps
hold (flow)                              +10.8 ps          +11.0 ps         +14.8 ps         +16.6 ps
global-route overflow, DRC               2, 0              2, 0             7, 0             7, 0
hold cells                               780               762              1,961            1,761
clock tree buffers                       218               191              117              129
=======================================  ================  ===============  ===============  ===============

The release 1.5 columns are the spare bank (bank-spare-02) and the spare top before ECO 2 (top-spare-01),
whose cells ECO 2 kept. The top's worst path in the flow is now in the normalizer, ``u_norm.carry_7[1][4]``
to ``u_norm.soft_data[8]`` through fifteen full adders, all RVT, at +57.5 ps; setup repair leaves a
positive path alone, and it was +101.9 ps behind ``scan_en`` in release 1.4's layout. The ``scan_en``
path that the plan budgets is at +123.9 ps in the flow (four buffers and three hold cells). The
top's hold cells fell by 200, and its clock reaches the port registers within 441.8 to 456.7 ps
around a 448.9 ps mean at SS (release 1.5: 400.9 to 438.0 around 422.6), a later but tighter tree.

Spine
-----

``make VARIANT=narrow spine-report`` on top-narrow-03, against the plan's table:

================================  ====================  ====================  ====================
Bus                               Release 1.5 routed    Plan for 1.6          top-narrow-03
================================  ====================  ====================  ====================
LDPC, station to station          290 / 303 / 326 um    301 / 314 / 337 um    301 / 314 / 340 um
LDPC, repeaters a bit (total)     3 / 4 / 5 (1,172)     4 to 5 (about 1,220)  3 / 4 / 5 (1,167)
LDPC, clock to arrival at SS      335 / 406 / 497 ps    about 440 / 540 ps    342 / 400 / 508 ps
LDPC, worst setup slack at SS     +622 ps               about +560 ps         +626 ps
write, ``rc_*`` to port register  75 / 78 / 136 um      66 / 69 / 127 um      84 / 90 / 124 um
write, hub to east banks          168 um, 391 ps        168 um, about 390 ps  150 um, 351 ps
drain return, worst               763 ps (bank 2)       about 770 ps          743 ps (bank 0)
================================  ====================  ====================  ====================

The stations' spacing came out as planned, and the bus needed no more repeaters and no more time:
the plan's 45 ps for the longer bits was too pessimistic, because the slowest bit's delay is set by
its detour and the station flop's load, not by the spine's length. The read channel's first stage
came out longer than planned (90 against 69 um at the median, 234 against 182 ps at worst), because
placement put its port registers 84 to 121 um in from the pins, further east than in release 1.5;
it still keeps +397.5 ps at SS and +32.3 ps of hold at FF, the least hold margin of the groups, as
in release 1.5. Every crossing keeps more than 580 ps of setup slack and 64 ps of hold slack.

Not checked
-----------

* The first two tops' databases were overwritten by the next run, so their cell areas and overflow are
  not in runs.csv; the figures above come from their stage reports and spare check logs.
* The height sweep of one cluster used the routed registers of top-narrow-02 and the other clusters'
  places, not a new placement.
