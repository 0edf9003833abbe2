Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each
working concrete cases through it. A second round read the plan again for operational hazards. Each
finding below holds for the plan as it was; the fix is now part of the specification (*Retry combiner
plan*) and each row names the testbench run or the layout run that covers it. The last column says
what the run showed on the current design; `runs/` holds the results.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The single-port segment buffer is written every cycle of the 128-beat fill, and an estimate pass
       two beats behind collides with it 63 times a segment at two lanes.
     - serious
     - The estimate pass starts after the segment's last beat; bank schedule fill 0-127, estimate
       128-383, inversion to about 420, combine to about 680.
     - bench ``workload`` (72 segments, three reads at line rate, bit exact)
   * - R2
     - Unbounded weights: a segment 3 dB quieter than the reference gives w1 = w2 = 2, the 12-bit sum
       clips in the sixth read, and a bit-exact model clips the same way.
     - serious
     - Weights are bounded to abs(w1) + abs(w2) <= 2 by scaling both with the divider (second round,
       N2); a clipped sum sets ``ERROR.SAT``.
     - bench ``quiet``: eight quiet reads, bit exact and within the stated tolerance of the noiseless
       samples
   * - R3
     - W was never cleared: the next sector adds to the old W, and after reset W is unknown.
     - serious
     - ``START`` clears W of every record of the sector; sums and W are written while W is zero; a
       segment with W = 0 drains as zeros.
     - bench ``sectors`` (two sectors, refused segment on a first read); four-state check in every run
   * - R4
     - The covariance written back at the end of the combine pass would come after the next segment
       reseeded the loop.
     - minor
     - Snapshot at the end of the estimate pass, written through the record arbiter.
     - bench ``workload`` from read 2 on, record read-back
   * - R5
     - No exit from a read window and no idle state; a core reset mid-read lets the next segment start
       open a read as segment 0.
     - serious
     - Idle state after reset; ``START`` in a read aborts it; the configuration applies once every bank
       is idle; the quiet rule (N1).
     - bench ``abort``
   * - R6
     - The AHB port accepted a transfer while the core register file was in reset, and the write landed
       after the reset.
     - serious
     - The fabric side synchronizes the core reset state, answers ERROR and starts no crossing; its
       stages count in the core reset's minimum length.
     - bench ``crossing`` (an access in each cycle around each edge of ``rst_n``), bench ``resets``
   * - R7
     - Clock-gated units never saw their synchronous reset after power-up.
     - serious
     - The clock-gate wrapper forces its enable on while the synchronized reset is asserted.
     - four-state check in every run; bench ``resets`` (reset while the banks are idle)
   * - R8
     - Segment 0's history read wraps to decision word 2047.
     - minor
     - Positions before sector position 0 count as erased and are not fetched.
     - every bit-exact run (first segment)
   * - R9
     - The south LDPC station is at the far end of the longest clock branch.
     - minor
     - The top tree balances bank clock pins with their abstract insertion, the hub and both stations.
     - sign-off clocks and slack of both levels, and ``check-flat-timing``; all pass (``runs/``)
   * - R10
     - A 125 x 165 um bank has aspect 1.32 and cannot stack the sum macros two high.
     - minor
     - Bank about 128 x 160 um, sum macros side by side on the die-boundary edge.
     - floorplan picture and the floorplan check
   * - R11
     - The decision memory fills the spine's north half beside the north banks' pin band.
     - minor
     - North banks' buses cross the memory on M5 to M7; judged on the global-route congestion map.
     - top global route (top-10): the memory's corner is not among the congested edges; 2 tracks
       over capacity remain at bank 0's pin band, after the rows beyond the spine were cut back;
       detailed routing is clean (0 violations)
   * - R12
     - A first-read write of a whole sum word erases the neighbouring segment's sums.
     - minor
     - A sum word is always read before it is written.
     - bench ``workload``, ``segments4``
   * - R13
     - The two-lane covariance loop closes only with SLVT.
     - note
     - The loop is a carry-save sum of four terms and one carry-propagate adder (group update below).
     - placed timing at SS, SLVT share
   * - R14
     - The top's 2% IR share needs M9 feed points at 100 um or less.
     - note
     - Feed points at about 50 um.
     - sign-off ir at the top: 1.63% against its 2.0% share, 2.05% with the bank's 0.42%
       (``runs/signoff-01.rst``, ``check-ir-split``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - After an abort or a core reset the read channel keeps sending; its next segment start meets the
       only condition for opening a read, so old segments 40 to 71 become new segments 0 to 31.
     - serious
     - A read window opens only at a segment start that follows 256 cycles of ``rc_valid`` low; gaps
       inside a read are at most 255 cycles.
     - bench ``abort`` (core reset and abort with the read channel still sending)
   * - N2
     - Shifting both weights right until their sum is at most 2 gives a read of variance 24 half the
       weight of a read of variance 100.
     - serious
     - When the bound applies, both weights are scaled by 2 / (abs(w1) + abs(w2)) with the divider.
     - bench ``quiet`` (variance 100 then 24 at VREF 100, weights read back)
   * - N3
     - An erased position's wrong decision is also the history of the next two positions, whose noise
       is then off by the target taps and inflates the covariance.
     - serious
     - A position updates the covariance only if it and the two before it are not erased.
     - bench ``erasure`` (wrong decisions under erasures, covariance read back)
   * - N4
     - A segment refused on the first read is seeded on the second read from the previous sector's
       covariance, or from unknown SRAM contents.
     - serious
     - The covariance seed is ``COV_INIT`` whenever the segment's W is zero.
     - bench ``sectors``

Pin orders
----------

The change from the tool's pin assignment to fixed pin rows at both levels (plan, *Floorplan*, *Pin
order*) was reviewed in the same way, from the requirements and the plan's floorplan, interface
and integration sections only.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With a 12.000 um channel the mirrored copies' rows stand 20.088 um (418.5 tracks) from the
       north copies' rows, so the pins of two copies would lie half a track off the top's M4 tracks.
     - serious
     - None needed in the layout: the south copies already stand half a track lower and the channel is
       11.976 um (249.5 tracks). The plan now says so.
     - every bank pin of all four copies on a top M4 track (top-17 DEF); check-outline (channel)
   * - P2
     - ``hclk``, ``hresetn``, ``rst_n`` and ``clk`` at 143.29 to 143.58 um lay 3.4 to 3.7 um inside the
       decision memory's halo, so the clock trunk's first wire crossed the memory's edge.
     - minor
     - The clocks move ahead of the register bus, above the west strip (132.64 to 132.92 um).
     - top-17: hold buffers 1,060 to 959, same overflow; floorplan check
   * - P3
     - 190 LDPC pins lie over the memory and its halo, where no station flop can stand, so the plan's
       "straight down" and "without a via stack" do not hold for them.
     - minor
     - The plan states the split station, the M6 turns into the strips and the station's port buffers
       in its region.
     - top-12 record; spine-01 (LDPC wire and delay per bit)
   * - P4
     - The spine estimate puts the north-to-south LDPC run on M6, a horizontal layer, and gives it two
       or three repeaters for about 220 ps, which is one repeater's worth.
     - note
     - The plan keeps the estimate as made and states the error; spine-01 gives the routed figures.
     - spine-01
   * - P5
     - The bank row's 4 um start is credited with the corner's congestion drop, but the same run also
       cut the group gaps from 16 to 12 tracks.
     - note
     - The plan credits the two changes together and says they were not tried apart.
     - top-11 record (top-13, top-15)
   * - P6
     - The pin files do not give the track phase, the pin depth or each pin's clock, and the test file's
       two groups overlap the fabric row in first and last offsets.
     - note
     - The integration notes give the track grid, the pin size, the clock of each interface and both
       groups of the test file separately.
     - integration notes, *Pins*
   * - P7
     - The plan called the control and status group static or slow, but ``abort``, ``seg_done``,
       ``idle`` and the event pins are single-cycle signals.
     - note
     - Corrected; they keep the full one-cycle budget and no exception.
     - signoff slack and exceptions (no exception on them)

ECO 1: floor count
------------------

The floor-count register of release 1.1 and the ECO that makes it (plan, *ECO 1*; interface,
*Registers*) were reviewed in the same way, from the requirements, the plan and the interface note only,
before the stage was run for the record.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan said the netlist update keeps every gate whose signal already exists. Taken literally,
       the read multiplexer's bits for index 15 and the front end's offset check would stay as in
       release 1.0, so 0x03C would still get ERROR.
     - serious
     - Reworded: every input whose function changed gets its new cone, and the released gates left
       without a load are removed and listed under ``[frozen]``.
     - sign-off ``equiv`` and ``rtl`` of ``rcb_top_floor``; ``make eco-equiv``, which also fails the
       released netlist against the patched RTL (eco-01)
   * - E2
     - Adding flops to the nearest clock leaf has no limit. 37 flops on one or two hub leaves would
       delay them by some 35 ps and take that from the hold of released paths into the drain stages.
     - serious
     - A leaf takes at most six new flops, so they spread over ten leaves. The released sinks of those
       leaves arrive at most 3.8 ps later at SS and 2.4 ps at FF, and sign-off times every released
       path again.
     - ``make eco-leaf-report``; sign-off ``slack`` and ``clocks`` of ``rcb_top_floor``; check-flat-timing
       on the ECO'd top (eco-01)
   * - E3
     - ``START`` in the cycle in which the close would count the read could be read as counting the read
       or as aborting it.
     - minor
     - Stated in the interface note: ``START`` wins, the read is aborted and not counted.
     - unit bench ``tb_floor_close`` (``make eco-unit``): the window and the counter together, ``START``
       in the counting cycle, one cycle before and one after; seen to fail on two broken copies
   * - E4
     - The goal of at most 262 added cells did not say whether refilled fill and decap cells count.
     - minor
     - They do not (sign-off counts logic cells); the plan says so, and gives the order of the steps.
     - sign-off ``frozen`` and ``goals`` (184 added)
   * - E5
     - The plan called ``TOTAL`` the floored segments of the sector, which reads as distinct segments
       (0 to 72); the interface note sums ``LAST`` over the reads (0 to 576).
     - minor
     - The plan now says "the sum of that count over the sector's reads".
     - bench ``ldpc`` (``TOTAL`` 576 after eight reads of 72)
   * - E6
     - Repair on the ECO's nets could resize a released driver.
     - minor
     - Every released cell is held by ``set_dont_touch`` through repair; new loads on a released net are
       buffered off it.
     - sign-off ``frozen`` (0 resized, 0 moved)
   * - E7
     - The scan rule could put a ``clk`` flop on the ``hclk`` chain.
     - note
     - The chain is chosen among ``clk`` flops only.
     - check-scan on the ECO'd top (chain 17, 841 flops)
   * - E8
     - The floor-count table left the event one cycle before a load open, implied that an event changes
       the fields, and the bank's *Events* paragraph and the plan's reset list were stale.
     - note
     - All reworded.
     - unit bench of the floor counter
   * - E9
     - Firmware cannot tell the releases apart by ``ID``, and reads ``LAST`` and the read number from two
       registers.
     - note
     - The interface note gives the probe (0x03C gets ERROR from release 1.0) and the read order.
     - none needed

The unit bench written for E3 showed one more gap. The close state lasts past the cycle that counts
the read, until the normalizer's reciprocal is ready, so a ``START`` one cycle later aborts a read that
is already counted. The interface note now says that the count then stands; the same bench checks it.

900 MHz grade
-------------

The plan's section on the grade (plan, *Speed grade 900 MHz*) was reviewed from the requirements, the
grade's own requirements and that section only, before its results were recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan named the synchronized reset (+159 ps) as the tightest crossing of the bank boundary. The
       static scan ports come first: ``scan_in`` into a bank's scan input read +14.1 ps at 1.111 ns,
       and the bank's ``scan_en`` tree kept only 5 ps of its 404 ps on the 800 MHz layout.
     - minor
     - The plan names both. ``scan_en`` has a top budget of its own (300 ps), and the bank's repair
       must widen its tree's margin.
     - sign-off ``slack`` of both grade levels: the bank's ``scan_en`` into its clock gates +85.7 ps,
       the top's ``scan_in`` into a bank +53.0 ps (grade900-01)
   * - G2
     - The one allowed useful skew, an earlier clock for ``leak_select``, would help the loop by 7 ps at
       most (the loop register to itself is the next path), and its flops sit behind the estimate
       unit's clock gate, whose test-enable check from ``scan_en`` would pay the skew.
     - serious
     - No useful skew at all; the loop closes by the netlist built for 1.111 ns and repair.
     - bank sign-off ``slack`` and ``clocks`` (loop +59.8 ps, grade900-01)
   * - G3
     - A 10 ps repair margin is only an aim. A bank signed off at +3 ps would read -6 ps flat, since flat
       timing read the loop 9.4 ps worse than the bank alone at 800 MHz.
     - serious
     - The grade's bank is released only with at least +10 ps at SS in its own sign-off, and flat
       timing runs on the grade's top.
     - bank sign-off setup +54.9 ps; check-flat-timing on the grade +46.9 ps
   * - G4
     - The segment buffer class starts at an SRAM, whose access time SLVT cannot shorten, and the plan
       gave it no means.
     - minor
     - The plan says that the noise arithmetic after the macro is what the netlist and repair shorten.
     - bank sign-off ``slack`` (segment buffer to noise +65.6 ps, grade900-01)
   * - G5
     - The crossing bounds shrink with the core period, and a reset length counted in core cycles gets
       11% shorter in time at the grade.
     - minor
     - The plan adds the AHB crossings (+303 ps at 1.111 ns) and the core reset's minimum length
       (16 cycles, 17.8 ns, against 7.5 ns that the fabric side needs).
     - sign-off ``crossings`` and ``slack``; the top bench's ``resets`` and ``crossing`` runs at
       ``+period_ns=1.111``
   * - G6
     - A stop at 20% SLVT "at placement" could never fire, since SLVT comes mostly from repair after
       the tree, at global route and in the final stage.
     - note
     - Every stage's report gives the share, and the stop applies at any stage.
     - stage reports; check-slvt on the grade (bank 4.9%, top 2.4%)

Power recovery at 800 MHz
-------------------------

The plan's section on the power recovery (plan, *Power recovery at 800 MHz*) was reviewed from the
requirements and that section only, after the bank's trial builds and before the release builds.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The synthesized gates put about half the bank's flops behind a gate, port registers included, and
       the plan kept the released tree. Either the port registers' arrival moves, or the tree adds delay
       everywhere, and both change the bank's views that the top is balanced against.
     - serious
     - The plan says that each level's tree is built anew by the released script and gives what moved:
       the bank's insertion in the fast view rose from 115 to 129 ps, and the top's capture registers
       were clocked about 40 ps later, which took its hold cells from 959 to 1,871. Port skew, flat
       timing and the hold cells' power are in the figures.
     - sign-off ``clocks`` and ``slack`` of both low-power levels; check-flat-timing; lp-02
   * - L2
     - The top needs -0.507 mW; the gated bits in idle units are worth about 0.36 mW, and the named
       fallbacks (4-bit sets, an activity-weighted synthesis) each add at most about 0.1 mW.
     - serious
     - Top trials at 16 bits (4.657 mW) and with the activity-weighted synthesis (4.571 mW) were run
       before the release build. The third attempt weights power ten times against area, since the top's
       logic fills under 2% of its core: 26 gates over 653 bits, 4.477 mW.
     - lp-02 (top-lp-02 to top-lp-05)
   * - L3
     - The downsizing estimate took in the port buffers, which the plan leaves as released.
     - minor
     - Corrected to the datapath gates. The step was tried on the routed bank and gained 0.005 mW for 45 ps
       of slack, and changed nothing at the top, so it was taken out.
     - lp-01 (bank-lp-06), lp-02 (top-lp-01)
   * - L4
     - The trials cannot choose between 8, 16 and 32 bits: the differences lie within what the tree
       changes from build to build.
     - minor
     - The plan gives the trials by group and says that 16 bits is the best of near equals, decided by the
       tree.
     - lp-01
   * - L5
     - An enable path ends at the gate's clock pin, earlier than its flops', which synthesis does not see.
     - minor
     - Sign-off times the kit gate's setup and hold at both corners; the bank must still sign off at
       +10 ps.
     - sign-off ``slack`` of rcb_bank_lp (lp-03)
   * - L6
     - The SLVT share rises as the netlist shrinks, and the plan did not state the released shares.
     - minor
     - Released shares stated (3.7% and 1.2%), and every stage reports the share.
     - check-slvt on the low-power build
   * - L7
     - Holding the outline while the netlist shrinks takes utilization below the 52% target.
     - minor
     - Stated: 53.3% on the release build, so the target still holds without added logic.
     - check-outline on the low-power build
   * - L8
     - CI never proves a netlist with synthesized gates.
     - minor
     - CI runs the low-power bank through global placement with its early sign-off; sign-off's own
       equivalence check proves both low-power netlists with their gates. The CI equivalence proof stays
       on the released bank's flow.
     - sign-off ``equiv`` of both low-power levels; CI ``lp-bank-early``
   * - L9
     - The gated clocks' activity must come from the netlist, not the RTL.
     - minor
     - Sign-off takes activity from a gate-level run of the same workload on each final netlist, stated
       in the plan.
     - sign-off ``power`` (annotated pins) of both low-power levels
   * - L10
     - The order of the fallbacks was stated two ways.
     - note
     - Stated once.
     - plan
   * - L11
     - The bank's hold chains added up to 1,003, not 1,007.
     - note
     - The four chains that end at other gates are named.
     - plan
   * - L12
     - The top's frozen reference was unclear, since it is rebuilt from the ECO 1 copy.
     - note
     - The plan says that ECO 1 kept the top's pins, so release 1.0's routed DEF holds them.
     - sign-off ``frozen`` of rcb_top_lp

Spare cells
-----------

The plan's section on spare cells (plan, *Spare cells*) was reviewed from the requirements and that
section only, after the placed spare bank had been checked for equivalence and before any layout run
that decided something.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 23 spare flops at the top cost 26 to 29 uW of the 86 uW margin, and the tree varies by up to
       0.1 mW between builds; taking out the 14 grid flops wins back only 16 to 18 uW, and could break
       the reach to ``u_floor_count``.
     - serious
     - The plan says that a spare can cost a tree branch of its own, that the first spare bank gives the
       measure, that a miss is first traced in the tree by sinks and buffers, and that flops leave grid
       clusters only where the check's reach still holds.
     - spare-01 (power by class against release 1.3), sign-off ``goals`` of both spare levels
   * - S2
     - A fix that needs a new signal across the bank's boundary (a top register bit that gates a bank's
       estimate start) needs a new bank port, which the frozen pins forbid.
     - serious
     - No spare port is added: release 1.4 keeps release 1.0's bank pins, which the chip's top wiring
       and the four copies share. The plan lists such fixes as out of reach of spares.
     - plan (a limit, no run)
   * - S3
     - Full scan means every flop that a fix uses must join a chain in metal; the plan offered the scan
       flop's ``SE`` multiplexer as a functional multiplexer, which stops it shifting, and left polarity,
       leaf and hold of the new links open.
     - serious
     - The ``SE`` use is dropped. The plan gives the link (``QN`` to ``SI``, ``scan_en`` to ``SE``, on or
       next to the spare's own leaf), says that the chain and patterns are made again, and that the links'
       hold in the shift mode at FF is part of the fix's sign-off.
     - plan; the fix's own sign-off (next release)
   * - S4
     - With ``QN`` only, the register-field recipe (AO22 write multiplexer fed back from ``QN``) flips the
       bit every cycle, and the pipeline flop inverts its pulse.
     - minor
     - The recipes store the inverted value (OA22 multiplexer, NAND2 with the active-low reset into
       ``D``) and put an INV after a pipeline flop.
     - plan
   * - S5
     - No spare flop is on ``hclk``, so a fix in the register bus's front end has no flop on its clock.
     - minor
     - The front end (``u_host.u_front``) gets a control cluster whose three flops hang on the ``hclk``
       tree; the check holds its registers within 60 um of them (the first top measured 54.3 um to
       ``ahb_hresp`` at the north pins, past the 25 um first planned).
     - spare-01, check-spares
   * - S6
     - A compare changed across a power of two (63 to 64) touches seven bits and takes more than a
       cluster.
     - minor
     - The row is limited to three bits; a change across a power of two delays the compare's result by a
       spare flop instead. The claim that a region carries two fixes at once is dropped.
     - plan
   * - S7
     - After a first fix the check's demand that every spare be tied and free fails, and a prefix query
       such as ``spare_u_drain_`` also matches ``spare_u_drain_seq_``.
     - minor
     - A later fix hands the check the spares that it used; queries name a cluster in full. The two names
       are at different levels here.
     - plan (next release)
   * - S8
     - One tie cell drives 27 inputs on a ``dont_touch`` net, against a fanout limit the plan did not
       state.
     - minor
     - Neither the Liberty nor the constraints set a fanout limit; the load is about 22 fF against the tie
       cell's 46 fF, and sign-off's electrical check holds it.
     - sign-off ``electrical`` of both spare levels
   * - S9
     - Equivalence and CI's unconstrained-endpoint rule had no stated result with 50 extra registers.
     - minor
     - The placed spare bank was proved equal to the RTL before the first layout run, and sign-off's
       ``constrained`` check passes with the tied inputs read as constants.
     - CI ``spare-bank-flow``, ``spare-bank-early``; sign-off ``equiv``, ``rtl``, ``constrained``
   * - S10
     - At the top a tile's corners lie 27.3 um from their centres, so the 25 um reach holds only by
       measurement.
     - note
     - The plan says so, and the check fails a miss on the routed level.
     - check-spares
   * - S11
     - A cluster placed at the nearest free point of a tile on a macro overlaps the halo or the pin strip.
     - note
     - A cluster's point is chosen where the whole block (4.8 by 1.2 um) is free, and the check fails a
       spare in a halo or a pin strip.
     - check-spares, CI ``spare-floorplan-check``
   * - S12
     - The base of the utilization figure was unclear.
     - note
     - The plan states it: cells and macros over the core, as the flow and the floorplan check report it.
     - plan

ECO 2 in metal only
-------------------

The plan's section on ECO 2 (plan, *ECO 2 in metal only*) was reviewed from the requirements and that
section only, after the first trials of the stage and before the layout that decided it was recorded.
The reviewer found the equation for ``D``, the read term, the gate table pin by pin, the polarity of
``QN``, setup against the period, the crossing bound, the chain's inversion count, the splice and the
tie nets sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare check was said to hold spare flops "on the clock root", so the used flop seemed to sit
       on the root net, early by the leaf's insertion, which would take the insertion off the hold of
       its links; moving its clock pin would reroute a net with wire above M4 and change the tree.
     - serious (in the text)
     - No fault in the layout: release 1.4's tree builder made every spare flop a sink, and the used
       flop already hangs on the ungated leaf ``clknet_leaf_18_clk``; "clock root" meant the clock port
       that the leaf traces to. The plan now says so, every figure includes the real arrival, and the
       spare check still traces a used flop's clock to ``clk``.
     - ``[frozen]`` ``clock_tree`` (0 changes), spare check, endpoint report (abort-02)
   * - E2
     - Only the new paths had figures. The fan-outs of the tapped nets (every configuration write
       through ``_04279_``, the reset tree's root, ``u_write_bus.abort`` behind 47 um more wire, the scan
       enable ``net2143``) were not compared with release 1.4, and hold was given at FF only.
     - minor
     - A report of the worst setup at SS and hold at SS and FF over every endpoint in the fan-out of
       every touched net, both modes, before and after (``make VARIANT=spare abort-endpoint-report``).
     - abort-02, sign-off ``slack``
   * - E3
     - The text had "cleared by the core reset, with the set winning", which reads as an abort in a reset
       cycle setting the bit; the gates give 0 there, because the abort tap is gated by reset.
     - minor
     - The text now gives the order: reset, then set over a clearing write. The RTL and the gates
       already had it.
     - sign-off ``equiv`` and ``rtl`` against the patched RTL, the bench's reset checks
   * - E4
     - ``[frozen]`` holds M5 to M9 and V5 to V9 only and counts rerouted nets, so a V4 cut or a moved
       M3 wire on a net outside the plan would pass sign-off.
     - minor
     - A V4 cut needs an M5 pad, which is held. ``flow/eco/changed_nets.py`` now fails the stage unless
       the changed nets are exactly the plan's; it was seen to fail on a plan without ``net2143`` and on a
       DEF with one segment of ``_04007_`` moved by one track. The GDS layer report lists V4 as well.
     - the stage, abort-02, ``make VARIANT=spare abort-layer-report``
   * - E5
     - If a later run failed to pair the spare flop with ``error_abort`` by name, storing the bit
       inverted in the RTL would not help.
     - note
     - Sign-off pairs registers without names here (all 2,529 proved). The fallback stands as written.
       The project's own equivalence run ends without an answer on this netlist, and is listed as unmet
       (abort-02).
     - sign-off ``equiv`` and ``rtl``, ``make VARIANT=spare abort-equiv``
   * - E6
     - One run record was cited for the failed first trials and for the figures of the planned taps.
     - note
     - abort-01 records the trials and the setup trace, abort-02 the layout with the planned taps.
     - abort-01, abort-02
   * - E7
     - The routing layers were given as M1 to M4 in one place and M2 to M4 in another.
     - note
     - Wires on M2 to M4 and vias down to the pins on M1, stated once.
     - the splice's layer check
   * - E8
     - Chain 16 grows from 816 to 817 flops and now arrives inverted, so release 1.4's chain list and
       patterns no longer fit.
     - note
     - The integration notes give release 1.5's chains, and the patterns are made again from the ECO's
       netlist.
     - check-scan on the ECO'd top
   * - E9
     - The setup trace said the netlists were the same, though release 1.4 adds spares, and 130.7 ps of
       slower buffers did not add up to the 93.7 ps lost.
     - note
     - The synthesized netlists are the same; the rest of the difference is faster hold cells, less
       wire, the port, an earlier launch and a longer setup time, now itemized.
     - abort-01 (trace)
   * - E10
     - No bench case was named; a same-cycle abort and clear cannot be reached from the ports, and
       antennas on the 77 um and 47 um wires were not judged.
     - minor
     - The patched top bench tests every row of the outcome table in its reachable form and the
       register host's unit bench the same-cycle rows. Sign-off has no antenna rules for the kit, so the
       router's own antenna cure is all that judges them.
     - patched bench and unit bench, abort-02
   * - E11
     - "Two runs give the same DEF" depends on the router's thread count.
     - note
     - Layout stages run at the flow's eight threads; the claim is made at that count.
     - abort-02

Narrow outline
--------------

The plan's section on the narrow derivative (plan, *Narrow outline*) was reviewed from the
requirements and that section only, after the section was committed and while the first layouts of
both levels ran. The reviewer found the die width, height, aspect and area against the limits, the
bank's outline and utilization, the macro fit and pin band, the decision memory's room, the drain
latency, the two LDPC stations and the IR split sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The bank keeps 750 ps outside on its outputs, which leaves 460 ps inside after the 40 ps
       uncertainty, yet the drain return's 504 ps of bank clock to output plus 750 ps exceeds the period.
     - serious (as reported)
     - No fault: the 504 ps is counted from the bank's clock pin and holds its 217 ps insertion, and
       sign-off counts the budget from the mean arrival at the port registers, which leaves about
       290 ps of the 460 ps. The plan now says so.
     - sign-off ``slack`` of ``rcb_bank_narrow``, flat timing (narrow-02)
   * - N2
     - Both pin edges in each pair's gap carry a 4 um hold strip, so the pair logic keeps 9.72 um of
       17.72 um, 31% less room, not 20%; scaled, release 1.5's tightest GCell (102%) comes to about 127%.
     - minor
     - The plan gives the true figure, a pass criterion (no routing violations, at most 1% of the die
       over 100% at global route) and the fallback (full-density 2 um strips in the gaps).
     - global route of the narrow bank: tightest GCell 111%, 0.4% of the die over 100%, no routing
       violations (narrow-01)
   * - N3
     - The wire model does not reproduce release 1.5's routed LDPC bus (3 / 3 / 4 repeaters and about
       400 ps against 3 / 4 / 5 and 497 ps), so the release 1.6 column was not the model's output, and
       11 um more at the routed slope costs about 45 ps, not 15.
     - note
     - The column is now labelled as release 1.5's routed figure plus the model's increment, about
       45 ps, and about +560 ps of slack.
     - ``make VARIANT=narrow spine-report`` (narrow-01)
   * - N4
     - The reference's wire values are 0.439 ohm and 0.171 fF per um, far from the plan's 24 ohm.
     - note
     - The values are the kit's for the routed layer mix; only the method is taken from the reference.
       The plan says so.
     - document
   * - N5
     - The trunk's added delay (2 and 4 ps) has no basis; the model gives about 5 and 10 ps. The same
       delay comes off the south station's 625 ps output budget, which the plan did not quote.
     - note
     - Figures taken from the model; the run record gives the ``ldpc_s_*`` output slack.
     - top sign-off and port-skew report (narrow-02)
   * - N6
     - 400.9 to 438.0 ps around a 422.6 ps mean is 21.7 ps from the mean, not the 21.5 ps quoted.
     - note
     - The 21.7 ps is the flow's report; sign-off's 21.5 ps comes from its own extraction. The plan
       names both.
     - top sign-off ``clocks`` (narrow-02)
   * - N7
     - The IR scaling used the top's 2.7% for the bank, whose die shrinks by 1.8%.
     - note
     - Corrected; the figure barely moves.
     - sign-off ``ir`` of both levels (narrow-02)
   * - N8
     - The ``scan_en`` budget lists no uncertainty term and fits release 1.4 but misses release 1.3's
       slack by about 35 ps.
     - note
     - The plan says that release 1.4's terms add up to its slack with no uncertainty on this bound and
       that the terms carry about 35 ps.
     - top sign-off ``slack`` (narrow-02)
   * - N9
     - The area outside the banks falls by 5.3% (the insets lose 2,172 um2) while the top gains
       repeaters, and the plan gives no placed area or density for the top.
     - note
     - Measured: the narrow top places at 81.6% utilization after global placement against release
       1.5's 81.0% after the ECO stage, and routes without violations.
     - top placement and route (narrow-01)
   * - N10
     - Small slips: release 1.5's inset is 9.72 um, its macros start at 68.28 um, the room gained below
       the macros is 390 um2, and the read channel's wires shrink by 8.64 um.
     - note
     - Corrected in the plan.
     - document

Sum memory of 256 x 256
-----------------------

The plan's section on the derivative with two ``fakeram7_256x256`` a bank (plan, *Sum memory of 256 x
256*) was reviewed from the requirements, that section and the RTL it describes, after the section was
committed and while the first bank was laid out. The reviewer ran one combine unit into four 256 x 128
memories and an identical one into two wide pairs wired as in the patch, at both lane counts: every
segment on a first and a later read, 40 aborts in a write cycle and 40 in a read cycle, and 400 drain
reads, with the memories compared after every pass and the pairs compared in every cycle. That bench
found no difference, and a wrong pairing ((0, 2) and (1, 3) at two lanes) failed it. The access
pattern, the address map, the drain's nine cycles, the gap's geometry and the spare tile table held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``runs/bank_arcs.py`` does not match a pin name with a digit before the bracket, so the six
       ``cfg_tap*`` and ``cfg_cov*`` buses are counted under other groups, and it keeps only the largest
       clock to output, while the top's hold margin rests on the smallest at FF.
     - minor
     - The pattern takes digits, delay and constraint tables are read apart from transition tables, and
       each output group gives its smallest and largest clock to output. Both corners' views are
       compared.
     - ``runs/bank_arcs.py`` on both corners (sram256-01)
   * - M2
     - The wide macro's clock to output is 218 ps at every load; 9 to 227 ps is its output transition.
       Its view is typical only, which the section did not say.
     - minor
     - Corrected in the plan; the conclusion (the same timing model as the 256 x 128) stands.
     - document; sign-off notes the typical-only views
   * - M3
     - The routing fallback, a 2 um placement blockage, frees neither M1 nor M2: the followpin rails
       stay under every row, and a blockage does not cut rows.
     - minor
     - The fallback is now a wider halo on the pin side, which stops the rows and their rails. It was not
       needed.
     - global route of the bank: 0.3% of the die over 100%, no routing violations (sram256-01)
   * - M4
     - The worked example of a segment starting in word 12 gave cycles that match neither lane count.
     - minor
     - The plan gives both sequences, as traced in the simulator.
     - the reviewer's trace; the pair checker in the bank benches
   * - M5
     - The edge holds 523 signal pins, not 525 (the supplies are bars across the macro), so 1,227 M4
       tracks stay free, not 1,238.
     - note
     - Corrected in the plan.
     - document
   * - M6
     - The utilization figures mixed the macros' Liberty and LEF areas. With the LEF footprints, as the
       floorplan script counts them, the rule gives 122.04 x 152.28 um (18,584 um2), inside the locked
       range, and the cells and macros fill 50.6% of the core.
     - note
     - Corrected in the plan. The outline is fixed, so the layout does not change.
     - floorplan log, check-outline (sram256-02)
   * - M7
     - The margins quoted for the top's crossings (580 and 64 ps) are release 1.6's; release 1.5's are
       575 and 60 ps.
     - note
     - Corrected in the plan; the top is timed with the new bank.
     - sign-off of ``rcb_top_sram256``, flat timing (sram256-02)
   * - M8
     - The reason given for a higher IR drop (load concentrated at corner pins) is wrong: the supply
       bars cover the macro, and 6.0 mW over 2,793 um2 is the 256 x 128's power density. The 6.0 mW is
       an assumption of the limits, not a figure of the requirements.
     - note
     - Corrected in the plan, which now expects about 0.42%.
     - sign-off ``ir`` of the bank (sram256-02)
   * - M9
     - The pair checker can fire only if the RTL's lane mapping is edited, cannot run on netlists, where
       the odd memories' controls are gone, and does not look at the data.
     - note
     - It stays as an RTL guard. The data are checked by the bank's unit bench against its preloaded
       sums and by the bank and top benches on RTL and netlists (sign-off ``bench`` and ``gatesim``).
     - ``make sram256-unit``, sign-off of ``rcb_bank_sram256`` (sram256-02)
   * - M10
     - The top is reused with ``fakeram7_2048x39`` and ``fakeram_256x64``, and the section did not say
       that the third chip's memory set holds them.
     - note
     - The plan and the integration notes state it as a condition of the release.
     - document

Speed grade 1 GHz
-----------------

The plan's section on the 1 GHz grade (plan, *Speed grade 1 GHz*) was reviewed from the requirements,
that section, the functional constraints and the grade's limits, after the section was committed and
while the first layouts ran. The reviewer timed release 1.2's and release 1.4's layouts again at
1.0 ns with the grade's constraints, at SS with their SS parasitics and at FF with release 1.4's fast
views, and recomputed the IR drop, the power goals and the drain latency, which held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The north LDPC input is limited by too much hold delay, not by its budget. On release 1.4's top,
       ``ldpc_n_data[178]`` keeps +50.2 ps of hold at FF behind 255 ps of delay cells at SS, and +12.7 ps
       of setup at 1.0 ns. On release 1.2's, all 255 failing bits keep 48 to 71 ps of hold at FF. The
       plan's remedy, a later clock on the station, loses about 0.84 ps of setup for each ps moved,
       since a hold cell costs 2.5 times its FF delay at SS and the clock path 1.66 times.
     - serious
     - The path is judged on each bit's FF hold and SS setup. The remedy is a hold trim on the
       ``ldpc_n_*`` paths in the ECO stage, and the station's clock is not moved. LDPC is no SLVT class.
     - ``make GRADE=1000 ldpc-port-report`` and ``grade-paths`` on the grade's top (grade1000-01)
   * - F2
     - On release 1.4's layout ``scan_en`` also fails into the south banks' pins (-16.9 and -14.3 ps)
       and, in the bank, into the inversion unit's clock gate (-10.5 ps), which the plan did not list.
       Release 1.2's tree passed both.
     - minor
     - Listed, with the split of the budget (300 ps outside, at most 290 ps of spine, 360 ps in the bank).
       The test protocol's dead time after scan_en falls is in the integration notes.
     - sign-off ``slack`` of both grade levels, ``grade-paths`` (grade1000-01); document
   * - F3
     - Two failing bank classes were missing from the plan's table: the noise former and lane products
       (-152.2 ps, 86 endpoints, on release 1.4's bank) and ``scan_mode`` through the reset bypass
       (-16.7 ps), although the bank's constraints said that ``scan_mode`` has no load there.
     - minor
     - Both added to the table and the SLVT classes. ``scan_mode`` keeps the data budget, since only
       the bank's own sign-off times it, and the constraint comment is corrected.
     - ``grade-paths`` on the grade's bank (grade1000-01)
   * - F4
     - The loop's arithmetic was not the reports': release 1.2's worst loop path is 16 cells and
       986.5 ps (74% RVT), release 1.4's 21 cells and 1,078.8 ps, not 25 stages of 40 ps. Two RVT full
       adders to SLVT, or three to LVT, close release 1.2's. A netlist like release 1.4's would put 42%
       of the bank's cells on paths under +10 ps and trip the 20% stop.
     - minor
     - The plan now takes its figures from the reports, prefers LVT where it suffices, and reads the
       cells under +10 ps after placement as the first test of the SLVT estimate.
     - SLVT by class from ``grade-paths`` and ``check-slvt`` (grade1000-01)
   * - F5
     - A hold cell costs 2.5 times its FF delay at SS, not twice, and release 1.4's worst loop path
       ends in a 39.3 ps hold cell that hold does not need.
     - minor
     - Corrected in the plan. The loop's hold cells are read in the grade's worst paths.
     - hold cells per level (grade1000-01)
   * - F6
     - The ``scan_en`` exception and the chain ends' 300 ps are sound, but a capture in the fabric
       domain must come at least 2.5 ns after ``scan_en`` changes, which was written nowhere, and a
       comment gave 340 ps for 335 ps.
     - note
     - The condition is in the integration notes (*Release 1.8*), and the comment is corrected.
     - document
   * - F7
     - The section cited a loop trace that the review could not find, the reset length cited 7.5 ns
       where about 13 ns must be cleared, and the bank's constraints kept a comment of 750 and 460 ps.
     - note
     - The trace is in run record sram256-02 (*Covariance loop slack*). The reset figure and the comment
       are corrected; 16 ``clk`` cycles (16 ns) still cover 13 ns.
     - document; the benches' reset runs at 1.0 ns (sign-off ``bench``)

Changes made while writing the specification
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - Review
   * - Covariance update per group of ``LANES`` positions, with the leak expanded to second order.
     - Exact per-position floors would chain two carry-propagate adders a cycle at two lanes. The group form
       keeps one. At two lanes the expansion is exact apart from the floors; at four lanes the dropped
       terms move the steady state by about 2^-2L (0.02% at L = 6). The result depends on ``LANES``, which
       the model takes as a parameter.
   * - Noise clipped at -511.
     - Keeps the squares below 2^18, so the loop register fits 28 bits and the record 21 bits.
   * - ``seg_done`` counting instead of a ready signal from the bank.
     - A ready flag would lag the bank's state by the pin registers, and short malformed segments can
       reach the same bank four beats apart. The top counts segments sent minus done.
