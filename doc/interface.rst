Retry combiner interfaces
=========================

This note lists every port of the two levels, the protocols between them, and the registers. What the
datapath computes is defined in the plan (`Retry combiner plan`, sections *Data formats* and *Segment
processing*). All core-side ports are sampled and driven on the rising edge of ``clk``; the register bus
is on ``hclk``. Bit 0 is the least significant bit of every vector.

Top-level ports (``rcb_top``)
-----------------------------

Every input and output of the core clock is registered at the port (a pin-edge register) except the
clock, reset and scan ports.

========================  ====  =====  ======  =====================================================
Port                      Dir   Width  Clock   Function
========================  ====  =====  ======  =====================================================
``clk``                   in    1      --      core clock, 800 MHz
``hclk``                  in    1      --      fabric clock, 400 MHz, asynchronous to ``clk``
``rst_n``                 in    1      --      core reset, active low, asserted asynchronously
``hresetn``               in    1      --      fabric reset, active low, asserted asynchronously
``rc_valid``              in    1      clk     sample beat valid
``rc_seg_start``          in    1      clk     beat is the first of a segment (qualified by ``rc_valid``)
``rc_data``               in    64     clk     four positions, two readers (layout below)
``det_dec_valid``         in    1      clk     decision word valid
``det_dec_data``          in    36     clk     18 positions of (decision, erasure)
``det_drain_req``         in    1      clk     drain request: four soft samples
``det_soft_valid``        out   1      clk     soft samples valid
``det_soft_data``         out   32     clk     four soft samples
``ahb_hsel``              in    1      hclk    AHB-Lite slave select
``ahb_haddr``             in    32     hclk    address
``ahb_htrans``            in    2      hclk    transfer type
``ahb_hwrite``            in    1      hclk    write
``ahb_hsize``             in    3      hclk    size; only 3'b010 (word) is accepted
``ahb_hwdata``            in    32     hclk    write data
``ahb_hready``            in    1      hclk    bus ready in
``ahb_hreadyout``         out   1      hclk    slave ready
``ahb_hrdata``            out   32     hclk    read data
``ahb_hresp``             out   1      hclk    1 = ERROR
``ldpc_n_data``           in    256    clk     LDPC data bus from the north
``ldpc_n_ctrl``           in    32     clk     bit 0 valid, bits 31:1 tag
``ldpc_s_data``           out   256    clk     the same bus two cycles later, to the south
``ldpc_s_ctrl``           out   32     clk     the same control two cycles later
``scan_en``               in    1      --      scan shift enable
``scan_mode``             in    1      --      test mode: reset synchronizers bypassed
``scan_in``               in    20     --      scan chain inputs
``scan_out``              out   20     --      scan chain outputs
========================  ====  =====  ======  =====================================================

Data layouts:

* ``rc_data``: position ``i`` (0 to 3, in order of arrival) has reader 1 at bits ``16i+7:16i`` and reader 2
  at bits ``16i+15:16i+8``, each an 8-bit two's complement sample.
* ``det_dec_data``: position ``i`` (0 to 17) of the word has its decision at bit ``2i`` (1 means +1, 0 means -1)
  and its erasure flag at bit ``2i+1`` (1 = erased). Word ``w`` holds sector positions ``18w`` to ``18w+17``.
* ``det_soft_data``: position ``i`` (0 to 3) of the request at bits ``8i+7:8i``, two's complement.
* ``ldpc_n_ctrl[0]`` is the valid bit and the only pass-through bit with a reset.

Bank ports (``rcb_bank``)
-------------------------

The bank is a hardened partition. Its inputs are registered at its pin edge, and its outputs come
straight from registers, except ``scan_out``. ``rst_n`` is the top's synchronized core reset (already
synchronous to ``clk``); the bank registers it once more before use.

========================  ====  =====  =========================================================
Port                      Dir   Width  Function
========================  ====  =====  =========================================================
``clk``                   in    1      core clock
``rst_n``                 in    1      synchronous reset, active low
``scan_en``               in    1      scan shift enable, also the clock gates' test enable
``scan_mode``             in    1      test mode
``scan_in``               in    4      scan chain inputs
``scan_out``              out   4      scan chain outputs
``cfg_tap0``              in    8      target tap t0, two's complement
``cfg_tap1``              in    8      target tap t1
``cfg_tap2``              in    8      target tap t2
``cfg_leak``              in    4      covariance leak shift L (2 to 10)
``cfg_vref``              in    16     reference variance
``cfg_det_floor``         in    32     determinant floor
``cfg_cov11``             in    21     covariance seed c11, record format
``cfg_cov22``             in    21     covariance seed c22, record format
``cfg_cov12``             in    22     covariance seed c12, record format
``abort``                 in    1      pulse: drop all work
``wr_valid``              in    1      sample beat for this bank
``wr_first``              in    1      beat is the first of a segment
``wr_seg``                in    7      sector segment index, valid with ``wr_first``
``wr_data``               in    64     beat, ``rc_data`` layout
``wr_drop``               in    1      pulse: drop the segment being filled
``seg_done``              out   1      pulse: one segment finished or dropped
``idle``                  out   1      no segment held and no request outstanding
``dec_req``               out   1      pulse: request one decision word
``dec_addr``              out   11     decision word address
``dec_rvalid``            in    1      decision word returned
``dec_rdata``             in    36     decision word
``rec_req``               out   1      pulse: one record access
``rec_we``                out   1      record access is a write
``rec_addr``              out   8      record word address
``rec_wdata``             out   64     record write data
``rec_rvalid``            in    1      record access done (read data valid for a read)
``rec_rdata``             in    64     record read data
``drn_valid``             in    1      drain read
``drn_addr``              in    8      sum macro word address
``drn_field``             in    4      field (0 to 9) within the word
``drn_data``              out   48     four sums: macro ``m`` at bits ``12m+11:12m``
``sat_event``             out   1      pulse: a sum saturated
``floor_event``           out   1      pulse: a segment took the determinant floor
========================  ====  =====  =========================================================

Bank pin order
~~~~~~~~~~~~~~

The pins are assigned by the top and fixed in the bank's floorplan, so a change inside the bank keeps
them. Every signal pin is on the east edge on M4, in one row that starts 4 um from the south-east
corner and runs north. In the bank's own frame (``u_bank0``, R0) that corner lies at the die's centre
line, and in every copy the row runs from the centre line outward. Inside a group each bus follows its
control pins in ascending bit order, and neighbours are three M4 tracks (0.144 um) apart; groups are
12 tracks (0.576 um) further apart. Offsets are pin centres from the bank's south edge in its own
frame.

====================  ========================================================================  ========  ========
Group                 Pins, in order                                                            First     Last
====================  ========================================================================  ========  ========
write bus             ``wr_valid``, ``wr_first``, ``wr_drop``, ``wr_seg``, ``wr_data``          4.044     14.556
decision              ``dec_req``, ``dec_addr``, ``dec_rvalid``, ``dec_rdata``                  15.276    22.188
record                ``rec_req``, ``rec_we``, ``rec_addr``, ``rec_wdata``, ``rec_rvalid``,     22.908    42.780
                      ``rec_rdata``
drain                 ``drn_valid``, ``drn_addr``, ``drn_field``, ``drn_data``                  43.500    52.140
control and status    ``abort``, ``seg_done``, ``idle``, ``sat_event``, ``floor_event``,        52.860    73.596
                      ``cfg_tap0``, ``cfg_tap1``, ``cfg_tap2``, ``cfg_leak``, ``cfg_vref``,
                      ``cfg_det_floor``, ``cfg_cov11``, ``cfg_cov22``, ``cfg_cov12``
scan                  ``scan_en``, ``scan_mode``, then ``scan_in[i]``, ``scan_out[i]``          74.316    75.612
                      for i = 0 to 3
clock and reset       ``clk``, ``rst_n``                                                        76.332    76.476
====================  ========================================================================  ========  ========

Bank protocols
~~~~~~~~~~~~~~

The configuration inputs are static while any bank is not idle. The top changes them only in the start
state, when every bank is idle.

Reset
   ``rst_n`` low for one cycle or more resets the bank, whatever it was doing, and no ``seg_done``,
   request or event is owed afterwards. From the third cycle of the reset on, the pulses and requests
   are low and ``idle`` is high. The bank's own reset register releases one cycle after ``rst_n`` rises,
   so the top sends no write beat, ``abort`` or drain read in the first two cycles after it. The top's
   quiet rule keeps the write bus idle for far longer.

Write bus
   A segment is one beat with ``wr_valid`` and ``wr_first`` high (carrying ``wr_seg``), then 127 beats with
   ``wr_valid`` high and ``wr_first`` low, in any cycles. Beat ``b`` of the segment is stored at address
   ``b`` of a segment buffer. ``wr_drop`` may follow an incomplete segment at any time, and the bank then
   discards it. The top never sends more than 128 beats of a segment, and never starts a segment while
   two are held by the bank (see ``seg_done``).

``seg_done``
   For every ``wr_first`` the bank gives exactly one ``seg_done`` pulse: after the segment's last record
   write is acknowledged, or in the cycle after a ``wr_drop`` is taken. The top counts segments sent
   minus segments done per bank, and a bank holds at most two. After ``abort`` no pulse is owed.

``idle``
   High while the bank holds no segment and has no decision or record request outstanding. It is
   registered and may lag the bank's state by up to three cycles, so the top ignores it for four cycles
   after it sends a ``wr_first`` or an ``abort``.

``abort``
   A one-cycle pulse. The bank stops filling, estimating, inverting and combining, issues no new request,
   waits for its outstanding requests to be answered, and raises ``idle`` within 32 cycles. It writes no
   sum and no record after the pulse, except a record write that was already requested.

Decision requests
   ``dec_req`` is a one-cycle pulse carrying ``dec_addr``. The top answers each request with one
   ``dec_rvalid`` pulse carrying ``dec_rdata``, in request order, at least three cycles later. A bank
   never has more than two requests outstanding. Answers come within 24 cycles of the request.

Record requests
   ``rec_req`` is a one-cycle pulse carrying ``rec_we``, ``rec_addr`` and ``rec_wdata``. The top answers with
   one ``rec_rvalid`` pulse, at least three cycles later and within 24 cycles; for a read, ``rec_rdata``
   holds the word in that cycle, and for a write the word is written when ``rec_rvalid`` is seen. A bank
   never has more than one record request outstanding.

Drain reads
   If ``drn_valid`` is high in cycle ``t`` at the bank's pins, ``drn_data`` holds the four sums of word
   ``drn_addr``, field ``drn_field`` of the four sum macros in cycle ``t+3`` and keeps them until the next
   result. The top issues drain reads only while every bank is idle.

Events
   ``sat_event`` and ``floor_event`` are one-cycle pulses; the top turns them into sticky bits, and from
   release 1.1 it also counts ``floor_event`` (``FLOOR_COUNT``).

Clock gates
~~~~~~~~~~~

The bank's estimate, inversion and combine units each sit behind a clock gate (``rcb_clock_gate``), so
that they are clocked only while they work on a segment. No port shows the gated clocks, so their
behavior is given here in terms of the pins. Edges are the rising edges of ``clk``, and edge ``n`` is
the one at which the pins are sampled. A gate passes edge ``n`` when its gated clock rises with it. The
figures are for four lanes. While ``scan_en`` is high every gate passes every edge, and the rules below
assume it low.

In normal operation each gate passes one unbroken run of edges per segment, from and to the edges
below, so a gate that stays open from one segment to the next breaks its row. The gates are
``u_estimate.u_clock_gate``, ``u_invert.u_clock_gate`` and ``u_combine_gate``.

=========  ==============================  ==================================  ================================
Gate       Opens                           Edges per segment                   Closes
=========  ==============================  ==================================  ================================
estimate   with the pass, 3 or more edges  138, plus one for each cycle in     3 or more edges before the
           after the segment's last beat   which the pass waits for a          covariance write request
                                           decision word                       (``rec_addr`` even) is sampled
inversion  3 or more edges after the       exactly 32, or 7 when the           after its count
           estimate gate closed            determinant takes the floor, with
                                           ``floor_event`` high 2 edges after
                                           the run
combine    at set-up, 3 or more edges      the weight write request is         with the edge after the one that
           after the estimate gate closed  sampled 138 + max(q, 1) or more     samples the weight write's
                                           edges after the first, for bank     ``rec_rvalid``, which is the edge
                                           segment q (``rec_addr[7:3]``)       that raises ``seg_done``
=========  ==============================  ==================================  ================================

The combine gate opens at set-up, not when the weights arrive, so it also passes the edges in which
the unit waits for its inversion. With a 32-edge inversion started at set-up and the record port free,
the weight write request is sampled 171 edges after the gate's first edge, whatever ``q``.

Reset
   Every gate passes every edge while the bank's own reset is asserted, because the wrapper forces its
   enable. That is from the edge after the first one at which ``rst_n`` is low through the first edge at
   which it is high again. The edge after that is closed.

Idle
   Outside reset, no gate passes an edge at which ``idle`` is high, except after an abort. Without one, a
   segment's last gated edge comes two edges before the first edge at which ``idle`` is high.

Abort
   For an ``abort`` sampled at edge ``a``, the combine gate passes edge ``a+1`` and then closes, whether
   the bank was busy or idle. It passes one such edge for every cycle of ``abort``. The estimate gate
   closes by edge ``a+8``, after the erased group that ends its pass. An inversion started by edge ``a+1``
   runs its 32 or 7 edges, so its gate closes by edge ``a+32``, and it gives no ``floor_event``. After
   edge ``a+1`` no gate opens before the next segment. ``idle`` can rise from edge ``a+3``, so these edges
   may fall while it is high. Once ``idle`` has been high for 30 edges, no gate passes an edge apart from
   the combine gate's edge for a later abort.

At the top, the two LDPC stations gate their data and tag registers. The north station's gate passes
exactly the edges at which ``ldpc_n_ctrl[0]`` is high, and the south station's the edges that follow
them, and both pass every edge while the core is in reset (see *Resets at the ports*).

From release 1.3 the netlists of both levels also hold clock gates that synthesis makes from register
enables. Each passes the clock in every cycle in which its registers load, and in reset and shift, so
no register takes another value. They are not part of this rule.

Registers
---------

The register file sits in the core domain behind the AHB-Lite front end. It decodes ``ahb_haddr[11:2]``;
``ahb_hsel`` selects the block. Only word transfers are accepted. Configuration registers read back the
last value written; their values take effect at the next sector start, once every bank is idle.

======  ===============  ======  ===========  ==================================================
Offset  Name             Access  Reset        Fields
======  ===============  ======  ===========  ==================================================
0x000   ``ID``           RO      0x52434231   block identifier
0x004   ``CTRL``         WO      0            bit 0 ``START``: write 1 to start a sector; reads 0
0x008   ``SEGMENTS``     RW      72           bits 6:0, segments a read (4 to 72 in steps of 4)
0x00C   ``TARGET``       RW      0            bits 7:0 t0, 15:8 t1, 23:16 t2 (two's complement)
0x010   ``LEAK``         RW      6            bits 3:0, leak shift L (2 to 10)
0x014   ``VREF``         RW      256          bits 15:0, reference variance (unsigned)
0x018   ``DET_FLOOR``    RW      0            bits 31:0, determinant floor (unsigned)
0x01C   ``COV_INIT11``   RW      2048         bits 20:0, seed c11 (record format)
0x020   ``COV_INIT22``   RW      2048         bits 20:0, seed c22 (record format)
0x024   ``COV_INIT12``   RW      0            bits 21:0, seed c12 (record format, two's complement)
0x028   ``STATUS``       RO      --           bits 2:0 state, 7:4 reads combined, 11:8 bank idle
                                              (bit 8 + b for bank b, which takes the segments s
                                              with s mod 4 = b), 23:12 decision words loaded
0x02C   ``ERROR``        RW1C    0            sticky bits, table below
0x030   ``REC_ADDR``     RW      0            bits 7:0; a write starts a read of that record word
0x034   ``REC_DATA0``    RO      0            bits 31:0 of the record word last read
0x038   ``REC_DATA1``    RO      0            bits 63:32 of the record word last read
0x03C   ``FLOOR_COUNT``  RO      0            bits 6:0 ``LAST``, 25:16 ``TOTAL`` (added in release 1.1)
======  ===============  ======  ===========  ==================================================

A write whose ``SEGMENTS`` field (bits 6:0) is not 4, 8, ... 72, or whose ``LEAK`` field (bits 3:0) is
outside 2 to 10, is ignored and sets ``ERROR.CONFIG``; the other bits of the word are not judged. Unused bits read 0 and ignore writes. ``REC_DATA0`` and ``REC_DATA1`` hold the word
within 16 core cycles of the ``REC_ADDR`` write, or, when the write falls in the start state, within 16
cycles of the end of the clear.

``STATUS.state`` codes: 0 idle, 1 start, 2 open (load-and-drain window), 3 read, 4 close, 5 abort.

``ERROR`` bits (write 1 to clear; an event in the same cycle as a clearing write leaves its bit set).
A refusal sets its bit at the second ``clk`` edge after the edge that samples the refused beat, load or
drain request.

===  ===========  =========================================================================
Bit  Name         Set when
===  ===========  =========================================================================
0    ``BEAT``     a sample beat is refused (any reason but ``NINTH``)
1    ``LOAD``     a decision load is refused (outside the open window, or past the sector)
2    ``DRAIN``    a drain request is refused (outside the open window)
3    ``NINTH``    a beat with ``rc_seg_start`` would open a read window but eight reads are
                  combined
4    ``SEGMENT``  a segment is malformed: cut short by the next segment start, or its bank
                  still holds two segments
5    ``CONFIG``   an illegal configuration value was written
8    ``SAT``      a sum saturated
9    ``FLOOR``    a segment's determinant was at or below the floor
10   ``ABORT``    a ``START`` aborted a read or its close (added in release 1.5)
===  ===========  =========================================================================

Every bit clears while the core is in reset, and a sector start clears none of them.

``FLOOR_COUNT`` counts the segments whose determinant was at or below the floor, so that the retry
firmware can judge after each revolution whether another read is worth taking. ``ERROR.FLOOR`` is
unchanged beside it.

* ``LAST`` is the count of the last read combined, 0 to 72. It is loaded in the cycle in which
  ``STATUS`` bits 7:4 count that read, when the read closes.
* ``TOTAL`` is the sum of ``LAST`` over every read combined since the sector started, 0 to 576. It is
  loaded in the same cycle as ``LAST``.
* Both fields clear when a sector starts (the cycle in which ``STATUS`` bits 7:4 return to 0) and while
  the core is in reset. A write to the register is ignored, as for the other RO registers.

A segment counts when its bank reports that its determinant took the floor. A segment refused or
dropped in its read never reaches its inversion and does not count. The counts are exact for every
read that closes; an aborted read is never counted.

Floor counts (added in release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =========================================================
Events in one cycle                            Outcome
=============================================  =========================================================
``floor_event`` from several banks             Each counts, so up to four are added in one cycle.
``floor_event`` and the load of ``LAST``       The event counts to the next read. The top registers
                                               the banks' events once before it counts them, so an event
                                               counts from the cycle after it arrives: one that arrived
                                               the cycle before the load is in ``LAST`` and ``TOTAL``.
``floor_event`` and a sector start             The event is dropped with the rest of the running count,
                                               and both fields read 0. Events from the cycle after the
                                               sector start on count to the sector.
``floor_event`` and an abort                   A ``START`` during a read or its close aborts it. Events
                                               from the abort until the sector start that ends it are
                                               dropped, with those of the aborted read.
``floor_event`` and a read of ``FLOOR_COUNT``  An event changes neither field; only a load or a clear
                                               does.
load of ``LAST`` and a read of the register    The read returns the fields as they were before that
                                               cycle; the new fields show from the next access.
``START`` and the end of a close               In the cycle in which the close would count the read,
                                               ``START`` wins: the read is aborted, not counted, and
                                               ``LAST`` does not load. The fields clear at the sector
                                               start that follows. A ``START`` in a later cycle of the
                                               close, once the read is counted, aborts the rest of the
                                               close; the count stands, and the fields hold until that
                                               sector start clears them.
=============================================  =========================================================

An abort leaves both fields as the last closed read left them, through the abort state, until the
sector start that ends the abort clears them. A bank reports floor events only while it works on a
segment, during a read, its close and the first cycles of an abort. ``LAST`` loads and a sector starts
only once every bank is idle, so the second and third rows are defined for completeness and cannot be
reached from the ports.

Firmware that serves both releases can tell them apart by a read of 0x03C, which gets ERROR from
release 1.0. To pair ``LAST`` with a read number, read ``STATUS`` and then ``FLOOR_COUNT`` in the open
window: neither the read count nor ``FLOOR_COUNT`` changes there, since both change only in the close
and at a sector start. A segment refused or dropped
in its read (``ERROR.SEGMENT``) never reaches its inversion, so ``LAST`` does not count it.

Abort flag (added in release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` shows the abort state only until every bank is idle, for 7 to 35 cycles: the abort reaches
the banks two cycles after the ``START``, each bank raises ``idle`` within 32 cycles of it (*Bank
protocols*), and the top registers ``idle`` once. It then shows the start state while the clear runs, so
the retry firmware can miss the abort. ``ERROR.ABORT`` keeps it. The
bit is set in the cycle in which a ``START`` meets the read or close state, the cycle in which the
abort is sent to the banks (``STATUS.state`` goes from 3 or 4 to 5 at the next edge), and it shows
from the next cycle. A ``START`` that meets the close in the cycle in which the close would count the
read, or later in the close, aborts it and sets the bit. A
``START`` in the idle, start, open or abort state aborts nothing and leaves the bit as it is. Once
set, the bit holds until firmware writes 1 to bit 10 of ``ERROR`` or the core is reset. A ``START``
write completes on the bus only after the core has taken it, so a read of ``ERROR`` issued after it
already shows the bit.

=============================================  =========================================================
Events in one cycle                            Outcome
=============================================  =========================================================
abort and a write of ``ERROR`` with bit 10     The bit stays set, as for the other ``ERROR`` bits. Bits
set                                            that the write clears and that no event sets clear.
abort and a read of ``ERROR``                  The read returns the bits as they were before that
                                               cycle, so bit 10 reads 0 unless it was already set; it
                                               reads 1 from the next access.
abort and a second ``START``                   The second ``START`` comes in the abort state or later.
                                               It aborts nothing, leaves the bit set and does not clear
                                               it. A ``START`` in the abort state after the bit was
                                               cleared leaves it clear.
the first access after a core reset ends       The bit reads 0: it clears while the core is in reset,
                                               and no read is open after the reset to abort. A
                                               ``START`` as that access aborts nothing.
=============================================  =========================================================

The abort is sent in the cycle after the ``START`` write's own access, and register accesses are at
least four cycles apart, so from the ports no access meets an abort in one cycle. The first two rows
are defined for completeness, as for the other ``ERROR`` bits. The nearest order that the ports can
give, a clearing write or a read of ``ERROR`` as the access right after the aborting ``START``, clears
the bit or reads it as 1. At the nominal clock ratio accesses come about 16 cycles apart, less than
the longest abort state, so a second ``START`` can land in the abort state or in the start state
(third row), and so can a ``START`` that follows a clearing write.

AHB-Lite front end
------------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
transfers get a zero-wait OKAY. A taken transfer with ``ahb_hsize`` other than word, an address not
aligned to a word, or an offset above 0x03C (0x038 before release 1.1) gets a two-cycle ERROR response
and has no effect. Any other
transfer crosses to the core: the data phase holds ``ahb_hreadyout`` low until the core has done the
access, then completes with OKAY (and ``ahb_hrdata`` for a read). At the nominal 2:1 ratio the data
phase of a lone transfer takes six ``hclk`` cycles and that of each back-to-back transfer eight,
counted from the edge that samples the address phase to the edge that samples ``ahb_hreadyout`` high.

The crossing is a four-phase request and acknowledge. The fabric side holds address, direction and
write data in registers without reset, raises the request, and waits for the synchronized acknowledge;
the core side performs the access once on the synchronized rising request and answers; the fabric
side drops the request and may raise it again only once the acknowledge has fallen.

Resets at the ports
-------------------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own clock.
Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles, ``hresetn`` low for 4 ``hclk`` cycles, with both
clocks running.

* Core reset: beats, loads, drain requests and LDPC beats sampled from the first ``clk`` edge after
  ``rst_n`` falls through the second edge after it rises are dropped, and no drain response is produced
  for them. ``det_soft_valid`` and ``ldpc_s_ctrl[0]`` are low from the second edge after the fall. Inputs
  sampled from the third edge after the rise are judged as in normal operation. A core reset ends any
  read or window and returns the top to idle. The configuration registers return to their reset values; the SRAM contents
  are kept.
* The fabric side learns of a core reset through a synchronizer of its own. While it sees the core in
  reset it answers every taken transfer with ERROR and starts no crossing, and a transfer that waits for
  the acknowledge completes with ERROR. A transfer taken within two ``hclk`` cycles after ``rst_n`` rises
  gets ERROR; one taken eight or more cycles after gets OKAY.
* While ``hresetn`` is low every taken transfer gets ERROR, and the core side sees no new request. A
  transfer whose address phase is sampled at the first or second ``hclk`` edge after ``hresetn`` rises
  also gets ERROR, and one sampled at the third is taken. A crossing in flight when ``hresetn`` falls is
  done once or not at all (the order is free); the front end then waits for the acknowledge to fall before
  its next request.
* Both resets together: each side behaves as above; no register access takes place until both have ended.

Requests that meet on one resource
----------------------------------

=====================  ======================================================================
Resource               Outcome
=====================  ======================================================================
decision memory        Loads are taken only in the open window, reads for the banks only in
                       the read and close states, so they never meet. Bank reads are served
                       round-robin, one a cycle.
record memory          One access a cycle, fixed priority: bank 0, 1, 2, 3, then the
                       sector-start clear, then the normalizer, then ``REC_ADDR`` reads. The
                       clear runs only in the start state, when no bank request exists.
sum macros             The combine pass writes them only in the read and close states, drain
                       reads come only in the open window.
wide sum macro         Release 1.7 holds sum memories 2p and 2p+1 as the low and high halves
                       of one 256 x 256 macro. The two always take the same enable, write
                       and address in the same cycle, so every write carries both halves'
                       current words and no field of either is lost. The bank's benches
                       check this rule in every cycle.
read window opening    A beat with ``rc_seg_start`` in the open window opens a read if eight
                       reads are not yet combined and ``rc_valid`` was low for the 256 cycles
                       before it. Otherwise the beat is refused.
START in read, close   The read is aborted (state abort); the new configuration and the open
                       window take effect once every bank is idle and the clear is done. From
                       release 1.5 this sets ``ERROR.ABORT``.
START in start/abort   No further effect; the configuration applied is the one in the
                       registers when the clear starts.
load and drain         Both may come in the same cycle; each is taken or refused on its own.
opening beat           A load or drain request in the cycle of the beat that opens a read is
                       still taken: the window closes for requests from the next cycle.
START and a beat       A beat in the cycle in which ``START`` reaches the window logic is refused;
                       ``START`` wins over opening a read.
core and fabric reset  See *Resets at the ports*; the order of the two releases is free.
=====================  ======================================================================
