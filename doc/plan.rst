Retry combiner plan
===================

The retry combiner rebuilds a failed sector from up to eight re-reads taken with the two readers of a
TDMR head. Each read is cut into segments of 512 positions. For every segment we estimate the two
readers' noise covariance from the detector's decisions, invert it into two combining weights, and add
the weighted read into a running sum. After each read a normalizer divides every sum by its segment's
accumulated weight and drains the combined sector to the detector as 8-bit soft samples.

The block runs at 800 MHz in ASAP7. It is built as four copies of one hardened partition (``rcb_bank``)
placed 2x2 around a central spine that holds the top level (``rcb_top``). Ports and registers are in
*Retry combiner interfaces*; this note defines the function, the latencies, the clocking and the
floorplan.

Sizes
-----

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
sector                      36,864 positions, ``SEGMENTS`` x 512 (``SEGMENTS`` = 4 to 72)
segment                     512 positions = 128 beats of four positions
bank of segment ``s``       ``s mod 4``; bank-local segment ``q = s div 4`` (0 to 17)
lanes                       ``LANES`` positions a cycle in a bank (``rcb_pkg``), 2 or 4
decision memory             2048 words x 39 bits (18 positions a word, bits 38:36 unused)
record memory               256 words x 64 bits, two words a segment
sum memory (per bank)       four macros of 256 words x 128 bits, ten 12-bit sums a word
segment buffer (per bank)   two macros of 128 words x 64 bits, one beat a word
==========================  ===========================================================

Data formats
------------

All values are two's complement unless marked unsigned. "Fraction bits" gives the binary point.

=====================  =====  ========  ===========  ======================================================================
Quantity               Bits   Fraction  Range        Note
=====================  =====  ========  ===========  ======================================================================
sample ``y1``, ``y2``  8      0         -128..127    one per reader and position
decision ``d``         1      --        +1 / -1      bit 1 is +1
target tap ``t0..t2``  8      0         -128..127    ``TARGET`` register
noise ``n1``, ``n2``   10     0         -511..511    clipped below at -511
covariance ``c``       26/27  8         see note     loop register: ``c11``, ``c22`` in [0, 2^26), ``c12`` in [-2^26, 2^26)
record covariance      21/22  3         see note     ``c11``, ``c22`` 21 bits unsigned, ``c12`` 22 bits
weight ``W1``, ``W2``  13     10        -2048..2048  ``abs(W1) + abs(W2) <= 2048``
combined value ``v``   10     0         -256..256
sum ``S``              12     0         -2048..2047  saturating
weight sum ``W``       16     10        0..16384     unsigned
reciprocal ``R``       16     --        0..65535     unsigned, ``min(65535, floor(2^24 / W))``
soft sample            8      0         -128..127
=====================  =====  ========  ===========  ======================================================================

Below, ``floor`` is rounding toward minus infinity, ``x >> k`` is ``floor(x / 2^k)`` (an arithmetic shift),
``trunc`` rounds toward zero and ``sat(x, lo, hi)`` clamps.

Bank-local storage addresses
   Position ``k`` (0 to 511) of segment ``s`` has bank-local index ``j = 512q + k``. Its sum lives in macro
   ``m = k mod 4``, at index ``i = 128q + (k div 4)``, in word ``i div 10``, field ``i mod 10`` (bits
   ``12f+11:12f``; bits 127:120 of a word are unused and written as zero). The largest word is 230.

Record words
   Segment ``s`` has record words ``2s`` and ``2s+1``.

   * word ``2s`` (covariance): bits 20:0 ``c11``, 41:21 ``c22``, 63:42 ``c12``, record format.
   * word ``2s+1`` (weights): bits 12:0 ``W1``, 25:13 ``W2``, 41:26 ``W``, 63:42 zero.

Sector operation
----------------

The top holds the window state (``STATUS.state``). After a core reset it is idle and refuses every beat,
load and drain request.

``START`` (start state)
   A write of ``CTRL.START`` from idle or open enters the start state. The top copies the configuration
   registers to the active configuration that drives the banks, sets the read count, the decision load
   pointer and the drain pointer to zero, and clears record word ``2s+1`` of every segment ``s`` below
   ``SEGMENTS`` (one word a cycle through the record arbiter). It then prepares the reciprocal of segment
   0 and opens the load-and-drain window. This takes at most 128 cycles.

Open (load-and-drain window)
   * ``det_dec_valid`` writes ``det_dec_data`` to decision word ``p`` (the load pointer) and increments
     ``p``. A load with ``p`` at or past ``ceil(SEGMENTS x 512 / 18)`` is refused.
   * ``det_drain_req`` returns the four soft samples of drain index ``n`` (the drain pointer, positions
     ``4n`` to ``4n+3``) exactly nine cycles later, and increments ``n``; after the last index of the
     sector (``SEGMENTS x 128 - 1``) it wraps to zero.
   * A beat with ``rc_seg_start`` opens a read window if fewer than eight reads are combined and
     ``rc_valid`` was low in each of the 256 cycles before it (the quiet rule). That beat is the first of
     segment 0.

Read window
   Beats are counted into segments. Segment ``s`` goes to bank ``s mod 4``.

   * A beat with ``rc_seg_start`` starts the next segment. If the current segment has fewer than 128
     beats, it is dropped (``wr_drop``, ``ERROR.SEGMENT``).
   * A segment whose bank already holds two segments is refused whole (``ERROR.SEGMENT``).
   * A beat without ``rc_seg_start`` after 128 beats of the current segment is refused (``ERROR.BEAT``).
   * A segment refused whole or dropped still takes its segment index, and its beats count towards the
     end of the read.
   * When segment ``SEGMENTS - 1`` has its 128th beat, or is dropped, the read's input is complete
     (close state) and later beats are refused. A read whose last segment is cut short stays in the
     read state until a beat with ``rc_seg_start`` drops it. That beat is refused and completes the
     read's input.

Close
   Once every segment sent to a bank is done and every bank is idle, the read count increments, the load
   and drain pointers return to zero, the reciprocal of segment 0 is prepared, and the window opens
   again. From release 1.1 the floor counts load in the cycle in which the read count increments.

   The close is counted from the beat that completes the read's input to the first drain request that
   is taken. Its length follows from the bank's schedule (*Segment processing in a bank*; run record
   close-01 traces the hand-overs), in cycles after a segment's last beat at the port, with ``L`` =
   ``LANES``:

   * A segment whose bank is free starts its estimate pass at cycle 4. Its snapshot is written and
     inverted, and its combine starts, by ``512 / L + 50``, and the bank's next estimate pass can start
     a cycle later. It is given back (its ``seg_done`` counted by the top) at ``1024 / L + 67``, or 25
     cycles earlier when its determinant takes the floor. The window opens 25 cycles after the last
     give-back of the read, which need not be its last segment's.
   * A bank starts an estimate pass only once the previous segment's snapshot is written and inverted,
     so a segment can wait behind the segment four before it. The wait is longest when the three
     segments between them have one beat each (they are dropped): the later segment's last beat then
     comes 131 cycles after the earlier one's, and its pass starts ``512 / L + 51 - 131 - 4`` =
     ``512 / L - 84`` cycles late. A segment that waited gives its successor in the bank no further
     wait, since that successor cannot start before the waiting segment's predecessor is given back.
     A waiting segment is given back up to ``1536 / L - 17`` cycles after its last beat, so it can end
     the close of a read whose last segment does not wait, for example one cut short after it.
   * Each bound below allows 36 cycles for waits on the record port (at most three cycles an access,
     behind the other banks) and on decision words, which the schedule leaves out.

   =========================================  ====================  =========  ==========
   Bound                                      Cycles                Two lanes  Four lanes
   =========================================  ====================  =========  ==========
   close, no segment of the read waits        ``1024 / L + 128``    640        384
   close, every legal read                    ``1536 / L + 44``     812        428
   a whole segment is given back, earliest    ``1024 / L + 42``     554        298
   a whole segment is given back, latest      ``1536 / L + 19``     787        403
   =========================================  ====================  =========  ==========

   A dropped segment is given back 5 cycles after the beat that drops it. A bank holds every segment
   sent to it until it is given back, and a segment start is refused whole when the two segments sent
   before it to the same bank are both still held. For a start that comes between a whole segment's
   earliest and latest give-back, that segment may still be held or not: the outcome is free.

Abort
   ``START`` written in the read or close state aborts the read: further beats are refused, the banks get
   ``abort`` and drop their work without writing sums or records, and the start state follows once every
   bank is idle. The abort state lasts 7 to 35 cycles: the abort reaches the banks two cycles after the
   ``START`` meets the read or close state, a bank raises ``idle`` within 32 cycles of it, and the top
   registers ``idle`` once before it moves on. It lasts at least 7 because the top ignores ``idle`` for the
   first six cycles. The abort with its start takes at most 163 cycles.

Refusals
   Every refused beat sets ``ERROR.BEAT`` (the beats of a segment refused whole set it too, beside
   ``ERROR.SEGMENT``), except a beat with ``rc_seg_start`` that meets the quiet rule in the open window
   with eight reads combined, which sets ``ERROR.NINTH``. A refused beat or load is dropped. A refused drain request is answered, nine cycles later, with zero
   samples and does not move the drain pointer. Each refusal sets its ``ERROR`` bit.

The quiet count starts from zero at the second ``clk`` edge after ``rst_n`` rises, so a segment start
sampled 256 edges later can open a read and one sampled 255 edges later cannot. A drain in the open window before the first read of a sector is taken, moves
the pointer and returns zeros, since every ``W`` is zero.

The quiet rule is there because the read channel has no back-pressure: after an abort or a core reset
the rest of the old read keeps arriving, and without the rule its next segment start would open a read
window as segment 0 of the new sector. Inside a read ``rc_valid`` is low for at most 255 cycles in a
row, while the gap between two revolutions is far longer, so the rule never delays a real read.

Segment processing in a bank
----------------------------

A bank receives one segment every 512 cycles at line rate. With cycle 0 at the first beat of a
segment, the planned schedule at two lanes is:

==========  ===================  =========================================================
Cycles      Unit                 Work
==========  ===================  =========================================================
0-127       segment buffer       fill one buffer (ping-pong), prefetch seed and decisions
128-383     estimate             noise former and covariance loop, ``LANES`` positions a cycle
384-420     inversion            determinant, weights with the sequential divider
420-680     combine              weighted sums, read-modify-write of the sum words
512-639     segment buffer       the bank's next segment fills the other buffer
==========  ===================  =========================================================

Each unit is busy for less than 300 of every 512 cycles, so line rate needs no back-pressure. A unit
that is still busy holds the next segment until it is free; the result does not depend on such waits.

Seed
   Before the estimate pass the bank reads the segment's record words. If ``W`` (word ``2s+1``) is zero the
   covariance starts from the active ``COV_INIT`` values, otherwise from word ``2s``. In both cases the loop
   register is the record value shifted left by 5 (``c12`` sign-extended). ``W`` = 0 marks a segment that
   no read has combined yet in this sector, including one refused on an earlier read.

Noise
   For position ``k`` of the sector and reader ``r``: ``n_r = max(-511, y_r[k] - (t0 d[k] + t1 d[k-1] + t2 d[k-2]))``.

Valid positions
   Position ``k`` updates the covariance only if positions ``k``, ``k-1`` and ``k-2`` are all not erased.
   Positions before sector position 0 count as erased, so positions 0 and 1 of a sector never update
   it. An erased position's decision is also the history of the next two positions, which is why all
   three are checked.

Covariance loop
   The positions of a segment are taken in groups of ``LANES``, from the segment's position 0. For each
   of ``c11``, ``c22`` and ``c12`` with its product ``P`` (``n1 n1``, ``n2 n2``, ``n1 n2``) and the leak ``L``,
   one group updates the loop register ``C`` as

   ``C <- C - m (C >> L) + binom(m, 2) (C >> 2L) + Q``

   ``Q = sum over valid k of ( ((256 P_k) >> L) - r_k ((256 P_k) >> 2L) )``

   where ``m`` is the number of valid positions in the group and ``r_k`` the number of valid positions
   after ``k`` in the group. This is the product of the per-position leak ``C <- C + (256 P - C) 2^-L``
   over the group, with terms below ``2^-2L`` dropped. ``Q`` does not depend on ``C`` and is computed a
   stage ahead, so the loop is one 27-bit carry-save sum and one carry-propagate adder each cycle. The
   result depends on ``LANES``; the reference model takes it as a parameter.

Snapshot
   After the last group the loop register is copied to a snapshot and converted to the record format
   (``c11 >> 5``, ``c22 >> 5``, ``c12 >> 5``), which is written to record word ``2s`` and used by the
   inversion.

Inversion
   With ``a``, ``c``, ``b`` the record-format ``c11``, ``c22``, ``c12`` of the snapshot:

   * ``det = a c - b^2``. If ``det <= 64 DET_FLOOR``: ``W1 = W2 = 1024`` and ``floor_event``.
   * otherwise ``u1 = c - b``, ``u2 = a - b``, ``s = abs(u1) + abs(u2)``, and

     - if ``4 VREF s > det``: ``Wi = sign(ui) floor(2048 abs(ui) / s)``;
     - else ``Wi = sign(ui) floor(8192 VREF abs(ui) / det)``.

   The second line is ``w = VREF C^-1 1`` in 10 fraction bits. The first applies when
   ``abs(w1) + abs(w2)`` would exceed 2: both weights are scaled by ``2 / (abs(w1) + abs(w2))`` with the
   same sequential divider, which keeps their ratio and bounds a segment's contribution to 256, so that
   eight reads fit the 12-bit sum. Both branches give ``W1 + W2 >= 0``.

Combine
   For every position of the segment, erased or not:
   ``v = (W1 y1 + W2 y2 + 512) >> 10``. If the segment's ``W`` was zero at the seed, the sum is written as
   ``S = v``; otherwise ``S = sat(S + v, -2048, 2047)``, and a clipped sum gives ``sat_event``. A sum word is
   always read before it is written, because a segment starts inside a word and the macro has no
   write mask. With the weight bound, ``v`` lies in -256 to 255, so eight reads stay within -2048 to
   2040 and the saturation cannot be reached by legal traffic. We keep it, and its sticky bit, as the
   guard that the review asked for; coverage excludes it with that reason. At the end the bank writes record word ``2s+1`` with ``W1``, ``W2`` and ``W + W1 + W2``.

A dropped or refused segment writes no sum and no record. An aborted bank writes nothing after the
abort, except a record write that it had already requested.

Normalizer and drain
--------------------

Drain index ``n`` covers positions ``4n`` to ``4n+3`` of segment ``s = n div 128``, in bank ``s mod 4``, word
``i div 10`` and field ``i mod 10`` with ``i = 128 (s div 4) + (n mod 128)``. Sample ``i`` of the request
comes from sum macro ``i``. With ``W`` from record word ``2s+1``:

* ``W = 0``: all four samples are 0.
* otherwise ``R = min(65535, floor(2^24 / W))`` and each sample is
  ``sat((S R + 8192) >> 14, -128, 127)``.

Accuracy. If every read combined into a segment has ``W1, W2 >= 0`` and ``W1 + W2 >= 1024``, and each of its
samples lies within ``B`` of the noiseless value, every drained sample lies within ``B + 1`` of it. The
testbench holds the quiet-segment runs to this bound.

The reciprocal is computed by a sequential divider, one segment ahead of the drain pointer, so that a
drain request every cycle never waits.

Latencies
---------

Drain, one register a stage, the same for every bank by construction:

=====  ===============  ===================================================
Stage  Where            Does
=====  ===============  ===================================================
1      top, east        port register of ``det_drain_req``
2      top, hub         sequencer: bank, word, field; reciprocal select
3      bank, pin edge   drain address input register
4      bank             sum macros read
5      bank, pin edge   field select, output register
6      top, hub         bank return multiplexer register
7      top              multiply
8      top              round and saturate
9      top, east        ``det_soft_*`` port register
=====  ===============  ===================================================

A request in cycle ``t`` is answered in cycle ``t + 9``, within the requirement of ten. The write bus has
four: west port register, hub register, bank input register, macro write. Neither may gain a stage, so
a long wire is fixed by placement and buffering.

The LDPC pass-through has a register at the north end of the spine and one at the south end. The
south outputs equal the north inputs of exactly two cycles earlier whenever ``ldpc_s_ctrl[0]`` is high;
while it is low the other bits are not specified, because the data registers are clock-gated by the
valid bit.

Resets
------

Both resets are asserted asynchronously and released through two-stage synchronizers. Only the first
stage of each reset synchronizer has an asynchronous clear; every other register resets synchronously
from the synchronized reset or has no reset. In ``scan_mode`` each synchronized reset is replaced by its
port.

Minimum lengths
   ``rst_n`` must stay low for 16 ``clk`` cycles (20 ns). The synchronized core reset then stays low for
   about 18 cycles. In that time the fabric side must see the core reset through its own two-stage
   synchronizer (up to three ``hclk`` edges, 7.5 ns), end any transfer with ERROR and drop its request
   (one more edge, 10 ns in all), and the core's request synchronizer must then read the dropped
   request before it leaves reset. The clock gates pass the clock while reset is asserted, so every
   gated register sees at least two reset edges. ``hresetn`` must stay low for 4 ``hclk`` cycles (10 ns):
   two to clear the fabric side's synchronizer and state, and two more in which the core side sees the
   request fall.

Each reset alone
   A core reset returns the top to idle, clears the read count, the window state, the banks' work, the
   error register, the configuration and (from release 1.1) the floor counts, and leaves the SRAM contents as they were. Records written
   before it still hold ``W``, so the next sector must start with ``START``. A fabric reset ends the
   front end's transfer and leaves the core side untouched.

Clocks, clock gates and scan
----------------------------

``clk`` has one tree at each level. At the top the trunk runs from the north clock pin down the spine to
the hub, and the tree balances the four bank clock pins (with each bank's own insertion as its timing
view gives it), the hub registers and both LDPC stations. Port budgets count from the mean clock
arrival at the port registers, so every port register must lie within sign-off's port-skew bound of
that mean. In a bank the tree reaches the pin-edge registers early and the far sum macros late. SRAM
clock pins hang on the register tree. ``hclk`` clocks only the AHB front end.

Clock gates (wrapper ``rcb_clock_gate`` around an ICG cell) stop the estimate, inversion and combine units
of an idle bank and the LDPC data registers while their valid bit is low. The enable is forced on while
the synchronized reset is asserted, so gated registers see their reset, and ``scan_en`` drives the test
enable.

Scan is full. Each bank has four chains; the top has four more (one for ``hclk``), 20 top-level chains in
all. Flops are swapped for scan flops after the floorplan and stitched by location after global
placement. The reset synchronizers' first stages stay off the chains, and no chain ends on a
synchronizer's first stage or mixes clocks.

Floorplan
---------

Bank
   The first synthesis at four lanes gives 9,396 um2 of cells and macros (the six macros are 6,340
   um2 of it). At 52% utilization the core needs 18,070 um2. We take a width-to-height ratio of
   0.8, because the four sum macros (16.72 x 84 um each) must stand side by side along the die-boundary
   edge with room for the sum logic between the two facing pairs, and the rest of the height holds the
   segment buffers and the datapaths. Rounded to the 1.08 um grid with a 1.08 um core margin, the bank
   is 123.12 x 153.36 um.

   * Sum macros along the north edge (in the R0 copy), in two pairs: the left macro of each pair is
     mirrored (MY) so that the pin edges of a pair face each other, and the combine logic of the pair
     sits in the gap between them. A 10 um strip is left free on the east side for the pin band's
     wires.
   * The two segment buffers sit at the south edge next to the pin band, 14 um apart, so that the
     write bus's last stage is short.
   * Covariance, inversion and combine logic fill the middle, between the sum macros and the pins.
   * Every pin is on the east edge in its southern half, which lies next to the die's horizontal centre
     line in all four copies, in the order given below under *Pin order*. Macros are R0 or MY only,
     with a 1.08 um halo and a 4 um strip in front of the pin edge for hold buffers.

Top
   * Two banks side by side with a 52 um spine between them: the decision memory is 20.33 um wide,
     which leaves about 15.8 um on each side for the north LDPC station and the logic at the north
     banks' pins. Die width is 2 x 123.12 + 52 + 2 x 2.0 um of side margin = 302.24 um.
   * Two banks high with a 12 um channel between them, the most the requirements allow. The banks are
     inset from the north and south edges so that the spine's north half (inset + bank height + half
     the channel) holds the decision memory (166.6 um) with its halo and the core margin: 9.71 um.
     Die height is 2 x 9.71 + 2 x 153.36 + 12 = 338.14 um, an aspect of 1.12.
   * Copies: ``u_bank0`` NW R0, ``u_bank1`` NE MY, ``u_bank2`` SW MX, ``u_bank3`` SE R180, so that every pin band
     faces the spine next to the centre line, where the hub sits. Mirrored copies are placed on the
     M4 track grid so that their pins stay on tracks. The bank's height is a whole number of M4
     tracks (3,195), so a copy mirrored about the x axis lands on tracks only when the north and
     south copies stand an odd number of half tracks apart: the south copies are moved down by
     half a track, and the channel is 11.976 um (249.5 tracks).
   * The decision memory sits in the middle of the spine's north half, flush with the north edge; the
     record memory in the south half just below the channel, next to the hub.
   * Pins: ``rc_*`` west and ``det_*`` east, inside the channel; ``ahb_*``, ``ldpc_n_*``, scan, clocks and
     resets on the north edge within the spine; ``ldpc_s_*`` on the south edge within the spine. The
     order is under *Pin order*.
   * The LDPC stations are held to the two ends of the spine, so that the whole spine lies between them
     in the one cycle the pass-through gives it.

Pin order
   Neighbours wire to the top's pins and four copies share the bank's, so both levels place their
   pins by rule, not by the tool's free assignment. Each interface is one row on one edge and layer,
   every bus in ascending bit order with its valid, start or request pins ahead of it, and every pin
   on a track and fixed from the floorplan on. The rows themselves, with their offsets, are stated
   in `Retry combiner integration notes` (top) and `Retry combiner interfaces` (bank). They are
   derived as follows.

   * Bank. The 480 signal pins must stay on M4 (see above) and inside the east edge's southern half,
     76.7 um. At two tracks (0.096 um) they would fill 46 um and leave every other M4 track at the
     bank's edge to the top's wires from four copies; at three tracks (0.144 um), with 12 more tracks
     between groups, they fill 72.4 um. The row starts 4 um from the centre-line corner, because the
     channel's buses turn into the spine round that corner. Starting at 4 um needs the smaller
     gaps, since 16-track gaps would end the row at 77.6 um; the two changes together took the
     corner from nine of the top's 14 congested global-route edges to three of six (top-13 against
     top-15), and were not tried apart. Groups run outward in the order of the hub's units: the write bus first, since the hub register drives all four copies from the
     channel's corner and the bus has no spare stage; then the decision port and the record port,
     whose memories sit in the spine's north and south halves; the drain port; control and status,
     whose configuration is static while a bank works but whose ``abort``, ``seg_done``, ``idle`` and
     event pins are single-cycle signals with the full one-cycle budget, 80 um from the hub at most;
     scan; and the clock and reset last. The clock pin
     then lies halfway up the bank's east edge, which suits the bank's own tree.
   * Read channel and detector. Each row is on M4, three tracks apart, centred in the 11.976 um channel:
     66 pins take 9.4 um and 71 pins 10.5 um. The detector's soft-sample outputs take the south half,
     towards the normalizer by the record memory, and its decision load and drain request the north
     half, towards the decision memory.
   * North edge. 440 pins share the 46 um of the spine between 3 um keep-outs at the banks' corners. M5
     is the vertical layer next above the memories' blockage (M1 to M4), so a wire from a pin above the
     decision memory can run over it; at two tracks (0.096 um) and 10-track gaps the row takes 43.6 um.
     From the west: the scan ports in chain pairs; ``hclk``, ``hresetn``, ``rst_n`` and ``clk`` above
     the west strip, where the clock trunk starts down to the hub; the register bus above the AHB front
     end, its last 39 pins over the memory's halo, which their 1,375 ps budget covers; and last the LDPC
     group (``ldpc_n_ctrl`` then ``ldpc_n_data``, 27.6 um), which lies over the memory and the east
     strip. No cell can stand under the 190 LDPC pins over the memory and its halo, so the north station
     is split between the two strips beside the memory, and those bits turn on M6 into the strips within
     the station's 24 um (up to 18 um east or 5 um west). The station's port buffers belong to its
     region, so that no bit runs past the station and back (top-12). Two other orders were measured:
     with the scan group at the east end, above the station's east strip, the top needed 1,371 hold
     buffers against 1,061 (top-12, top-13); with the clocks after the register bus, ``clk`` stood 2.6
     um inside the memory's west edge and the top needed 1,060 against 959 (top-15, top-17).
   * South edge. ``ldpc_s_*`` repeats the LDPC group's places, layer and order, so every bit runs
     straight down the spine from station to station.

Spine wires
   Before routing we estimated the long buses as buffered wires in the manner of *Through-Silicon-Via-Aware
   Delay and Power Prediction Model for Buffered Interconnects in 3D ICs* (Kim and Lim): the wire's
   resistance and capacitance per length as in its section *Wire vs. TSV*, and repeaters at a fixed
   length as in its section *Buffer Insertion Schemes*, with the kit's values. M6 has about 11.9 ohm and
   0.176 fF per um. A BUFx4 at the slow corner takes about 55 ps into 11.5 fF and adds about 1.7 ps per
   further fF. A 100 um segment (17.6 fF of wire, 0.5 fF of input) then costs about 66 ps in the buffer
   and 11 ps in the wire, 77 ps in all; a 160 um segment about 111 ps. The 320 um from the north to the
   south LDPC station thus needs two or three repeaters a bit and about 220 to 250 ps, so 576 to 864
   repeaters for the 288 bits and a cycle with about 800 ps to spare after clock-to-output, setup,
   uncertainty and derates. The write bus from the west pins to the hub runs about 150 um on M4 (20.3
   ohm and 0.189 fF per um), one repeater a bit and about 145 ps. Neither bus needs a pipeline stage,
   which the latency plan could not give it. A north-to-south bus cannot run on M6, which is
   horizontal: on the vertical layers the wire has about twice M6's resistance, and no repeater
   can stand over the 169 um of the decision memory. Run record spine-01 compares this estimate
   with the routed top (about four repeaters a bit, 340 to 480 ps from clock to arrival).

Power grid and IR drop
   The static drop budget of 3% is split into 1.0% inside a bank and 2.0% at the top, since the drops
   add. A bank has M1 rails, M5 and M6 straps and its supply pins on M6. The top joins them with M7
   straps and carries an M8 and M9 mesh; the feed points are on M9 at about 50 um pitch. At a pitch
   much over 100 um the M9 spreading resistance alone would spend the top's share, so 50 um leaves
   room for the vias and straps below. SRAM power for IR is as the requirements give it (3.0, 1.5, 2.0
   and 4.0 mW for the 256x128, 128x64, 256x64 and 2048x39).

ECO 1: floor count (release 1.1)
--------------------------------

Release 1.1 adds ``FLOOR_COUNT`` at 0x03C (interface note, *Registers*), so that the retry firmware can
see after each revolution how many segments of the last read took the determinant floor, and the sum
of that count over the sector's reads. The banks already report each floor with ``floor_event``, so the change lies in the
top alone and is made as an ECO on the routed top of release 1.0, which stays as it was.

Logic
   ``rcb_floor_count`` sits in the hub. A bank's ``floor_event`` comes from its output register through
   the bank's own clock tree and reaches the hub about 560 ps after the edge at SS, so the four pulses are
   added and registered first (``hits``, 3 bits). Two running counts take ``hits``, one for the read (7
   bits) and one for the sector (10 bits), each through an adder of its own, so that no path chains two
   adders. When the window logic counts the read (``read_done``) the read's count goes to ``LAST`` and
   the sector's to ``TOTAL``, and the read's count starts again from zero. A sector start clears
   everything, so the events of an aborted read never reach ``TOTAL``. The unit has 37 flops. The AHB
   front end accepts offsets up to 0x03C and the read multiplexer returns the register at index 15.
   Nothing on the drain, write or LDPC paths changes, so every latency stays as in release 1.0.

ECO stage
   The RTL change is a patch (``eco/floor-count-rtl.patch``) that make applies to a copy. Synthesis of the
   patched top with the released script gives 9,659 cells against 9,528, so the patch synthesizes to
   131 cells. The stage (``flow/rcb_top/eco_floor.tcl``) then works on the routed database of release
   1.0:

   * The layout tool's netlist update brings in the patched netlist. Registers, blocks and ports pair
     by name. Every register, block or port input whose function changed gets its new cone, which
     reuses any released net that already carries one of its signals; the released gates left without a
     load are removed. In ECO 1 these are the read multiplexer's bits for index 15, the offset check of
     the ``hclk`` front end, and the new unit. Beforehand the released scan flops are given their masters
     and chain neighbours in the target netlist, so that only the patch's own cones differ.
   * New gates are named ``eco1_*``; new registers keep their RTL names and are swapped to scan flops.
   * The netlist update gives each new cell a place near its pins, not a legal one. Fill within 3 um
     of those places is taken out, the new cells are legalized with every released cell locked, and the
     rows are filled again at the end. Fill and decap cells are not counted as added or removed.
   * Each new flop joins the leaf net of the nearest released flop that the core clock reaches through
     buffers only, so no tree is built and no gate sees the new flops. A leaf takes at most six of them,
     a fifth of a hub leaf's 30 to 40 sinks. The released sinks of the ten leaves that took them arrive
     at most 3.8 ps later at SS and 2.4 ps at FF (``make eco-leaf-report``), and sign-off times every
     released path again at both corners.
   * The new flops join the ``clk`` chain of the nearest released ``clk`` flop whose output goes straight
     to the next scan input, in nearest-neighbour order, with that flop's scan enable net. No ``clk``
     flop is on the ``hclk`` chain, so the chain keeps one clock.
   * Slew, capacitance and hold are repaired with every released cell held as it is, so repair only adds
     buffers on the ECO's nets and sizes its own cells, with the release's hold margin. Where a new cone
     reuses a released net, its new loads are buffered off the released driver. Only the changed nets
     are routed again.

   Its sign-off configuration (``signoff/rcb_top_floor.toml``) includes the top's locked limits and
   freezes ports, pins, pin order, outline, placement and clock tree against release 1.0's routed top,
   with the new clock sinks and the removed gates listed. Its own goals are no moved cell and at most
   262 added cells, twice the patch's synthesized count.

Speed grade 900 MHz (release 1.2)
---------------------------------

Release 1.2 closes the same function as release 1.1, in the same outline and with the same pins, pin
orders and bank placements, at a core period of 1.111 ns. It drops into the chip in place of the 800 MHz
views. Both levels are laid out again from the released RTL (the top from the ECO 1 copy), under
``build/grade900/``, while the 800 MHz releases keep their own build folders and sign-off runs.
``make GRADE=900`` selects the grade. The functional constraints read the core period from
``CORE_PERIOD_PS`` and are otherwise the same files. ``hclk``, scan shift, uncertainty, corners, derates
and the neighbours' budgets in ps do not change. The static IR budget is split as 0.75% for the bank and
2.25% for the top.

Budget at 1.111 ns
   We timed the signed-off 800 MHz layouts (release 1.0's bank, release 1.1's top, with their sign-off
   parasitics at SS) again at 1.111 ns, with ``runs/grade_paths.tcl``. The table gives the worst setup
   slack of each path class. A path within one clock loses exactly the 139 ps of the shorter period,
   so the 1.25 ns column is the measured figure plus 139 ps (the 800 MHz sign-off read the same +50.3 ps
   for the loop and +59.0 ps for the multiplier).

   .. list-table::
      :header-rows: 1
      :widths: 52 16 16 16

      * - Path class
        - Slack at 1.25 ns (ps)
        - Slack at 1.111 ns (ps)
        - Failing endpoints at 1.111 ns
      * - bank: covariance loop, ``leak_select`` (45 loads) to ``u_loop12.value``
        - +50.3
        - -88.7
        - 37 (TNS -1.6 ns)
      * - bank: loop register to itself (``u_loop11``)
        - +57.5
        - -81.5
        - counted above
      * - bank: inversion multiplier
        - +59.0
        - -80.0
        - 24
      * - bank: estimate drive, ``leak_select`` to the pair registers
        - +62.9
        - -76.1
        - 29
      * - bank: segment buffer read to noise
        - +66.6
        - -72.4
        - 7
      * - bank: weight sum in the combine unit
        - +125.8
        - -13.2
        - 1
      * - bank: data inputs, at a 750 ps outside budget
        - +185.4
        - +46.4
        - none
      * - bank: ``scan_en`` to the clock gates' test enables, at 750 ps
        - +61.3
        - -77.7
        - 149
      * - top: normalizer multiplies
        - +171.8
        - +32.8
        - none
      * - top: floor counter
        - +193.1
        - +54.1
        - none
      * - top: ``rc_*`` inputs to the port registers
        - +447.1
        - +308.1
        - none
      * - top: ``det_*`` inputs, ``det_soft_*`` outputs
        - +406.3, +335.1
        - +267.3, +196.1
        - none
      * - top: LDPC port to north station, south station to port, station to station
        - +313.4, +343.5, +633.2
        - +174.4, +204.5, +494.2
        - none
      * - top: write bus to the west and east banks
        - +681.7, +579.1
        - +542.7, +440.1
        - none
      * - top: drain address to the banks, drain data back to the return multiplexer
        - +669.5, +655.5
        - +530.5, +516.5
        - none
      * - top: synchronized reset to the banks
        - +298.0
        - +159.0
        - none
      * - top: static scan ports in the functional mode
        - +153.1
        - +14.1
        - none

   * The covariance loop is the grade's main problem, as at 800 MHz. Its worst path runs from the
     decoded leak select through a 45-load net, the shift selection, a carry-save stage and a ripple
     carry into ``u_loop12.value``: about 1,075 ps of logic in some 25 stages, mostly LVT, with 3.8% SLVT
     in the bank. An SLVT cell is about 20% faster than its LVT twin at SS, so the loop, the inversion
     multiplier and the estimate drive, each 70 to 90 ps short, can close with SLVT on their cones and a
     netlist built for the shorter clock. No RTL change is needed for that, and none is planned.
   * The write bus reaches the east banks about 100 ps after the west ones (+440 against +541 at
     1.111 ns), because the hub register drives all four copies from the channel's west corner. Both
     still have over 400 ps to spare, so neither bus needs a stage, and none may be added.
   * Each LDPC edge keeps its 625 ps budget, which leaves 1,111 - 625 = 486 ps inside, less the 40 ps
     uncertainty. The port-to-station paths took 272 ps and the station-to-port paths 242 ps, and the
     320 um from station to station took 577 ps of the whole cycle. The stations stay where they are.
   * The ``rc_`` and ``det_`` paths, the drain address and the drain return lose 139 ps each and keep
     over 190 ps.
   * The static scan ports have their 625 ps functional budget only so that the shift paths get hold
     repair in the functional flow. ``scan_in`` into the banks' scan inputs is then the tightest
     crossing of the bank boundary (+14.1 ps), ahead of the synchronized reset (+159 ps). It stays
     positive, and the top's repair works on it as at 800 MHz. ``scan_en`` has an outside budget of
     its own at the top (300 ps), so its path into the banks kept +52.5 ps.
   * The clock-domain crossings are bounded by the core period, so their bounds shrink from 1,250 to
     1,111 ps. The AHB request, acknowledge and data paths kept +303 ps at 1.111 ns. The core reset's
     minimum length is 16 ``clk`` cycles, 17.8 ns at 1.111 ns, which still covers the fabric side's
     two-stage synchronizer and a transfer in flight (three ``hclk`` cycles, 7.5 ns), and the benches
     run every reset case at the grade's period.

Bank port budgets
   The bank is one view for four placements, so its budgets are one set, and the top is signed off
   against the bank's real timing view, which is checked flat as well. The budget therefore binds the
   bank. At 800 MHz the outside took 750 ps (60% of the period), and the bank used at most 275 ps
   inside for a data input and 399 ps for ``scan_en``, whose tree reaches every flop and clock gate.
   We keep the rule that the outside takes 60% of the period, rounded to the ps: 667 ps at 1.111 ns,
   which leaves 1,111 - 667 - 40 = 404 ps inside. The data inputs and outputs then keep about 130 ps,
   and ``scan_en`` about 5 ps on the 800 MHz layout, which the grade's repair of its buffer tree
   must widen. The top's side of every crossing is checked by the top's sign-off against the bank's
   real arcs (+14.1 ps worst at 1.111 ns on release 1.1's layout, ``scan_in`` into a bank's scan input,
   and +159 ps for the worst functional signal, the synchronized reset to ``u_bank3``) and by flat
   timing.

Flat timing
   At 800 MHz the worst flat path (+40.9 ps) was the bank's covariance loop, 9 ps worse than the bank
   alone read it, since the flat run sees each copy's own wires and clock arrival. Paths across the bank
   boundary had more room. So the bank is repaired with a setup margin of 10 ps at every stage, where
   release 1.0 used none. The repair margin is only an aim, so the grade's bank is released only with at
   least +10 ps of setup slack at SS in its own sign-off, and flat timing is run on the grade's top as on
   the releases, which measures the offset again on the new clock tree.

Means
   * Synthesis maps to the grade's clock from the same constraints, so the delay target is 1.111 ns,
     at high effort for both levels (``SYNTH_EFFORT = high``). The synthesizer plans its adders from
     that target. At high effort its estimate meets 1.111 ns in the bank with 21,425 cells against
     22,230 at medium effort and 21,820 at 800 MHz. Synthesis still maps to RVT and LVT only.
   * Threshold voltage. Timing repair takes SLVT where a path needs it, which puts it on the loop, the
     inversion multiplier and the estimate drive. We expect well under 15% of the bank's cells and a
     few percent at the top, against the limit of 32% at each level. Every stage's report gives the
     share, since repair also runs after the tree, at global route and in the final ECO stage. A share
     above 20% at any stage would show that repair is spending SLVT on paths that a netlist change
     should fix, and stops the run for a look at the paths.
   * The segment buffer class starts at the SRAM's clock pin, whose access time SLVT cannot shorten
     (its view is typical only, with a 10% derate). What follows the macro is the noise arithmetic,
     which the netlist built for 1.111 ns and repair shorten like the other classes.
   * Placement and repair. The floorplans, densities (0.62 in the bank) and repair sequence are those
     of release 1.0, with the bank's 10 ps setup margin above. Hold repair keeps its margins, so the
     hold cost of the faster cells shows in the hold buffers' count, which we record.
   * Clock tree. The same structure and skew bounds as release 1.0: port registers within sign-off's
     port-skew bound of the mean, the bank's pin-edge registers early in its tree, the SRAM clock pins on
     the register tree. No useful skew is used. An earlier clock for ``leak_select`` alone would help
     only the paths that start there (the loop register to itself is 7 ps behind them), and its flops
     sit behind the estimate unit's clock gate, so the gate's own enable and test-enable checks would
     pay for it.
   * What stays as in release 1.0 and 1.1: outline, pins and pin order (held by ``[frozen]`` against
     release 1.0's routed DEFs), macro places, bank placements, power grid, scan chains and their
     order rule, latencies (drain 9 cycles, LDPC 2 cycles) and the RTL.

Expected results
   Power scales with the clock: about 164 mW for the top on the workload against 145.4 mW, plus the
   leakage of the added SLVT. The static drop scales the same way, to about 0.47% in the bank
   (0.75% allowed) and 1.91% at the top (2.25% allowed). Both benches run at 1.111 ns
   (``+period_ns=1.111``), with ``hclk`` at 2.5 ns, so the register crossing runs at the grade's ratio,
   and the drain latency and throughput are the grade's own figures.

Result
   Both levels closed on the first layout (run record grade900-01): the bank at +54.9 ps and the top at
   +53.0 ps setup at SS, flat timing at +46.9 ps, SLVT at 4.9% and 2.4%, static drop 0.48% and 1.90%,
   and 163.3 mW. The fallbacks above were not needed.

Power recovery at 800 MHz (release 1.3)
---------------------------------------

Release 1.3 implements release 1.1's function at 800 MHz again, for less logic power, in the same
outline, pins, pin orders, bank placements and power grid, so that its views replace the 800 MHz ones
in the chip. Both levels are rebuilt from the released RTL (the top from the ECO 1 copy) under
``build/lp/`` with ``make VARIANT=lp``. The released builds keep their own folders and sign-off runs,
and every new setting defaults to the released value, so they do not change.

The target is logic power, ``power_mw - macro_power_mw`` from sign-off on the workload at the typical
corner, at least 10% below the released figure at each level. The configurations
``rcb_bank_lp`` and ``rcb_top_lp`` state it as a goal on that difference.

Where the power goes
   Figures from this session's sign-off runs of release 1.0's ``rcb_bank`` and release 1.1's
   ``rcb_top_floor`` (layouts byte-identical to the releases), summed from sign-off's instance table by
   ``runs/power_breakdown.py``. Gates are put into units by the registers that they feed.

   .. list-table::
      :header-rows: 1
      :widths: 40 20 20

      * - mW
        - bank
        - top
      * - total (``power_mw``)
        - 32.443
        - 145.407
      * - macros (``macro_power_mw``)
        - 28.731
        - 140.337
      * - logic, and its bound at 90%
        - 3.712, 3.341
        - 5.070, 4.563
      * - logic by group: clock, sequential, combinational
        - 0.812, 1.954, 0.946
        - 1.024, 2.432, 1.613
      * - flops: free-running
        - 989 flops, 1.116
        - 1,954 flops, 1.929
      * - flops: behind the RTL's clock gates
        - 2,491 flops, 0.838
        - 574 flops, 0.503
      * - clock tree buffers, clock gates
        - 142, 0.808; 3, 0.003
        - 110, 1.017; 2, 0.008
      * - datapath gates
        - 18,314, 0.704
        - 7,234, 0.402
      * - repair buffers
        - 1,134, 0.114
        - 1,953, 0.762
      * - port buffers
        - 478, 0.082
        - 787, 0.353
      * - hold buffers
        - 1,066, 0.047
        - 959, 0.096
      * - logic leakage (SLVT, LVT, RVT)
        - 0.013, 0.006, 0.002
        - 0.003, 0.000, 0.002

   * The bank's six SRAMs count 13.7 mW from their Liberty internal power on top of their 15 mW of
     fixed figures, so the bank's logic is 3.71 mW, 11% of its total, and the bound is 3.341 mW.
     At the top the four banks count at their own run's figure, so the top's bound concerns its own
     logic alone.
   * Flops are the largest share at both levels (53% and 48% of logic). A scan flop on a free clock
     draws 0.9 to 1.0 uW at 800 MHz even when its data never moves (``u_ctrl``'s flops, 0.93 uW, with no
     switching), and up to 1.5 uW when it does. Behind the RTL's gates a flop draws 0.4 uW in the
     estimate and combine units, which run about half the time, and 0.06 uW in the inversion unit.
   * The free flops that hold most of the time are the targets: at the top ``u_rec_mem`` (469 flops,
     0.43 mW), ``u_host`` (341, 0.29 mW), ``u_window`` (221, 0.21 mW) and ``u_dec_mem`` (220, 0.22 mW)
     switch almost nothing. The LDPC stations' gated flops (0.8 to 0.9 uW each) are busy, since the
     workload keeps the pass-through loaded.
   * The clock tree is the next share: at the top 97 of its 110 buffers sit above every gate and draw
     0.91 mW. Leakage is negligible at the typical corner (0.02 mW in the bank), so threshold-voltage
     swaps for leakage are worth under 1%.
   * The top's repair buffers (0.76 mW) drive the LDPC pass-through and the write bus over the spine.
     Their paths keep 300 to 600 ps of setup slack.

Levers
   .. list-table::
      :header-rows: 1
      :widths: 22 14 30 34

      * - Lever
        - Stage
        - Estimated saving
        - Cost and decision
      * - Clock gates from synthesis: an enable shared by at least 16 register bits becomes a gate of
          the kit's ICG in place of the hold multiplexers
        - synthesis
        - bank: -0.5 mW (-13.6%) on a trial layout; top: about 540 bits gated, -0.4 to -0.5 mW
        - Enables must meet setup at the gate's earlier clock, and the gates add to the tree. Each new
          gate's test enable joins ``scan_en`` at the scan swap. Taken at both levels.
      * - Downsizing where slack allows, after the last repair on the routed database
        - ECO stage
        - 5 to 10% of datapath gates, 0.04 to 0.07 mW in the bank and 0.02 to 0.04 mW at the top. The
          top's repair buffers are there for slew and load, not timing, so they stay.
        - Spends slack down to the repair margins only, then hold is repaired again. Tried on the first
          build: 0.005 mW in the bank for 45 ps of slack, nothing at the top. Taken out again.
      * - Clock tree: RVT buffers, sink clusters, gates at their sinks
        - clock tree
        - RVT buffers draw 5 to 10% less internal power: about 0.02 mW in the bank
        - RVT adds about 15% to insertion, which moves every port arrival and the SRAMs' hold. Not
          taken. Clustering stays as released; the new gates are placed among their flops by the placer.
      * - Hold repair
        - every repair
        - bank 0.047 mW, top 0.096 mW in all
        - See below. Left as released.
      * - RVT where slack allows
        - repair
        - leakage under 0.5%
        - Left to repair's choice, as released.
      * - Synthesis for area at 1.25 ns
        - synthesis
        - datapath 0.70 and 0.40 mW; a few percent of that
        - The bank's netlist meets 1.25 ns by only a few ps on the synthesis estimate, so an area goal
          would move work into layout repair. Not taken.
      * - Port buffers
        - placement
        - bank 0.082 mW, top 0.353 mW
        - They carry the port budgets and the LDPC bus. Left as released.
      * - Placement and repair priced by power (the layout tool's power test on random port activity)
        - placement to ECO
        - not estimated beforehand
        - Tried at the top after the plan's review: 4.567 against 4.571 mW without it. Not kept.

   The clock-gate figures come from trial builds of the bank made before this section was written
   (run record lp-01). By group, in mW:

   .. list-table::
      :header-rows: 1
      :widths: 28 12 12 12 12 12 12

      * - least bits per gate
        - gates
        - flops
        - gates' own
        - tree
        - hold cells
        - logic
      * - 4
        - 290
        - 1.396
        - 0.125
        - 0.753
        - 0.051
        - 3.292
      * - 8
        - 210
        - 1.435
        - 0.100
        - 0.729
        - 0.051
        - 3.284
      * - 16
        - 106
        - 1.460
        - 0.071
        - 0.646
        - 0.035
        - 3.206
      * - 32
        - 57
        - 1.503
        - 0.036
        - 0.655
        - 0.052
        - 3.216
      * - 16, none behind the RTL's gates
        - 32
        - 1.639
        - 0.028
        - 0.710
        - 0.038
        - 3.401

   More gates save flop power steadily, and cost their own clock pins, but the choice between 8, 16
   and 32 bits rests on the tree, which differs by up to 0.1 mW from one build to the next. So 16 bits
   is a choice among near equals, not an optimum. Gates inside the RTL's gated units pay (the last
   row). We take 16 bits at both levels. The top's synthesis at 16 bits puts 38 gates over 544 bits
   (``u_window`` 145, ``u_rec_mem`` 128, ``u_norm`` 87, ``u_dec_mem`` 72, ``u_host`` 64,
   ``u_return_mux`` 48). A synthesis weighted by the workload's activity gated 653 bits with 51 gates,
   and 4 bits gates 658. Most of the top's idle flops (``u_rec_mem``'s captures of the banks' record
   requests, the hub registers) load every cycle with no enable in the RTL, so no setting reaches them.

Hold buffers
   The bank's 1,066 hold cells form 1,007 chains: 378 end at output ports, whose minimum output delay is
   0, 317 at scan inputs (links between flops on different clock leaves, timed in the functional mode
   because the flow leaves ``scan_en`` free), 308 at register inputs and four at other gates. The top's
   959 form 582 chains: 352 start at input ports with a minimum input delay of 0 (287 on the LDPC bus,
   65 on the read channel), 153 end at scan inputs, and about 75 are register paths between units. The
   port chains follow from the budgets, which give a minimum delay of 0 at the boundary, so a port
   register needs its own hold time plus uncertainty from a delay cell. Reordering the chains so that
   links stay within a leaf could remove part of the scan-link cells, at most 0.02 to 0.03 mW per level,
   under 1% of logic, for a change of the chain rule that the floorplan check and the scan shift check
   hold. Not taken. The hold cells are counted at each stage, since the gates move clock arrivals.

Clock arrival
   Each level's tree is built anew by the released script, so it now meets the gates. A gated flop is
   clocked through its gate, and the tree builder balances gated branches against the rest, but the
   spread of arrival at the bank's pin-edge registers changes, and with it the bank's timing views. On
   the first low-power bank the fast view's clock-to-pin range moved from 67 to 115 ps to 56 to 129 ps,
   and the top's hold cells went from 959 to 1,809 (run record lp-01): bank outputs launch earlier into
   the top's capture registers, and the top's own gates clock some captures later. Sign-off holds each
   level's port registers within its port-skew bound of their mean, and the top is built on the
   low-power bank's own views and timed flat across both levels, so these shifts are checked; their
   cost shows in the hold cells' power, which the figures include.

What stays as released
   Outline, pins and pin orders (held by ``[frozen]`` against release 1.0's routed DEFs; ECO 1 kept the
   top's pins, so ``rcb_top_floor``, which includes ECO 1, has the same ones), macro and bank places,
   power grid, floorplan densities, the scripts of the clock tree (buffers, clustering, skew bounds),
   scan chains and their order rule, repair margins and latencies. The bank's outline is kept by setting
   its die to release 1.0's (123.12 by 153.36 um), since its netlist is smaller now: utilization falls
   from 54.0% to about 53%, and 52% stays a floor that the frozen outline, not added logic, keeps. The
   bank keeps the 10 ps setup margin of review G3 and must sign off at +10 ps or more. SLVT stands at
   3.7% in the bank and 1.2% at the top, far under 32%, and each stage's report gives the share.

Checks that the gates need
   * Scan: every synthesized gate's test enable is ``scan_en``, so shift clocks every flop; the project's
     shift simulation runs through every chain of the low-power netlists.
   * Reset: a gate's enable includes the synchronous reset of its registers, so reset reaches them; the
     four-state run and sign-off's gate-level runs from random and all-ones starts cover it.
   * Timing: an enable path ends at the gate's clock pin, earlier than its flops', and sign-off times
     the kit gate's setup and hold at both corners, with port skew and flat timing across both levels.
   * Equivalence: sign-off proves each synthesized netlist against the RTL with its gates, nested ones
     included. CI runs the low-power bank through global placement with its early sign-off.
   * Measurement: sign-off takes activity from a gate-level run of the same workload on each final
     netlist, so the gated clocks switch as the enables do, at the same seed for release and low-power
     builds.

Expected results and fallbacks
   Bank logic about 3.2 mW (-14%). The top is the level at risk: about 544 gated bits of 1,954 free
   flops, worth 0.35 to 0.45 mW, against the 0.507 mW needed, less whatever the hold cells add. Its
   fallbacks act on what the gates leave: the activity-weighted synthesis (653 bits), and then the
   hold cells that the gates and the new bank views add, by the bank's port-register arrival. If the
   top stays above 4.563 mW after three such attempts, the miss is listed in ``signoff/pending`` with the
   best figure, and the release goes on from the best routed database.

Result
   The bank met the goal with gates for enables of 16 bits or more: 3.206 mW of logic (-13.6%), +64.0 ps
   setup at SS and +11.5 ps hold at FF (run records lp-01 and lp-03). At the top, gates at 16 bits gave
   4.657 mW and the activity-weighted synthesis at a weight of 1 gave 4.571 mW, both short of 4.563 mW;
   the weight of 10 gave 4.477 mW (-11.7%), with +165.3 ps setup and +13.1 ps hold (lp-02, lp-03).
   Downsizing on the routed database and the layout tool's power pricing gained nothing and were taken
   out. The gates cost the top about 900 more hold cells and its LDPC repeaters about 0.06 mW more;
   both are in the figures.

Spare cells (release 1.4)
-------------------------

Release 1.4 is release 1.3 laid out again at both levels with spare gates and flops, so that a fix found
after the base masks are made can be done in metal only. It keeps release 1.3's RTL, synthesis
settings, outline, pins, pin orders, macro and bank places and power grid, and its views replace
release 1.3's in the chip. ``make VARIANT=spare`` builds it under ``build/spare/``. The spares are made
by ``flow/lib/spares.tcl`` from the kit in ``flow/spare_kit.txt``, and only when the build asks for
them, so every released build runs exactly as before.

Fixes that the spares must carry
   We list the kinds of fix that this design is likely to need, from its control logic, and the cells
   that each takes. The kit's scan flop has only an inverted output (``QN``) and no reset pin, and the
   library has no multiplexer cell, so each recipe stores the value that makes ``QN`` right and puts the
   synchronized reset into ``D``.

   .. list-table::
      :header-rows: 1
      :widths: 22 34 44

      * - Fix
        - Example in this design
        - Cells
      * - Register field or status bit
        - a new control bit in the top's register file (``u_host.u_regs``), a new sticky error bit in
          ``u_window``
        - 1 flop storing the inverted bit; OA22 as the write multiplexer (``we & wd | ~we & q``) with an
          INV for ``~we``; NAND2 with the active-low synchronized reset into ``D``, so ``QN`` is the bit and
          resets to 0; AO22 or AND2 and OR2 as the read term
      * - Enable or gating term
        - one more condition on a bank's start of the estimate pass in ``u_ctrl``, or on a hub enable in
          ``u_drain_seq``
        - NAND2 or NOR2 with an INV, or AND2 or OR2; OA22 for an or-and term
      * - Polarity change
        - an inverted ``abort`` or ``seg_done`` sense
        - INV, or XOR2 with a configuration bit
      * - Counter bit
        - one more bit of a segment or floor count
        - 1 flop; XNOR2 on ``QN`` for the toggle, AND2 for the carry, NAND2 or NOR2 for the reset
      * - Pipeline flop on a control signal
        - one more cycle on a status pulse into ``u_window``
        - 1 flop and an INV after ``QN``, and a BUF for a long wire
      * - Compare changed by up to three bits
        - a count limit off by one within a power of two
        - XNOR2 or XOR2 per changed bit, NAND2 and NOR2 to join them. A change across a power of two
          (63 to 64) touches seven bits and is done instead by delaying the compare's result one cycle
          with a spare flop.

   The largest single fix takes one flop and five gates. It must find them within about 25 um, where
   the wire costs under 10 ps at SS. Every flop that a fix uses must also join a scan chain (see below).
   Two kinds of fix are out of reach of spares at any count: datapath errors (a wrong multiply or sum
   width), and any fix that needs a new signal across the bank's boundary, since the bank's ports and
   pins are held to release 1.0's and no spare port is kept. A fix inside the bank is made once in the
   bank's layout and stands in all four copies.

The kit
   A cluster holds one gate of each kind that the table uses, two of the commonest, and flops:

   .. list-table::
      :header-rows: 1
      :widths: 30 12 12 46

      * - Cell
        - grid cluster
        - control cluster
        - Use
      * - ``INVx2`` (LVT)
        - 2
        - 2
        - polarity, the multiplexer's select, the flop's output
      * - ``BUFx4`` (LVT)
        - 1
        - 1
        - a long wire or a larger fanout
      * - ``NAND2x1``, ``NOR2x1`` (LVT)
        - 2 each
        - 2 each
        - enable and decode terms, synchronous resets
      * - ``AND2x2``, ``OR2x2`` (LVT)
        - 1 each
        - 1 each
        - terms without inversion
      * - ``AO22x1``, ``OA22x2`` (LVT)
        - 1 each
        - 1 each
        - and-or and or-and terms, each a 2:1 multiplexer with an INV
      * - ``XOR2x1``, ``XNOR2x1`` (LVT)
        - 1 each
        - 1 each
        - counter toggles, compares, polarity under a bit
      * - ``TIEHIx1``
        - 1
        - 1
        - a constant one for a fix
      * - ``SDFHx1`` (RVT)
        - 1
        - 3
        - register bits
      * - ``TIELOx1``, not spares
        - 2
        - 2
        - the ties of the spares' inputs, one for the gates and one for the flops

   Drives are the smallest that the flow allows (the platform's ``x1p`` and ``xp`` cells are barred).
   The gates are LVT, since a fix lands on a path that was not planned for it, and LVT takes about a
   fifth off the delay for about 1.7 nW of leakage a cell at the typical corner (release 1.3's bank
   draws 0.006 mW over 3,501 LVT cells). The flops are the design's own ``SDFHx1`` in RVT, so a spare
   flop behaves like its neighbours and can join a scan chain. The gate-side tie drives 27 inputs, about
   22 fF at SS, and the flop-side tie 3 or 9 inputs of about 2.1 fF each, against the tie cell's 46 fF
   limit. Neither the Liberty nor the constraints set a fanout limit, and sign-off's electrical check
   holds the load.

   A grid cluster is 14 spare gates and one flop, 1.78 um2 of cells; a control cluster has three flops,
   2.51 um2. Each has two tie cells besides, 0.09 um2.

Where they go
   Clusters stand on a grid of tiles over each level's standard-cell area, one at the free point nearest
   each tile's centre where a whole cluster (4.8 by 1.2 um) fits, and a tile that is less than a quarter
   free gets none. Free means inside the core and outside every macro with its 1.08 um halo and every
   placement blockage, which in the bank are the 4.5 um half-density strips in front of the SRAMs' pins
   that hold their hold buffers. At the top the area is the spine between the banks, so no spare stands
   in a plain channel, whose rows carry only the buses' repeaters. Control units get a cluster more each,
   at the free point nearest the mean place of their registers. At the top the register bus's front end
   (``u_host.u_front``) runs on ``hclk``, so its cluster's three flops hang on the ``hclk`` tree; every
   other spare flop is on ``clk``.

   .. list-table::
      :header-rows: 1
      :widths: 30 35 35

      * -
        - bank
        - top
      * - tiles
        - 4 x 5 over the core, 30.2 um square
        - 2 x 7 over the spine, 26.0 x 48.0 um
      * - grid clusters
        - 18 (the two tiles on the middle pair of sum macros get none)
        - 14
      * - control units and clusters
        - ``u_ctrl``, ``u_drain``, ``u_prefetch``: 3
        - ``u_host.u_regs``, ``u_window``, ``u_drain_seq``, ``u_host.u_front``: 4
      * - spare gates, flops, tie cells
        - 294, 27, 42
        - 252, 26 (3 on ``hclk``), 36
      * - share of the level's cells
        - 1.4% spares, 1.6% with ties (23,241 cells)
        - 2.0% spares, 2.3% with ties (13,909 cells)
      * - cell area, utilization
        - 41.4 um2; cells and macros over the core, as the flow reports it, rise by 0.23 points from
          53.3%
        - 36.5 um2; the spine's cells rise by 1.9% (1,927 um2 in release 1.3)

   Counted on release 1.3's placements, the farthest control register from a cluster is 18.2 um away
   in the bank (``u_drain.read_valid``) and 21.5 um at the top (a ``u_window`` configuration bit), and 90% are
   within 12 and 12.5 um. Legalization spreads a cluster over about 3 um. The project's check holds every
   control register (those of the control units above, with ``u_record`` in the bank and
   ``u_floor_count`` at the top) within 25 um of the nearest spare of each kind, and every register of
   ``u_host.u_front`` within 60 um of a spare flop on ``hclk``; a miss fails it. The front end's registers
   run 89 um along the spine's west strip, from the register file to the north pins, and its one
   cluster stands at their mean place; at 400 MHz with the register bus's 1,375 ps budgets a 60 um wire
   (about 10 fF, under 30 ps from a spare flop at SS) is cheap. At the top the tiles'
   corners lie 27.3 um from their centres, so the bound rests on the control clusters and the measured
   places, not on the grid alone. The share lies in the usual 1 to 3%, and the count follows from the
   tiles and the reach, not from a percentage.

How they are made
   * The cells are created in the global-placement stage, after the timing-driven placement, so every
     other cell has the place that release 1.3 gave it there. Each cluster's cells are put in a small
     block at its point, and detailed placement legalizes them with the rest.
   * Every input is tied low through the cluster's tie cells, never to a rail, so that a fix cuts and
     reconnects it in metal. Every output is left without a net.
   * Gates, tie cells and tie nets are ``dont_touch``, so repair, resizing and buffering leave them.
     Flops are left free, because the tree builder refuses a ``dont_touch`` sink.
   * The flops are clocked from the tree: their clock pins join the clock port's net before the tree is
     built, so the tree builder balances them with their neighbours and a fix needs no clock change. A
     tied or gated clock would save their clock power, but every fix that uses a flop would then rewire
     a clock leaf and time the tree again.
   * The flops have ``D``, ``SI`` and ``SE`` tied low and stay off the scan chains, so the chains, their
     order and their hold repair are those of release 1.3. A fix that uses a spare flop must link it into
     a chain of its clock in metal, between two flops on or next to the spare's own clock leaf: the
     upstream flop's ``QN`` to the spare's ``SI``, ``scan_en`` to its ``SE``, and its ``QN`` to the
     downstream flop's ``SI``. The chain grows by one flop and one inversion, so the shift simulation and
     the test patterns are made again, and the new links' hold in the shift mode at FF is part of the
     fix's sign-off. Where a link lacks hold margin, the cluster's BUF or a spare gate adds delay. The
     scan flop's ``SE`` multiplexer is never used as a functional multiplexer, because the flop could
     then not shift.
   * The kit's scan flop has no reset pin, and the design resets synchronously, so nothing is tied for
     reset: a fix puts the synchronized reset into the flop's ``D`` through a NAND2, NOR2 or AND2.
   * Every spare is named ``spare_<cluster>_<cell>_<n>``, its tie cells ``spare_<cluster>_tie_<n>``,
     where a grid cluster is ``g<column>_<row>`` and a control cluster carries its unit's name with dots
     as underscores. Scripts and a later ``[frozen]`` table find them by the prefix, and name a cluster
     in full (``spare_u_drain_`` alone would also match ``spare_u_drain_seq_``; the two are at different
     levels here). A later fix hands the spare check the names of the spares that it used.

How sign-off sees them
   * The spares drive no port and no register, so the structure check's constant outputs and unread
     inputs, which concern the design's ports, should not list them. Should it, an ``[[allow]]`` entry
     names the ``spare_*`` cells alone with the reason.
   * The spare flops are registers that the RTL lacks. Their next state is constant and nothing reads
     them. The proofs against the RTL and the benches on netlists run with them in, and a failure on them
     is recorded, not waived. The placed spare bank's netlist was proved equal to the RTL before the
     first layout run (``make VARIANT=spare bank-equiv``, 3,132 unobservable cells dropped from the
     candidate).
   * Their tied inputs are constants to timing, so no endpoint is left unconstrained; sign-off's
     ``constrained`` check and CI's early sign-off read the placed spare bank.
   * The spare configurations carry release 1.3's benches, workload, power goals and ``[frozen]`` tables,
     and sign-off times the spare flops like any other register.

What stays as released, and why
   The spare build must replace release 1.3 in the chip, so everything that the chip sees stays: outline
   (the bank's die held to release 1.0's), pins and pin orders (``[frozen]`` against release 1.0's routed
   DEFs), macro and bank places, power grid, floorplan densities, the tree scripts, the scan chains and
   their rule, the repair margins (the bank keeps +10 ps at SS, review G3) and release 1.3's synthesis
   (clock gates from 16 bits in the bank, power-weighted synthesis at the top on the same port dump).
   The spares are the only change to the netlists.

Risks and checks
   * Power: each spare flop draws about 0.93 uW on a free 800 MHz clock with no data moving (release
     1.3's ``u_ctrl``). Its share of the tree was first taken as 0.2 to 0.35 uW, the tree's power over its
     sinks, so about 0.03 mW a level against margins of 0.134 mW (bank) and 0.086 mW (top). But the
     spares stand where the tree has no other sinks nearby, so each can cost a branch of its own, and the
     tree differs by up to 0.1 mW from one build to the next anyway. The first spare bank gives the
     measure (run record spare-01). If a level misses its goal, the tree is compared with release 1.3's
     by sinks and buffers first; flops are taken out of grid clusters only where the check's reach
     still holds without them.
   * Timing: the clusters take a few square micrometres at each point, so legalization moves
     neighbouring cells by a site or two. Setup and hold are judged at placement and after the tree
     against release 1.3's.
   * A short project script (``checks/spare_check.py``) reads each routed level and reports the spares by
     kind and cluster, that every input is tied and every output free, how the flops are clocked, that
     the count and cells equal the kit's and the count made at global placement, and the distances
     above. CI's floorplan check holds the placed partition's spares to the same count and spread.

ECO 2 in metal only (release 1.5)
---------------------------------

Release 1.5 adds one sticky bit, ``ERROR.ABORT`` (bit 10), to release 1.4's routed spare top, built
from the top's spares with every cell, the base layers and the masks of M5 to M9 unchanged. The bit is
specified in the interfaces note (*Abort flag*). The bank is release 1.4's spare bank, untouched. The
RTL, model, bench and case changes are patches in ``eco/`` that make applies to a copy under
``build/abort/src``, on top of ECO 1's patches. ``make VARIANT=spare abort-layout`` runs the ECO's stage on
``build/spare/top/7_eco.odb`` and writes its database under ``build/abort/top``.

The function at gate level
   In the patched RTL the register file keeps one more register, ``error_abort``. The core reset clears
   it first; otherwise the window's ``send_abort`` (a ``START`` met in the read or close state) sets it,
   and a write of 1 to bit 10 of ``ERROR`` clears it unless it is set in the same cycle. The read
   multiplexer's ``ERROR`` term gains bit
   10. On release 1.4's netlist that is three changes, each made from nets that already carry the
   signal:

   .. list-table::
      :header-rows: 1
      :widths: 22 18 60

      * - Signal
        - Released net
        - Where it is taken
      * - abort sent, gated by reset
        - ``_09919_``
        - the ``D`` input of ``u_write_bus.abort``, the hub register that sends the abort to the banks:
          ``send_abort & ~reset``, driven by a NOR2
      * - core reset, active high
        - ``_03683_``
        - the root inverter of the synchronized reset's tree (``_10832_``), 2 um from the cluster
      * - write access
        - ``_04279_``
        - the AND3 that every configuration write decodes with (request seen, not acknowledged, write,
          not in reset)
      * - index is ``ERROR``
        - ``_04006_``
        - the NOR2 that decodes index 11 for the existing ``ERROR`` clear
      * - write data bit 10, inverted
        - ``_00402_``
        - ``QN`` of ``u_host.u_front.write_data[10]``, a register of the held crossing
      * - read data holds
        - ``_03949_``
        - the OR2 that holds ``u_host.u_core.read_data`` when no read is done
      * - read multiplexer bit 10
        - ``_04098_``
        - cut at input ``B`` of the AO21 (``_11246_``) that forms ``D`` of ``u_host.u_core.read_data[10]``;
          the new term is ORed in there

   Every net that the fix touches is routed again below M5 (see below), so each signal is taken
   where its net has no wire above M4. That rules out the more obvious taps: the reset buffers near the
   register file, the ``ERROR`` clear decode ``_04628_``, write data bit 10 after its inverter
   (``_04302_``) and the active-low ``send_abort`` (``_09780_``) all reach M5 to M7. The first trials of
   the stage tapped those, and the router either found no way into a pin under their held wire or tore
   up their upper wiring (run record abort-01).

The spares and their recipes
   The flop is ``spare_u_host_u_regs_SDFHx1_1`` of the register file's control cluster. The tree builder
   of release 1.4 made it a sink like any other, so it already hangs on the ungated clock leaf
   ``clknet_leaf_18_clk`` with the ``ERROR`` and configuration registers, and its clock is not touched:
   every timing figure below includes its real arrival. It follows the *Spare
   cells* recipe for a status bit: it stores the inverted bit, ``QN`` is ``ERROR.ABORT``, and the reset
   comes through ``D``, which is held high in reset so that the bit reads 0. With ``a`` for the bit:

   ``D = ~abort_sent & (reset | ~a | (write_access & index_is_error & write_bit))``

   .. list-table::
      :header-rows: 1
      :widths: 34 30 36

      * - Spare
        - Inputs
        - Output
      * - ``spare_u_host_u_regs_NAND2x1_0``
        - write access, index is ``ERROR``
        - ``eco2_error_write_n``
      * - ``spare_u_host_u_regs_OR2x2_0``
        - write data bit 10 inverted, ``eco2_error_write_n``
        - ``eco2_clear_n``, low on a clearing write
      * - ``spare_u_host_u_regs_NAND2x1_1``
        - ``a``, ``eco2_clear_n``
        - ``eco2_keep_n``, low while the bit holds
      * - ``spare_u_host_u_regs_NOR2x1_0``
        - reset, ``eco2_keep_n``
        - ``eco2_hold``
      * - ``spare_u_host_u_regs_NOR2x1_1``
        - abort sent, ``eco2_hold``
        - ``eco2_abort_next_n``, the flop's ``D``
      * - ``spare_u_window_NAND2x1_0``
        - index is ``ERROR``, ``a``
        - ``eco2_read_abort_n``
      * - ``spare_u_window_NOR2x1_0``
        - read data holds, ``eco2_read_abort_n``
        - ``eco2_read_abort``, high on a read of ``ERROR`` with the bit set
      * - ``spare_u_window_OR2x2_0``
        - read multiplexer bit 10, ``eco2_read_abort``
        - ``eco2_read_bit``, into the AO21's ``B``

   The write side uses five gates of the register file's cluster and its flop; the read side three
   gates of the window's cluster, 10 um south. No TIEHI, AO22 or OA22 is needed: the held crossing
   already gives the inverted write bit, and the read data register's own hold term stands in for the
   read enable. The eight gates and the flop are the ``used`` list of the stage.

Wire and timing
   The figures are from the layout of the stage with these taps (run record abort-02), one corner a
   session with the flow's extraction and the functional SDC's uncertainty, without sign-off's 5% OCV,
   which sign-off then adds. Setup is at SS in the functional mode, hold at FF; the crossing paths from
   the register bus front end are bounded by the SDC's 1,250 ps ``set_max_delay``. Every endpoint in
   the fan-out of every touched net is also compared with release 1.4 in both modes at SS and FF
   (``make VARIANT=spare abort-endpoint-report``, run record abort-02).

   .. list-table::
      :header-rows: 1
      :widths: 40 20 20 20

      * - Path
        - new wire
        - setup (SS)
        - hold (FF)
      * - reset into the flop's ``D``
        - 5 um
        - +773.4 ps
        - +54.6 ps
      * - abort sent into ``D``
        - 47 um
        - +836.6 ps
        - over +60 ps
      * - write data bit 10 into ``D`` (crossing)
        - 77 um
        - +1,042.9 ps
        - not timed (crossing)
      * - the bit's own loop, ``QN`` to ``D``
        - 3 um
        - over +770 ps
        - +38.8 ps
      * - the bit into ``read_data[10]``
        - 16 um plus 28 um
        - +975.9 ps
        - +54.1 ps
      * - index into ``read_data[10]`` through the new OR2
        - 28 um
        - +832.8 ps
        - over +54 ps

   The OR2 adds about 20 ps to the read multiplexer's bit 10, which had over 800 ps.

The chain link
   The flop joins a chain of its own clock in metal, at the link nearest to it whose nets have no wire
   above M4: after ``u_host.u_regs.cfg_cov12[9]`` and before ``u_host.u_regs.segments[4]``, both on the
   same leaf and within 3 um. The upstream flop's ``QN`` (``_00259_``) goes to the spare's ``SI``, the
   downstream flop's scan enable (``net2143``) to its ``SE``, and the spare's ``QN`` to ``segments[4]``'s
   ``SI``. That is top chain 16, which grows from 816 to 817 flops and, with one more inversion, now
   arrives inverted at ``scan_out[16]``. The scan check traces the chains from the
   netlist, so it expects the longer chain and the new polarity without a setting, and its shift
   simulation flushes the chain with the spare in it. It is told the used list too, so that the used
   flop must be on a chain and every other spare flop must stay off them. In the shift mode at FF the two new links hold
   with +21.5 ps (into the spare) and +23.6 ps (out of it), so no delay cell is needed. The endpoint
   report, with the extraction for timing, gives +25.5 ps into the spare and +36.2 ps at the worst
   endpoint that the spare's ``QN`` reaches; sign-off's figures, with OCV, are the ones that count.

How the stage holds the base layers and the upper masks
   The stage is three layout sessions and a splice, scripted in ``flow/rcb_top/eco_abort.tcl``,
   ``eco_abort_route.tcl``, ``eco_abort_final.tcl`` and ``flow/eco/splice_routes.py``:

   #. The first session reads release 1.4's routed database, checks that each tapped net is still driven
      by the cell type it names, moves the spares' pins from their tie nets to the signals, and records
      every net that lost or gained a pin. A net that lost a pin (the tie nets, the cut read multiplexer
      net, the chain net), and every new net, has its wire destroyed and is routed whole. A net that
      only gained a pin keeps its wire, and the router completes it. Any touched net with wire above M4
      stops the stage. The session writes the edited DEF, the routing plan and the used list.
   #. A scratch session reads the edited DEF, since a scratch database must come from DEF and not
      from ``.odb``, turns every net outside the plan into special wiring with exactly its shapes, which the
      router neither moves nor rips up, takes the plan's new pins off, opens an incremental global
      route, puts them back and closes it, and routes in detail with wires on M2 to M4 and vias down to
      the pins on M1, with antennas cured by metal bridges alone. No top layer is given to the detailed
      router, because it routes anew every net with wire above the layer given; the global routes and
      the splice hold the wires to M4. Nothing else of this session is kept.
   #. The splice replaces the wiring of each planned net in the edited DEF with the scratch session's,
      and refuses any statement above M4 or any via above ``VIA34``. Every other line of the edited DEF
      stays as the first session wrote it, so every other net's wiring is byte for byte release 1.4's.
   #. The last session reads the spliced DEF, fails on any open, dead end or ring of wire, checks the
      placement and writes the stage's database, netlist and DEF, with an extracted timing report.
   #. ``flow/eco/changed_nets.py`` compares that DEF with release 1.4's and fails unless the nets whose
      entries differ are exactly the plan's and nothing outside the NETS section differs.

   Sign-off's ``[frozen]`` table then holds the cells, the clock tree, the base layers and the M5 to M9
   and V5 to V9 shapes to release 1.4's routed DEF, and counts the nets rerouted. A V4 cut cannot be
   added without an M5 pad, which the table holds, and the layer report of the two GDS files lists V4
   as well. The stage takes a few seconds, and two runs at the flow's fixed eight threads give the same
   DEF.

Equivalence of the used flop
   The spare flop keeps its name and stores the inverted bit, where the patched RTL's ``error_abort``
   stores it true. No setting, rename or ``[[retimed]]`` entry is given for it. On the trial layout
   sign-off's ``equiv`` (against the patched RTL synthesized with release 1.4's top settings) and
   ``rtl`` (against the patched RTL) each proved all 2,529 registers' next states, clocks and resets,
   so both match the spare to ``error_abort`` through its complement by themselves. Should a later run
   fail to, the fallback is the same function with the patched RTL storing the bit inverted, which the
   specification does not see. The other spare flops stay constant and unread. The project's own
   equivalence run (``make VARIANT=spare abort-equiv``) gives no answer on this netlist: it pairs
   registers by name or one to one, finds no partner for the spare flop that holds the complement
   under another name nor for the 25 unused spare flops, and ends inconclusive (exit 2), in its
   power-up mode and in its reset mode after ten minutes alike (run record abort-02). It is recorded as
   an unmet check; sign-off's proofs stand for the ECO's equivalence.

What the spare check is told
   The first session writes the used list (``build/abort/top/8_abort_edit.used``), and the spare check of
   the ECO'd top reads it with ``--used``. A listed spare must be in use: no input left on a tie net and
   an output that drives a load. Every other spare is held exactly as in release 1.4 (tied inputs, free
   outputs, flops on the clock root and off the chains), the counts against the kit and the placed stage
   stand, and the reach is reported over the unused spares as well as over all of them, against the
   same bound.

Release 1.4's top setup
   Release 1.4's top fell from +165.3 to +101.6 ps at SS because another path leads, and that path lost
   93.7 ps, almost all in its buffers. Its worst path is ``scan_en`` into the ``SE`` pin of the register bus front
   end's ``ahb_hresp`` flop, under the 1,250 ps core-to-fabric bound, at +101.6 ps against +195.3 ps in
   release 1.3; release 1.3's own worst kind of path, ``scan_in`` into a bank, is at +126.5 ps. The
   synthesized netlist, floorplan and grid are the same, and the flop, the wire and the spares are not
   the cause:
   the flop stands where it stood, the path's wire is shorter, and no spare loads ``scan_en``. The
   ``scan_en`` tree is all RVT in release 1.4 (five buffers and two hold cells on the path, 294.5 ps)
   where release 1.3's clock-tree stage had resized four of its buffers to LVT and SLVT (163.8 ps); the
   130.7 ps that this costs is offset by 30.5 ps faster hold cells, 10.2 ps less wire, 3.6 ps at the
   port and a launch 3.1 ps earlier, less 10.3 ps more setup time at the slower ``SE`` edge, which
   leaves the 93.7 ps. In
   release 1.4 that resizing pass was taken back by the layout tool, because timed in full it ended
   worse than it began. Swapping the five path buffers to LVT in place gives +179.8 ps. The path is
   static in the functional mode (``scan_en`` is held low there) and has margin, so ECO 2 leaves it
   alone: it is not on a net that the fix touches, and a Vt swap is a base-layer change. The trace is
   in run record abort-01.

Narrow outline (release 1.6)
----------------------------

A second chip takes the combiner in a slot at most 285.0 um wide, and release 1.0's die is 302.24 um
wide. Release 1.6 is that derivative: release 1.5's function (the RTL with ECO 1's and ECO 2's patches,
synthesized again) laid out at both levels in a narrower, taller outline. Every requirement holds as
before, and the sign-off limits add the slot width, an aspect of 1.0 to 1.3 read as height over width,
and a die area of at most 103,500 um2; the bank's outline stays within 18,500 to 18,900 um2. Synthesis
and layout settings are the spare build's (release 1.3's clock gating and top power weighting, release
1.4's spare cells). ``make VARIANT=narrow`` builds both levels under ``build/narrow``. The released
scripts derive the top's outline from the bank's abstract and find macros, banks and pins by query,
so the derivative only sets the bank's outline (``BANK_OUTLINE_UM``). The figures below are taken from
release 1.5's routed databases (spare bank, ECO 2's top) and ``make VARIANT=spare spine-report`` on them.

Bank
   The die width is 2 x 2.0 um of side margin, two banks and the 52 um spine, so a bank may be at most
   114.5 um wide. On the 1.08 um grid that is 114.48 um. The outline limit then allows a height of
   161.6 to 165.1 um; we take 162.00 um, the shortest on the grid, because every extra micron of height
   lengthens the spine, the bank's clock tree and its vertical wiring, and both levels' logic power has
   little margin against its goal (0.024 mW in the bank, 0.050 mW at the top in release 1.5).

   ===============================  ======================  ======================
   Bank                             Release 1.5             Release 1.6
   ===============================  ======================  ======================
   die                              123.12 x 153.36 um      114.48 x 162.00 um
   die area                         18,882 um2              18,546 um2
   core (1.08 um margin)            120.96 x 151.20 um      112.32 x 159.84 um
   cells with taps and macros       53.5% of the core       about 54.5%
   sum macro gaps (pair logic)      22.04 um                17.72 um
   room below the sum macros        120.96 x 67.2 um        112.32 x 75.8 um
   pin row (from the centre line)   4.0 to 76.4 of 76.7 um  4.0 to 76.4 of 81.0 um
   ===============================  ======================  ======================

   * The four sum macros (16.72 x 84 um) cannot stand two high (168 um against 159.84 um of core), so
     they stay side by side along the die-boundary edge, in two pairs with their pin edges facing
     across the combine logic of the pair, and the 10 um strip at the east end stays free for the feed
     from the pins. The narrower core takes 8.64 um out of the two gaps, so each pair's logic gets a
     strip of 17.72 x 84 um (1,488 um2 against 1,851 um2). Both sides of a gap carry a 4 um hold
     strip at half density, so the room for the pair's logic falls from 14.04 to 9.72 um, by 31%.
     What does not fit there goes below the macros, where the taller core gives 390 um2 more.
   * The segment buffers stay at the south edge next to the pin band, 14 um apart with the 12 um pin
     band beside them, because the write bus's last stage must stay short. They need 59.4 um of the
     112.32 um.
   * The pin band stays on the east edge in the southern half, in the released order, pitch and layer
     (M4, three tracks apart, 12 more between groups, from 4 um). It ends at 76.4 um, 4.6 um short of
     the centre line. The bank's pins therefore keep their offsets from the corner at the die's
     centre line, where the hub sits.
   * The 4 um hold-buffer strips at half density in front of every macro pin edge stay as they are.
   * Routing. Release 1.5's bank used 9.2, 20.3, 19.2, 12.3 and 13.8% of M2 to M6 at global route, with
     no GCell over what detailed routing can fill. Most of its wire runs north and south between the
     pin band and the sum macros, on M3 and M5. The narrower bank has 7% fewer vertical tracks across
     any east-west cut and its vertical wires are about 6% longer, so M3 and M5 should rise to about 23
     and 14%, and the horizontal layers fall a little. The pair strips are the densest places (the
     tightest GCell of release 1.5 was at 102% beside a pair), and 20% less strip width may push them
     over. We judge that on the global-route congestion map before detailed routing: detailed routing
     must end without violations, and no more than 1% of the die may lie above 100%. The width cannot
     grow, so the fallback is in the strips: full density and 2 um in the gaps, which gives the pair
     logic 13.72 um.

Top
   ===============================  ======================  ======================
   Top                              Release 1.5             Release 1.6
   ===============================  ======================  ======================
   spine                            52 um                   52 um
   side margins                     2.0 um                  2.0 um
   bank inset, north and south      9.72 um                 6.5 um
   channel                          11.976 um               11.976 um
   die                              302.24 x 338.14 um      284.96 x 349.00 um
   aspect (height / width)          1.119                   1.225
   die area                         102,199 um2             99,451 um2
   ===============================  ======================  ======================

   * The spine keeps its 52 um: the decision memory is 20.33 um wide, and the strips beside it carry
     the north LDPC station and the logic at the north banks' pins.
   * The inset follows the released rule. The spine's north half must hold the decision memory with its
     halo and the core margin (169.06 um); with 162 um banks, an inset of 6.5 um and half the channel it
     is 174.5 um, so the minimum inset of 6.5 um binds, and 5.4 um are left below the memory.
   * The decision memory stays in the middle of the north half, flush with the north edge, and the
     record memory in the south half just below the channel, beside the hub. Both are placed by the
     released script from the banks' places.
   * The die is 17.28 um narrower and 10.86 um taller. The limits allow 285.0 um, an aspect of 1.0 to 1.3
     and 103,500 um2.

Long wires
   We estimate the spine's buses again as buffered wires, as in *Through-Silicon-Via-Aware Delay and
   Power Prediction Model for Buffered Interconnects in 3D ICs* (Kim and Lim): resistance and
   capacitance per length as in its section *Wire vs. TSV*, and repeaters at a fixed spacing as in its
   section *Buffer Insertion Schemes*. Release 1.0's estimate took M6, but a north-south bus runs on
   the vertical layers; the routed LDPC bits of release 1.5 ran on M3, M5 and M7 (33, 39 and 25%),
   about 24 ohm and 0.18 fF per um with the kit's layer values. Only the method is the reference's;
   its wire values are for another process. A BUFx4 at SS takes about 55 ps into 11.5 fF and 1.7 ps per further
   fF. An 80 um stage (14.4 fF of wire and 0.5 fF of input) then costs about 61 ps in the buffer and
   0.5 x 24 x 0.18 x 80^2 fs = 14 ps in the wire, 75 ps in all.

   ================================  ====================  ====================  ==========
   Bus                               Release 1.5 routed    Release 1.6 expected  Limit
   ================================  ====================  ====================  ==========
   LDPC, station to station          290 / 303 / 326 um    301 / 314 / 337 um
   LDPC, repeaters a bit (total)     3 / 4 / 5 (1,172)     4 to 5 (about 1,220)
   LDPC, clock to arrival at SS      335 / 406 / 497 ps    about 440 / 540 ps    one cycle
   LDPC, worst setup slack at SS     +622 ps               about +560 ps         0
   write, ``rc_*`` to port register  75 / 78 / 136 um      66 / 69 / 127 um
   write, hub to east banks          168 um, 391 ps        168 um, about 390 ps  one cycle
   drain return, worst               763 ps (bank 2)       about 770 ps          one cycle
   ================================  ====================  ====================  ==========

   Routed figures are min / median / max over the bits; the delays run from the launching clock
   arrival and include the 5% derates. The model alone gives 3 / 3 / 4 repeaters and about 400 ps at
   worst for release 1.5's lengths, fewer and faster than the router made (small repeaters, detours
   and an inverter behind every station flop), so the release 1.6 column is release 1.5's routed
   figure plus the model's increment for the 11 um: one more stage on the longest bits, and the
   routed slope at the long end (about 4 ps per um), about 45 ps.

   * The spine is 10.86 um longer, and the LDPC stations stay held to its two ends, so every bit gains
     about 11 um between them: one more stage on some bits, about 45 ps. The bus keeps about 560 ps of
     its cycle, and needs no third station, which the requirement of exactly two cycles forbids.
   * The write and drain buses cross the spine near the centre line, where the bank pins are, and the
     spine's width is unchanged, so the hub-to-bank wires keep their lengths. The read channel's row is
     8.64 um closer to the spine, which shortens the first stage of the write bus.
   * Inside the bank, the far sum macros move 8.64 um closer in x and 8.64 um further in y from the pin
     edge (the macros start at 76.9 um instead of 68.3 um), so the drain address and the combine's
     wires to them keep about their length. Neither bus gains a stage: the drain stays at nine cycles,
     identical from every bank, because its stages are registers at fixed places in the RTL, and the
     bench measures it.
   * ``make VARIANT=narrow spine-report`` gives the routed figures, which the run record compares with
     this table.

Pin orders
   ==================================  ==============================================================
   Row                                 Release 1.6 against release 1.5
   ==================================  ==============================================================
   read channel (west, M4)             same order, pitch and layer, centred in the channel, so it
                                       moves up with the channel's middle
   detector (east, M4)                 as the read channel
   north edge (M5)                     same order and pitch, 3 um from the north-west bank's corner,
                                       so every pin moves 8.64 um west with the spine
   LDPC output (south, M5)             repeats the north row's places, 8.64 um west
   bank pins (east edge, M4)           unchanged, measured from the corner at the centre line
   ==================================  ==============================================================

   Only places change: side, order, layer and pitch stay. The hand-off's pin files are new for the read
   channel, detector and buffer manager.

Clock tree
   The trunk runs from the north ``clk`` pin down the spine to the hub. The hub is 5.4 um further from
   the north edge and the south station 10.9 um further, about 5 and 10 ps of trunk at SS by the wire
   model above. In release 1.5 the flow's tree report put the port registers between 400.9 and
   438.0 ps around a 422.6 ps mean at SS, the south station earliest (21.7 ps from the mean), and
   sign-off, which takes the largest distance from the mean on its own extraction, read 21.5 ps. The
   later south station moves toward the mean, so we expect the same skew within 5 ps. The same delay
   comes off the south station's output budget (625 ps outside), so the run record gives the
   ``ldpc_s_*`` output slack of both releases. In the bank the clock pin keeps its place on the pin band, the
   pin-edge registers stay early in the tree, and the far sum macros are 8.64 um further away: insertion
   about 217 ps plus a few ps, port skew about 8.5 ps as in release 1.5.

Power grid and IR
   The pitches stay: the bank's M5 and M6 straps at 5.4 um (30 M6 straps, two more than release 1.5),
   the top's M7 at 10.8 um over the banks' M6 pins, and M8 and M9 at 25 um, so that each supply has a
   feed point every 50 um. The same logic in a smaller die (1.8% in the bank, 2.7% at the top) raises
   the current per feed point by that much, so the static drop should be about 0.43% in the bank (1.0%
   share, release 1.5 0.42%) and about 1.72% at the top (2.0% share, release 1.5 1.68%).

Port budgets
   The bank keeps one set for all four placements: 750 ps in and out (60% of the period outside). In
   release 1.5 the slowest top-side crossings took 391 ps (write to ``u_bank3``) and 763 ps with the
   bank's 504 ps clock to output (drain return from ``u_bank2``), with over 575 ps of setup slack and
   60 ps of hold slack on every crossing. The 504 ps is counted from the bank's clock pin, so it holds
   the bank's own insertion (217 ps); sign-off counts the budget from the mean arrival at the port
   registers, which leaves about 290 ps of the 460 ps inside the bank (1,250 less 750 and the 40 ps
   uncertainty). Since the crossings keep their lengths, the same set holds.
   The top's ports keep the specification's budgets, and the LDPC bus its 625 ps at each edge: its pins
   keep their distance to the stations, which are held to the spine's ends.

``scan_en``
   ``scan_en`` is held low in the functional mode, but sign-off times the scan ports there against
   300 ps, and its worst path, into ``SE`` of the register bus front end's ``ahb_hresp`` under the
   1,250 ps core-to-fabric bound, set release 1.4's top setup (+101.6 ps, after +195.3 ps in release
   1.3). The difference was the buffer tree: five RVT buffers took 294.5 ps where release 1.3's LVT and
   SLVT took 163.8 ps. The narrow top keeps the scan group at the west end of the north row, above the
   front end, so the path's wire stays about 34 um; the taller spine adds tree depth only towards the
   south station. Its budget is 1,250 ps less the reference clock's arrival (about 400 ps), the 300 ps
   input delay, the port (10 ps), the wire and hold cells (about 70 ps) and the ``SE`` setup time (about
   75 ps; release 1.4's terms add up to its slack with no uncertainty term on this bound), which leaves about 395 ps for the tree. The terms are fitted to release 1.4's path, and release
   1.3's differs from them by about 35 ps. An all-RVT tree of five stages fits it with about 100 ps to
   spare, as release 1.4 showed. We leave the tree to the layout's repair and report the
   path after the tree and at sign-off; if it falls under +50 ps, the buffers on it are swapped to LVT
   in the ECO stage, as the trace in abort-01 did in memory (+179.8 ps).

Spare cells
   The kit, tile sizes and control units are release 1.4's. In the bank the 30 um tiles become 4 x 5
   tiles of 28.1 x 32.0 um, and the four tiles over the west and middle sum pairs are less than a quarter
   free, so the bank has 16 grid clusters (release 1.5: 18) and 3 control clusters. The top's tiles over
   the spine stay 2 x 7, now 26.0 x 49.5 um, 14 grid clusters. This paragraph was added after the first
   layouts (run record narrow-01). There the front end's registers ran about 95 um along the strip
   beside the decision memory, and with its one hclk cluster at their mean place the farthest was
   64.3 um away, against the 60 um that release 1.4 set for spare flops on ``hclk``. The narrow top
   therefore gives the front end two clusters, at the mean places of its southern and northern
   halves (``SPARE_CONTROL_SPLIT``), so it has 5 control clusters and 19 in all.

Power and hold cells
   ==============================  ===============  ===============================
   Figure                          Release 1.5      Release 1.6, expected
   ==============================  ===============  ===============================
   bank logic power (goal 3.3407)  3.3166 mW        3.32 to 3.34 mW
   top logic power (goal 4.5629)   4.5131 mW        4.52 to 4.54 mW
   bank hold cells                 780              about 780
   top hold cells                  1,961            about 1,960
   ==============================  ===============  ===============================

   The bank's tree and vertical wires grow by a few per cent and the top gains about 50 LDPC repeaters
   and 11 um of trunk, so both levels should come close to their goals. If a goal is missed we look at
   the power by group and class (``runs/power_breakdown.py``) before changing anything; the levers are
   the placement of the clock-gated groups against the root, and power recovery on the routed database
   (worth about 0.005 mW in release 1.3's trial). The hold cells should stay near release 1.5's,
   because the banks' pins, the hub and the port registers keep their places relative to each other.

Sum memory of 256 x 256 (release 1.7)
-------------------------------------

A third chip takes the combiner with a memory set that has the kit's ``fakeram7_256x256`` (33.25 x 84 um,
all 525 pins on one 84 um edge on M4) and no 256 x 128. Release 1.7 is that derivative: each bank's
sum memory becomes two wide macros in place of four, the same 131,072 bits, so the design holds 18 SRAMs
(two 256 x 256 and two 128 x 64 a bank, the decision and record memories at the top) against the base
design's 26. Every other requirement holds as in release 1.5. The function, ports and registers are
release 1.5's, and the bank keeps release 1.4's pins, pin order and outline (123.12 x 153.36 um), so
that it drops into the chips that took release 1.5. The top is not laid out again: it is release 1.5's
routed top (ECO 2) with the new bank's views and GDS, which tests the bank's port budgets as a
contract. If the top fails with the new bank, the fix goes into the bank first. We take the chip's
memory set to hold the top's two macros (``fakeram7_2048x39`` and ``fakeram_256x64``) as for release 1.5;
without them the top could not be reused.

The change is a patch on top of ECO 1's and ECO 2's (``eco/sram256-rtl.patch``): a wrapper for the wide
macro (``rcb_ram_sum_pair``) and the bank's two instances. ``make VARIANT=sram256`` builds the bank under
``build/sram256`` with release 1.3's clock gating and release 1.4's spare cells. The released floorplan
script places the sum macros in facing pairs whatever their number, and takes their sizes from the LEF.

Access pattern
   The combine pass drives ``sum_ce``, ``sum_we`` and ``sum_address`` for each of the four memories, and
   the bank ORs in the drain read. Memories ``2p`` and ``2p+1`` share wide macro ``p``, so the macro's
   missing write mask is harmless only if the two always agree. From ``rcb_combine``:

   * At four lanes a beat is one cycle (``PARTS`` = 1) and every memory is in part 0. The read strobe
     (``stage_valid[3]`` and ``stage3_first``), the update strobe, the write delay line and the address
     (``stage3_word`` for a read, ``word_address`` for a write, loaded by the common update strobe from
     ``stage4_word``) are the same expressions for all four memories. At two lanes memories 0 and 1 take
     the first cycle of a beat and 2 and 3 the second, so the pairs (0, 1) and (2, 3) still agree.
   * Segment start inside a word. Bank-local segment 1 starts at index 128, word 12, field 8. At four
     lanes all four memories read word 12 in cycle ``c``, field 8 is merged into the held word in
     ``c+1``, field 9 (the word's last) in ``c+2`` while word 13 is read, and word 12 is written in
     ``c+3``. At two lanes pair 0 reads word 12 in ``c``, merges field 8 in ``c+1`` and field 9 in
     ``c+3``, reads word 13 in ``c+4`` and writes word 12 in ``c+5``, and pair 1 does each step one
     cycle later. Fields 0 to 7 of word 12 belong to segment 0, were read with the word and are written
     back unchanged, in both halves alike.
   * A dropped segment never starts a combine pass, and a segment refused on the first read (``W`` = 0)
     changes only the data (written, not added), not the strobes.
   * An abort gates every enable with the same ``abort`` and clears every write delay in the same cycle.
   * The drain reads only while every bank is idle, with one address for all macros.

   So the two lanes that share a macro agree on enable, write and address in every cycle, and the
   macro's enable, write and address are taken from the even memory. No restructure is needed.
   doc/interface.rst states the outcome, and a checker bound into the bank in the patched benches
   (``rcb_sum_pair_check``) fails a run on the first cycle in which a pair disagrees.

Address map
   Position ``k`` of segment ``s`` (bank-local index ``i = 128q + (k div 4)``) lives in macro
   ``p = (k mod 4) div 2``, half ``h = k mod 2``, word ``i div 10``, field ``i mod 10``: bits
   ``128h + 12f + 11 : 128h + 12f``. A word holds 20 fields, ten of each memory, and bits 127:120 and
   255:248 are written as zero. The largest word is still 230. The drain's field select at stage 5 takes
   field ``f`` from both halves of both macros, the same four 12-bit values as before, so the drain keeps
   its nine cycles and its equal latency from every bank.

Floorplan
   ===============================  ======================  ======================
   Bank                             Release 1.4             Release 1.7
   ===============================  ======================  ======================
   die                              123.12 x 153.36 um      unchanged
   synthesis (cells, area)          20,723, 9,140.2 um2     20,700, 9,133.6 um2
   sum macros                       4 x 16.72 x 84 um       2 x 33.25 x 84 um
   macros' area                     5,617.9 um2             5,586.0 um2
   pairs, gap between pin edges     2, 22.04 um             1, 44.46 um
   ===============================  ======================  ======================

   * The two macros stay along the die-boundary edge (north in ``u_bank0``), where the four stood: the west
     one mirrored (MY) with its pins facing east, the east one R0 with its pins facing west, and the
     combine logic of all four memories between them. The 10 um strip at the east end stays free for the
     feed from the pins. The pair's gap is what the core leaves: 120.96 - 2 x 33.25 - 10 = 44.46 um.
   * Track count in the gap. Each macro brings 512 data wires (256 in, 256 out) and 11 controls out of
     its 84 um edge, 523 pins on M4 at 0.144 um (every third M4 track, against every sixth on the
     256 x 128). The supplies are M4 bars across the whole macro, not edge pins.
     The gap has 1,235 M3 and 926 M5 tracks across it, 2.11 vertical tracks for each of the 1,024 data
     wires; release 1.4's gaps had 612 and 459 for 512 wires, 2.09 each. So the vertical room per wire
     is the same, and 1,227 of the edge's 1,750 M4 tracks stay free, with M6 above them. What doubles is the via density next to the pin edges: a third of the M4 tracks there end in
     a via down to M3 within a few microns. The cells that take these wires (480 held-word flops and their field
     merges and selects) get 33.3 um of the gap's width outside the two hold strips, against 2 x 10.9 um
     in release 1.4's two gaps.
   * The hold-buffer strips (4 um at half density, 1.58 um off each pin edge) stay, one on each side
     of the gap.
   * The segment buffers and the pin band stay where release 1.4 has them.
   * Utilization. The floorplan script counts the macros at their LEF footprints, which gives 9,250.1 um2
     for the new synthesis (20,696 cells and six macros). At 52% and the released aspect of 0.8 its rule
     would give 122.04 x 152.28 um (18,584 um2), inside the locked 18,500 to 18,900 um2. The bank keeps
     release 1.4's outline (18,882 um2, also inside), which its pins need. The synthesized cells and
     macros fill 50.6% of the core there (release 1.4: 50.8%), and the placed design about 53.3%.
   * Routing. We judge the global-route congestion map before detailed routing, as for release 1.6:
     no more than 1% of the die above 100%, and the densest GCells named. The pin edges of the gap are
     where it will show. If the criterion fails, the fallback is a wider halo on the macros' pin side,
     so that the rows, with their M1 and M2 rails, stop about 3 um from the pin edge and leave that
     strip to the vias and the M2 and M3 wires; the hold strips move in by the same amount.

Timing
   * Read-modify-write. The word is read in stage 3 and used straight from the macro in stage 4: the
     field select (10 to 1), the 13-bit add, the saturation and the merge into the held word. The wide
     macro has the same timing model as the 256 x 128 (one typical view, used at both corners with the
     flow's derates: clock to output 218 ps at any load, output transition 9 to 227 ps, setup and hold
     50 ps), each output still drives one field select, and the held words now sit in one gap
     with their macro, so the path is the same logic on similar wires. Release 1.4's worst setup path
     at sign-off (+83.8 ps) was in the inversion multiplier and the covariance loop, not here.
   * Drain. Stage 4 reads both macros at the address registered at the pin edge, and stage 5 registers
     the four fields at the pin edge. The farthest macro pin edge is now at x = 34.3 um (release 1.4:
     17.8 um), so the longest drain wire is 17 um shorter, and the address fans out to two macros
     instead of four.
   * Port timing. The pin-edge registers and the pins do not move, so the bank's Liberty arcs per port
     group should stay within about 20 ps of release 1.4's. ``runs/bank_arcs.py`` compares the views of
     both corners: per group the largest setup and hold and the smallest and largest clock to output
     over every table entry. In release 1.5 every crossing at the top kept more than 575 ps of setup and
     60 ps of hold, so a change of 20 ps keeps every one of them, in both corners. The top is timed only
     after the comparison has been made.

Clock tree, power grid and IR
   The tree has two macro clock pins instead of four, both at the north end of the gap, at the far end
   of the bank from the clock pin. Insertion should stay about 217 ps and the port skew about 8.5 ps.
   The macro grid and the M5 and M6 straps at 5.4 um stay. Sign-off takes 6.0 mW a wide macro, a figure
   that the requirements do not give: the limits assume the 256 x 128's power per bit. That is the same
   12 mW for the sum memory over the same area, drawn through supply bars across the whole macro, so
   the static drop should stay near release 1.4's 0.42% (1.0% share).

Power and hold cells
   ==============================  ===============  ===============================
   Figure                          Release 1.4      Release 1.7, expected
   ==============================  ===============  ===============================
   bank logic power (goal 3.3407)  3.3166 mW        3.30 to 3.33 mW
   hold cells                      780              about 800
   clock tree buffers              218              about 210
   ==============================  ===============  ===============================

   Synthesis drops the 16 address flops of the odd memories' write words, whose outputs are unread,
   and the address buffers drive two macros instead of four. The hold cells may rise a little at the
   doubled pin density, since each macro input now has its hold buffer in half the edge length.

Spares
   The 30 um grid gives 4 x 5 tiles of 30.2 um. From the floorplan's geometry (macros with their halo and
   the hold strips), the free share of each tile, by column from the west and row from the south, is:

   ======  =====  =====  =====  =====  =====
   column  row 0  row 1  row 2  row 3  row 4
   ======  =====  =====  =====  =====  =====
   0       100%   100%   18%    0%     0%
   1       100%   100%   79%    73%    73%
   2       33%    100%   51%    40%    40%
   3       53%    100%   42%    28%    28%
   ======  =====  =====  =====  =====  =====

   So 17 grid clusters (release 1.4: 18) and the three control clusters. The nearest tiles to the quarter
   are at 28% and 18%, more than 2% from it, so a small shift of a macro does not change the count. The
   floorplan's own figures are compared with this table in the run record.

Speed grade 1 GHz (release 1.8)
-------------------------------

Release 1.8 is the 1 GHz grade of release 1.5: the same function (ECO 1's and ECO 2's patched copy for
the top, the released bank RTL), release 1.3's clock gating and release 1.4's spare cells, laid out
again at both levels in release 1.0's outline with release 1.0's pins, pin orders and bank placements,
and closed with ``clk`` at 1.0 ns. ``make GRADE=1000`` builds it under ``build/grade1000/``. ``hclk``,
scan shift, uncertainty, corners, derates, the neighbours' budgets in ps, layers, channels and the SLVT
limit do not change. The static IR budget is split as 0.7% for the bank and 2.3% for the top, and the
SRAM powers for IR are scaled by 1000/800. The released builds keep their own folders and DEFs.

Budget at 1.0 ns
   ``make grade-paths GRADE_PATHS_FROM=900 GRADE_PATHS_PERIOD=1000`` (release 1.2) and
   ``GRADE_PATHS_FROM=spare`` (release 1.4) time the signed-off layouts again at 1.0 ns with sign-off's
   SS parasitics, with the 800 MHz constraints and then with the grade's two exceptions below. Every path inside ``clk`` loses 111 ps against release 1.2 and 250 ps against release
   1.4. Worst setup slack and failing endpoints by class:

   .. list-table::
      :header-rows: 1
      :widths: 46 18 18

      * - Path class
        - Release 1.2 layout
        - Release 1.4 layout
      * - bank: covariance loop (``leak_select`` fanout, carry-save sum, carry-propagate adder)
        - -51.6 (37)
        - -157.5 (63)
      * - bank: estimate drive (``leak_select`` to the pair registers)
        - -57.3 (34)
        - -160.4 (84)
      * - bank: inversion and weight multiplies
        - -29.3 (12)
        - -159.7 (152)
      * - bank: combine unit, weight sum and weighted add
        - -8.0 (2)
        - -122.0 (512)
      * - bank: segment buffer read to noise
        - -45.8 (7)
        - -135.9 (4)
      * - bank: noise former (target taps into the noise registers) and lane products
        - -24.0 (6)
        - -152.2 (86)
      * - bank: ``scan_mode`` through the reset bypass into the record and control registers
        - +21.4
        - -16.7 (8)
      * - bank: sum read-modify-write into the macros
        - +360.1
        - +591.1
      * - bank: drain read
        - +139.9
        - +103.4
      * - bank: ``scan_en`` into the clock gates' test enables and the scan flops
        - +41.9
        - -10.5 (2)
      * - bank: data inputs, data outputs (600 ps outside)
        - +143.4, +85.2
        - +112.2, +58.3
      * - top: normalizer multiplies and rounding
        - -8.5 (1)
        - -64.7 (52)
      * - top: ``scan_en``, with one core period to the fabric flops (``ahb_hresp``)
        - -32.0 (7)
        - -148.2 (4)
      * - top: ``scan_en``, with the grade's ``hclk`` bound to the fabric flops
        - +31.2
        - -16.9 (2, the south banks' pins)
      * - top: scan chain ends in the functional mode at 625 ps (``scan_in`` into a bank, a bank to
          ``scan_out``)
        - -58.8 (16)
        - -155.0 (25)
      * - top: the same at the grade's 300 ps
        - +267.2
        - +201.4
      * - top: LDPC port to north station, station to station, south station to port
        - -51.8 (198), +375.9, +87.3
        - +12.7, +363.1, +85.5
      * - top: ``rc_`` inputs, ``det_`` inputs, ``det_soft_`` outputs
        - +135.2, +119.3, +84.8
        - +190.6, +142.5, +85.9
      * - top: write bus to the west and east banks
        - +445.5, +360.7
        - +414.1, +340.0
      * - top: drain address to the banks, drain data to the return multiplexer
        - +416.4, +526.4
        - +426.6, +348.8
      * - top: synchronized reset to the banks, the banks' record and decision requests
        - +258.4, +193.9
        - +177.1, +177.4
      * - top: window and host logic
        - +104.3
        - +57.6

   * Release 1.4's bank was synthesized for 1.25 ns, so its cones are 100 to 160 ps long at 1.0 ns.
     Release 1.2's, built for 1.111 ns, misses by 30 to 57 ps in the loop, the drive, the segment buffer
     and the inversion. Synthesis for 1.0 ns meets the clock by its own estimate with 5 ps to spare in
     the bank (21,261 cells) and 0 ps at the top (9,141 cells), in RVT and LVT only. At 1.111 ns the
     same estimate read 0 and 7 ps and the layouts closed at +54.9 and +53.0 ps, so the grade's layout
     is expected to close with SLVT on the five bank classes above (the noise former included).
   * ``scan_mode`` reaches the bank's record and control registers through the reset bypass, so it has
     a load in the bank, against what the bank's constraints say. The top holds it at 0 in the
     functional mode, so only the bank's own sign-off times it, at the 600 ps data budget. It stays so,
     and the bank's repair closes it like a data input.
   * The bank's data inputs and outputs keep over 58 ps at 600 ps outside, and every crossing of the
     spine (write bus, drain, reset, requests) keeps over 175 ps. The write and drain buses need no
     stage, and none may be added.
   * ``scan_en`` at the top fails only into the four fabric flops of the front end. scan_en is timed on
     ``clk`` and reaches them under the core-to-fabric bound of one core period, which falls with the
     grade. scan_en is static outside shift, and a capture in the fabric domain comes on ``hclk``, so at
     1 GHz it keeps one ``hclk`` period (2,500 ps) to those flops. This is an exception between two
     clocks, written with its reason in the top's functional constraints. Into the ``clk`` flops, the
     clock gates and the banks, scan_en keeps its 300 ps outside budget. On release 1.4's layout it
     also failed into the south banks' pins (-16.9 and -14.3 ps, five repeaters after 300 ps) and, in
     the bank, into the inversion unit's clock gate (-10.5 ps, whose clock arrives 136 ps before the
     mean). Release 1.2's layouts passed both (+34.9 and +41.9 ps), so the grade's repair must rebuild
     the scan_en tree as release 1.2's did. The split is 300 ps outside the top, at most 290 ps of spine
     to the bank pin, and the bank's own 360 ps.
   * The test protocol must therefore let a capture in the fabric domain come at least 2.5 ns after
     scan_en falls, and a capture in the core domain one ``clk`` cycle after it. The integration notes
     say so. Hold on scan_en into the fabric flops is checked in no mode, as in every release, and is
     the tester's.
   * The scan chain ends borrowed the LDPC budget (625 ps) in the functional mode, only so that the
     shift paths get their hold repair there. At 1.0 ns that leaves 335 ps for the spine from the north
     edge to the bank and the bank's own path from its pin to the chain's first flop, which release 1.2's
     layout missed by 59 ps. The chain ends are captured only in shift, which is timed at 10 ns in its
     own mode. At 1 GHz they take scan_en's 300 ps outside budget, with the same hold budget of 0.
     Nothing else in the constraints changes with the grade, apart from the period.
   * The LDPC input path is mostly hold delay. In both releases the north port reaches its station
     through three or four hold cells (210 to 260 ps at SS). The 0 ps early budget calls for far less:
     on release 1.4's top the worst setup bit (``ldpc_n_data[178]``) keeps +50.2 ps of hold at FF,
     so 61 ps of its 101 ps at FF would do, and trimming to that would give about +114 ps of setup at
     1.0 ns in place of +12.7 ps. On release 1.2's top all of the 255 failing bits keep 48 to 71 ps of
     hold at FF, so its -51.8 ps is the hold repair's overshoot, not the budget. Of the station clock's
     45.8 ps lead on the mean, 37.5 ps is the 5% derate on uncommon insertion, since an input delay's
     reference pin gets no pessimism removal. A later clock on the station cannot help: a hold cell
     costs about 2.5 times its FF delay at SS, while the clock path costs 1.66 times, so each ps of
     clock moved and hold repaired again loses about 0.84 ps of setup.
   * So the stations and budgets stay, and the path is judged by each bit's hold slack at FF and its
     setup at SS, not by its count of hold cells. If its setup fails, the remedy is a hold trim in the
     ECO stage: on the ``ldpc_n_*`` paths a hold cell is removed or made smaller where the bit's FF hold
     slack less the cell's delay stays above the 10 ps margin, with both corners timed again. SLVT is no
     lever there.
   * The clock-domain crossings are bounded by the core period, 1,000 ps. The AHB request, acknowledge
     and data paths kept over +300 ps at 1.111 ns. The core reset's minimum length of 16 ``clk`` cycles
     is 16 ns at 1.0 ns, which still covers what it must clear (about 13 ns: the fabric side's
     two-stage synchronizer, a transfer in flight and the core's request synchronizer), and the
     benches run every reset case at the grade's period.

Covariance loop between two layouts
   The loop's slack fell by 34.3 ps, from +93.3 ps (release 1.4's bank) to +59.0 ps (release 1.7's,
   ``u_loop11``), while the bank's clock skew rose from 15.9 to 26.3 ps. Run record sram256-02
   (*Covariance loop slack*) traces it to the gates: with no wires and an ideal clock the loop is
   already 25.6 ps slower, because release 1.7's route-stage repair was taken back and its loop kept
   the tree stage's netlist. Skew does not explain it (the loop's registers span 8.7 ps in both trees),
   nor does placement. For the grade this means:

   * the loop is closed in its netlist and by the layout's repair, not by the floorplan or the tree.
     Release 1.4's loop misses 1.0 ns by 81.6 ps even with no wires and an ideal clock;
   * the floorplan keeps the estimate unit between the segment buffers and the sum macros, and the
     tree keeps the loop registers and their broadcast registers on few leaves under the estimate
     unit's gate, with no useful skew;
   * each stage's report is read for the loop, since a repair that is taken back can cost about
     25 ps without a warning.

SLVT budget
   Synthesis maps to RVT and LVT. Timing repair takes SLVT only where a path needs it. The levers are
   used in this order: synthesis for the period, SLVT by path class, sizing and placement, and only then
   an RTL patch. No global swap is made.

   .. list-table::
      :header-rows: 1
      :widths: 40 30 30

      * - Path classes
        - Release 1.2 (900 MHz)
        - 1 GHz, expected
      * - bank: loop, drive, inversion, segment buffer, combine
        - about 1,180 cells (4.9% of 24,024)
        - 2,000 to 3,000 cells (8 to 12%)
      * - top: normalizer, host
        - about 340 cells (2.4% of 14,378)
        - under 1,000 cells (under 7%)

   At SS an SLVT cell takes about 0.81 of its LVT twin's delay and 0.61 of its RVT twin's, and an LVT
   cell 0.76 of its RVT twin's (the kit's Liberty). The worst loop path of release 1.2's bank is 16
   cells and 986.5 ps, 74% of it in RVT cells, and needs 61 ps at 1.0 ns with the 10 ps margin: two
   full adders from RVT to SLVT, or three from RVT to LVT with no SLVT at all. Release 1.4's is 21
   cells and 1,078.8 ps, with a hold cell of 39.3 ps, and needs 167.5 ps: six RVT cells to SLVT, or
   every RVT cell to LVT and the hold cell removed. So the repair's own order (LVT before SLVT where it
   suffices) is the one we want. A netlist like release 1.2's puts about 4,000 bank cells on paths
   under +10 ps at 1.0 ns (16.7%), one like release 1.4's 9,800 (42%). The estimate above holds for the
   first, and the count of such cells after placement is the early test of it.

   At TT an SLVT NAND2x1 leaks 4.27 nW against 0.43 nW in LVT and 0.05 nW in RVT (the kit's typical
   Liberty, mean over input states), so 3,000 SLVT cells leak about 15 uW a bank, under 0.5% of its
   logic power. A share above 20% at any stage stops the run for a look at the paths, since it would
   show repair spending SLVT on paths that the netlist should fix.

Hold at FF
   The faster cells shorten the fast corner's paths too. Release 1.4 took 780 hold cells in the bank and
   1,761 to 1,871 at the top, release 1.2 took about 960 and 2,060. We expect 900 to 1,100 in the bank
   and 2,000 to 2,300 at the top, with the hold margins of the releases (10 ps at the tree and the
   route, 12 ps in the ECO stage). Every hold cell on a setup-critical path costs about 2.5 times its FF
   delay at SS (the kit's ratio of about 2.0, raised by the derates and slews), so the count and the
   LDPC input's hold slack are recorded at each stage.

Clock tree and power grid
   The clock structure, the wire settings and the skew bounds are release 1.4's: one tree a level,
   the bank's pin-edge registers early in its tree, the SRAM clock pins on the register tree, and the
   top's tree balancing the four bank clock pins with the views' insertion, the hub registers and the
   two LDPC stations within sign-off's port-skew bound. Release 1.4's bank had 217 ps of insertion,
   15.9 ps of skew and 8.5 ps of port skew, and the top 375 ps, 33.4 ps and 21.5 ps. No useful skew is
   planned. The power grid is release 1.0's at both levels.

   Static IR follows the power. At 800 MHz the bank read 0.42% and the top 1.68%, at 900 MHz 0.48% and
   1.90%. Scaled to 1 GHz with the limits' SRAM powers, we expect 0.53% in the bank against 0.7% and
   2.10% at the top against 2.3%. The top's margin is 0.2 points, so a top above 2.2% at the first
   sign-off gets its feed points looked at before any other change.

Power goals
   Logic power scales with the clock on the released workload: release 1.0's bank took 3.712 mW at
   800 MHz and release 1.2's 4.181 mW at 900 MHz, 1.126 times for 1.125 times the clock, with 4.9% SLVT.
   From release 1.4's 3.3166 mW (bank) and 4.5127 mW (top), 1.25 times gives 4.146 and 5.641 mW. We
   allow 5% for the SLVT, the sizing and the extra hold cells, so the grade's goals are 4.353 mW for
   the bank and 5.923 mW for the top. Both benches run at 1.0 ns (``+period_ns=1.0``) with ``hclk`` at
   2.5 ns, so the register crossing runs at the grade's ratio and power is read at the grade's clock.

Spares
   The spare settings are release 1.4's: 30 um tiles in the bank and 26 x 48 um tiles over the spine,
   a cluster in each tile that is at least a quarter free, and one more for each control unit (with
   ``hclk`` spares for the front end). The floorplan and macros are release 1.4's, so we expect the same
   tile table, 18 grid and 3 control clusters in the bank and 14 and 4 at the top, and a reach of at
   most 25 um. The counts are derived again from the new placement by the spare check.

Bank port budgets and flat timing
   The rule of the 900 MHz grade holds: the outside takes 60% of the period, 600 ps, which leaves the
   bank 360 ps inside. The bank is repaired with a setup margin of 10 ps, and is released only with at
   least +10 ps of setup at SS in its own sign-off, since flat timing read the loop up to 9 ps worse
   than the bank alone. The top is signed off against the bank's real views and checked flat.

Fallbacks
   If a class misses after the layout's own repair, the next attempts are, in order: SLVT for that class
   by a scripted swap on its failing cones in the ECO stage; a denser placement of the loop between
   the segment buffers and the pins; and last an RTL patch on top of ECO 1's and ECO 2's, which keeps
   every port's cycle behaviour, adds no stage to the loop, the drain or the LDPC stations, and is
   proved equal or bench-checked. None is planned.

What stays
   Outline, pins and pin order (held by ``[frozen]`` against release 1.4's routed bank and top), macro
   places, bank placements, power grid, scan chains and their order rule, latencies (drain 9 cycles,
   LDPC 2 cycles), RTL and benches.

Result
   Both levels closed on the first layout (run record grade1000-01): the bank at +37.4 ps and the top
   at +43.8 ps of setup at SS in sign-off, flat timing at +29.3 ps, SLVT at 5.0% and 1.2%, 725 and 1,959
   hold cells, static drop 0.53% and 2.08%, and logic power 4.132 and 5.807 mW. Synthesis for 1.0 ns did
   most of the work, so the bank took 1,197 SLVT cells against the 2,000 to 3,000 expected, and the
   north LDPC input kept +40.9 ps of setup and +15.1 ps of hold without a trim. The fallbacks above
   were not needed.

Protocol checks in the benches (release 1.9)
--------------------------------------------

The covariance loop rests on one ordering rule: the estimate unit starts no pass while groups of the
last one are still in its pipe, and takes no group while no pass runs. An abort, for example, lets the
bank's ``idle`` rise while the estimate gate still runs. Two immediate assertions in the estimate unit
check the rule in every cycle: ``pass_order`` (no ``start`` while a stage holds a valid group) and
``group_order`` (no ``group_valid`` unless the unit is busy or starting).

* Each is judged only once the unit has seen a reset. Its flag starts low by its declaration, because
  every register powers up at random and the checks would otherwise fire before the reset has acted.
* The released RTL and benches stay as they are. The checks, and the benches built with ``--assert``,
  are patches applied to a copy under ``build/protocol/src`` (``make protocol-src``), which the released
  configurations' sign-off reads, and first in every ECO's copy. The simulator evaluates immediate
  assertions unless told otherwise, so sign-off's own builds of the top-level and partition benches
  evaluate them too.
* A unit case drives each forbidden order once (``make protocol-unit``, ``unit-estimate-order``). Both
  runs stop on their check, and both pass without it.
* Synthesis drops the checks and the flag: the bank's netlist is byte for byte the same with and
  without them, so no layout changes (run record protocol-01).
