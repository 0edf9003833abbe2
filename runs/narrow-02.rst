narrow-02: sign-off of the narrow derivative, release 1.6
=========================================================

The layouts of narrow-01 (bank-narrow-01, top-narrow-03) signed off with ``signoff run --record`` on
each configuration, then every project check with ``VARIANT=narrow``, the hand-off, CI on a fresh
clone with nothing else running, and the release run from a clean checkout.

Sign-off
--------

::

  SIGNOFF PASS rcb_bank_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rcb_top_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... die_area_um2=99451 ... setup_slack_ns=0.06487 hold_slack_ns=0.015776 ... die_aspect=1.2247 logic_power_mw=4.5252

The first bank run, before ``--record``, had failed only its record item (``runs/signoff.csv has no
row for rcb_bank_narrow``), with the same figures. Every other item passed the first time at both
levels, the new outline goals among them (die width 284.96 um, aspect 1.225, die area 99,451 um2, bank
18,546 um2).

=====================================  ====================  ====================  ====================  ====================
Figure                                 Bank 1.5              Bank 1.6              Top 1.5               Top 1.6
=====================================  ====================  ====================  ====================  ====================
setup at SS, TT, FF (func)             +83.8, +191.4,        +50.2, +184.1,        +101.5, +269.2,       +64.9, +270.5,
                                       +245.7 ps             +242.6 ps             +347.8 ps             +334.5 ps
hold at SS, TT, FF                     +36.7, +22.2, +11.5   +27.9, +19.4, +10.4   +40.0, +24.5, +13.5   +43.5, +27.8, +15.8
setup in shift mode at SS              +5,586.7 ps           +5,572.5 ps           +5,413.7 ps           +5,398.4 ps
worst setup path                       ``scan_mode`` to      ``u_invert``          ``scan_en`` to        ``u_norm`` rounding
                                       ``rec_addr``          multiplier            ``ahb_hresp`` SE      (15 full adders)
``scan_en`` to ``ahb_hresp`` SE                                                    +101.5 ps             +115.2 ps
clock latency, skew, port skew         217.2, 15.9, 8.5 ps   217.3, 22.7, 11.4 ps  374.6, 33.4, 21.5 ps  374.7, 24.7, 15.8 ps
power on the workload at TT            32.030 mW             32.001 mW             143.199 mW            143.094 mW
logic power (goal 3.3407, 4.5629 mW)   3.317 mW              3.280 mW              4.513 mW              4.525 mW
static IR drop (share)                 0.42% (1.0%)          0.39% (1.0%)          1.68% (2.0%)          1.63% (2.0%)
cell area                              3,457 um2             3,438 um2             1,982 um2             1,970 um2
wire length                            156,078 um            156,659 um            280,650 um            284,041 um
mutants                                93.3%                 93.3%                 86.7%                 86.7%
=====================================  ====================  ====================  ====================  ====================

Release 1.5's columns are its sign-off runs of ``rcb_bank_spare`` and ``rcb_top_abort``. Against the
plan's expectations (plan, *Narrow outline*):

* Logic power came out under release 1.5's in the bank (3.280 against 3.317 mW), not over it. The bank
  has two grid clusters fewer (2 spare flops and their tree branches), 27 fewer clock buffers and 18
  fewer hold cells. The top drew 0.012 mW more, inside the plan's range, with 0.038 mW left to its goal.
* The IR drop fell at both levels instead of rising by the area ratio (0.39 against 0.43% planned in
  the bank, 1.63 against 1.72% at the top). Sign-off reads the worst point, which moved with the
  placement, so the area ratio was too coarse a guide.
* The top's port skew (15.8 ps) and tree are tighter than release 1.5's, with the same latency.
* ``scan_en`` into the front end kept +115.2 ps, over the plan's +50 ps mark, so no buffer on it was
  swapped.
* The bank lost 33.6 ps of setup, mostly on its longest internal paths (the inversion's multiplier
  and the covariance loop are within 0.7 ps of each other); it kept its 10 ps setup margin in the
  flow. Flat timing reads +41.3 ps.

Project checks
--------------

Each ``make VARIANT=narrow check-*`` on the final layouts, as the clean-checkout run below gave them
(the same lines as the working build's, whose SLVT run had read an earlier top):

::

  RESULT scan rcb_bank: 4 chains of 870 to 870 flops shift 128 bits through
  RESULT four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
  RESULT flat timing: setup WNS 41.3 ps (func ss), hold WNS 11.0 ps (func ff)
  RESULT slvt: rcb_bank 3.8%, rcb_top 0.1%
  RESULT outline: bank utilization 55.0%, bank 18,546 um2, die 284.96 x 349.00 um, 99,451 um2, aspect 1.225, channels 11.98, 11.98 um, layers held
  RESULT ir split: rcb_bank 0.39%, rcb_top 1.63%
  RESULT spares bank: pass, 19 clusters, 266 gates, 25 flops, 38 ties, reach 23.6 um
  RESULT spares top: pass, 19 clusters, 266 gates, 29 flops, 38 ties, reach 20.9 um

The four-state run reads ECO 2's patched RTL, as the derivative's function is release 1.5's. The
outline check takes the slot width, the aspect as height over width, the die area and the bank's area
range as options, and the floorplan check reads the bank's outline from its settings and the top's
spine, channel and margins from its floorplan script. Each was seen to fail on bad copies of the
narrow DEFs, kept outside the repository:

::

  outline, released spare top (302.24 um wide):  FAIL  die width 302.24 um, at most 285.0
  outline, narrow top 375.00 um tall:            FAIL  die 284.96 x 375.00 um, aspect 1.316, allowed 1.0 to 1.3
                                                 FAIL  die area 106,860 um2, at most 103,500
  outline, u_bank1 moved 2 um east:              FAIL  banks in two aligned columns and two aligned rows
  outline, narrow bank 166.32 um tall:           FAIL  bank die area 19,040 um2, allowed 18,500 to 18,900
  floorplan, bank with wr_valid on the west:     FAIL  all 480 pins on M4 in the south half of the east edge (1 not, such as ['wr_valid'])
  floorplan, bank 123.12 um wide:                FAIL  outline 123.12 x 162.00 um, aspect 0.760, as BANK_OUTLINE_UM sets it (114.48 x 162.00)
  floorplan, top with rc_valid on the east:      FAIL  rc_*: 66 pins on the west edge inside the channel (1 not)
  floorplan, top 285.96 um wide:                 FAIL  die width 285.96 um from the bank's 114.48 um: ... = 284.96

The released builds' floorplan and outline checks give the same results as before. The spare check's
handling of the split front end failed on a copy of the narrow top with the northern cluster's flop
moved to a ``clk`` leaf (``every spare flop is clocked from clk, those of u_host_u_front from hclk (1
not)``).

Spine and LDPC ports
--------------------

The spine report is in narrow-01. Every crossing between the hub and the banks keeps more than 580 ps
of setup slack and 64 ps of hold slack, and the LDPC bus between its stations +626 ps. The LDPC ports
against their 625 ps budgets were timed on the spine report's extracted copies of both tops, one
corner a session, with the top's functional constraints (review N5):

============================================  ===============  ===============
Worst slack                                   Release 1.5      Release 1.6
============================================  ===============  ===============
``ldpc_n_*`` into the north station, SS       +258.6 ps        +270.3 ps
``ldpc_s_*`` out of the south station, SS     +330.3 ps        +325.0 ps
``ldpc_n_*`` into the north station, FF hold  +30.7 ps         +21.8 ps
``ldpc_s_*`` out of the south station, FF     +39.4 ps         +49.9 ps
============================================  ===============  ===============

The later south station cost its outputs 5 ps of setup, as the review expected; the input hold
margin fell by 9 ps with the north station's new placement. The script that read these figures was
a one-off session outside the repository, so they are not rebuilt by make.

CI
--

CI on a fresh clone with an empty ``HOME`` and nothing else running, at its default eight threads:

=================================================================  ============  ========
CI                                                                 Steps         Time
=================================================================  ============  ========
with the narrow steps, every variant's early sign-off in line      36 of 36      1,311 s
the variants' early sign-off runs in the background                36 of 36      1,145 s
=================================================================  ============  ========

The narrow steps took 10 to 11 s (lock and design), 17 to 20 s (bank through global placement with
its equivalence proof), 50 to 52 s (early sign-off) and 11 s (floorplan and spare check). Release
1.5's CI, timed only beside another run, already stood near its twenty minutes, so the four new steps
took it past them. The five early sign-off runs of the 900 MHz grade and the low-power, spare and
narrow builds (27 to 52 s each) now start in the background as soon as the layout that each reads is
placed and are collected at the end, beside ECO 1's and ECO 2's function checks, which already ran
there. The longest background step is ECO 1's function sign-off (657 s), which starts early and ends
before the last steps in line.

Host unit bench
---------------

ECO 1's unit-bench patch now draws offset 0x03C as ``FLOOR_COUNT`` in the host bench's random
transfers (``LAST`` and ``TOTAL`` read back, writes change nothing), and ``make eco-unit`` runs that
bench. ECO 2's bench patch was regenerated on top of it. Seeds 1 to 3 pass in both copies (``host: 177
passed, 0 failed`` in ECO 1's, 178 in ECO 2's), with 408 to 455 random transfers to 0x03C a run.
Copies of the patched RTL with ``TOTAL`` one bit low, with 0x03C answering ``ERROR``, and with a
write to 0x03C landing in ``DET_FLOOR`` each fail it (``host: 2 passed, 175 failed`` and so on); the
old bench passed the first of these. The top bench is unchanged.

Release bars
------------

``signoff run --release`` on the working build's layouts, which are the ones whose hashes the clean
run below must reproduce:

::

  SIGNOFF PASS rcb_top_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       22 of 22 items passed
  SIGNOFF PASS rcb_bank_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       15 of 15 items passed

The top's run started while the clean run below was building its layouts, and the bank's while it
ran its first sign-off, so both ran on a loaded machine; neither timed out.

Release run
-----------

Release 1.6 is commit ``209d872``. A clone of that commit, with an empty ``build/`` and ``HOME`` and
the commit not moved during the run, ran ``make signoff``:

::

  exit 0 seconds 8025

It gave SIGNOFF PASS for all twelve configurations (``rcb_bank``, ``rcb_top``, ``rcb_top_floor``,
``rcb_bank_900``, ``rcb_top_900``, ``rcb_bank_lp``, ``rcb_top_lp``, ``rcb_bank_spare``, ``rcb_top_spare``,
``rcb_top_abort``, ``rcb_bank_narrow``, ``rcb_top_narrow``), and every project check passed on every
top: 44 check and sign-off lines of the five builds and the seven checks on ECO 2's top, none failed.
The twelve final DEFs are byte for byte those of the working build that was signed off above:

============  ================================
sha256        final DEF
============  ================================
``8ee090c7``  release 1.0 bank
``f516bf0e``  release 1.0 top
``5fb894de``  release 1.1 top (ECO 1)
``689885d0``  release 1.2 bank
``92a142e8``  release 1.2 top
``4de0ba4b``  release 1.3 bank
``ab8ae3ed``  release 1.3 top
``da27125d``  release 1.4 bank (also release 1.5's)
``e4b36689``  release 1.4 top
``a2a51fb5``  release 1.5 top (ECO 2)
``ef7b6759``  release 1.6 bank
``d5f80103``  release 1.6 top
============  ================================

The ten released DEFs keep their release hashes, although the spare code in the flow's library
changed (the split of a control unit runs only when a build asks for it). The run took 8,025 s
against release 1.5's 6,840 s, the difference being the narrow build's layouts, two sign-off runs
and its checks.

Not checked
-----------

* The LDPC port slacks come from a one-off session, not from a make target. ``make ldpc-port-report``,
  added for release 1.7, now gives them: it reproduces the release 1.6 column exactly, and shows that
  the release 1.5 column was read on release 1.4's top. On ECO 2's top the four figures are +259.4,
  +331.2, +30.8 and +39.5 ps (sram256-02).
* ``make handoff VARIANT=narrow`` was run on the working build, not in the clean run; its views
  come from the same DEFs.
* The project's own equivalence run of ECO 2's netlist stays without an answer, as in abort-02; the
  narrow top's netlist was proved by sign-off's ``equiv`` and ``rtl``.
