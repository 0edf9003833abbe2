# Kerala-RCB: TDMR retry combiner

The retry combiner rebuilds a failed hard-disk sector from up to eight re-reads taken with the two
readers of a TDMR head. For every 512-position segment it estimates the readers' noise covariance
from the detector's decisions, inverts it into two combining weights, adds the weighted read into a
running sum, and drains the normalized sector to the detector as 8-bit soft samples. It is built in
ASAP7 at 800 MHz as four copies of a hardened partition (`rcb_bank`) placed 2x2 around a central spine
that holds the top level (`rcb_top`), with 26 SRAM macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip's integration notes and hand-off views in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![The routed top level: four banks 2x2 around the spine, decision memory in the north half of the spine](doc/images/rcb_top.png)

## Status

Signed off and released as 1.4: release 1.3's low-power build at 800 MHz laid out again at both levels
with spare gates and flops for metal-only fixes, with the same RTL, outline and pins. `make signoff`
from a clean checkout gives SIGNOFF PASS for `rcb_bank`, `rcb_top` (release 1.0's top),
`rcb_top_floor` (release 1.1, the ECO'd top), `rcb_bank_900` and `rcb_top_900` (release 1.2, the
900 MHz grade), `rcb_bank_lp` and `rcb_top_lp` (release 1.3), `rcb_bank_spare` and `rcb_top_spare`
(release 1.4), and passes every project check on every top (`runs/spare-02.rst`). Releases 1.0 to 1.3
stay buildable and signed off from the same checkout, with byte-identical layouts. The partition is
verified on its own ports by its testbench in `tb/bank`; the top's testbench and the clock-gate bench
count beside it for coverage and mutants.

## Release 1.4

Release 1.4 is commit `526070c`, built and signed off from a clean checkout in `runs/spare-02.rst`;
later commits change only the README and run records. It is release 1.3
with spare cells placed at both levels, as the base from which later fixes are made in metal only
(plan, *Spare cells*), and its views replace release 1.3's in the chip. `make VARIANT=spare` builds it
under `build/spare/`: after global placement the flow puts a cluster of 14 spare gates (LVT inverters,
buffer, NAND2, NOR2, AND2, OR2, AO22, OA22, XOR2, XNOR2 and a tie-high) and one scan flop on each tile
of a grid over the standard-cell area, and a cluster with three flops at each control unit. Every
input is tied low through the cluster's own tie cells, every output is left open, the gates are
`dont_touch`, and the flops hang on the clock tree off the scan chains (the register bus front end's on
`hclk`). `checks/spare_check.py` reports each routed level's spares and holds them to the kit, the count
made at placement and a reach of 25 um from every control register; CI holds the placed partition to
it. The sign-off configurations `signoff/rcb_bank_spare.toml` and `signoff/rcb_top_spare.toml` keep
release 1.3's benches, `[frozen]` tables and logic-power goals; `signoff run --release` passes on both.

![The spare top: the spine's spare clusters ringed in yellow](doc/images/rcb_top_spare.png)

| figure | bank 1.3 | bank 1.4 | top 1.3 | top 1.4 |
|---|---|---|---|---|
| spare clusters (grid, control) | | 18, 3 | | 14, 4 |
| spare gates, flops, tie cells | | 294, 27, 42 | | 252, 26 (3 on `hclk`), 36 |
| farthest control register from a spare of each kind | | 20.3 um | | 23.7 um |
| power on the workload at TT | 31.920 mW | 32.030 mW | 142.723 mW | 143.199 mW |
| logic power (goal: at most 3.3407 and 4.5629 mW) | 3.206 mW | 3.317 mW | 4.477 mW | 4.513 mW |
| logic by group: clock, sequential, combinational | 0.717, 1.460, 1.029 | 0.810, 1.479, 1.028 | 0.903, 1.864, 1.710 | 0.919, 1.884, 1.709 |
| spares' own power: flops, their own tree buffers, gates and ties | | 0.026, 0.021, 0.0003 mW | | 0.024, 0.007, 0.0003 mW |
| setup at SS, TT, FF | +64.0, +182.8, +245.0 ps | +83.8, +191.4, +245.7 ps | +165.3, +292.9, +355.1 ps | +101.6, +269.3, +347.5 ps |
| hold at SS, TT, FF | +25.6, +18.5, +11.5 ps | +36.7, +22.2, +11.5 ps | +41.7, +24.7, +13.1 ps | +40.0, +24.5, +13.5 ps |
| flat timing, setup (SS) and hold (FF) | | | +60.3, +11.9 ps | +81.6, +12.0 ps |
| RVT, LVT, SLVT share of cells | 79.6, 15.1, 5.3% | 82.8, 13.7, 3.5% | 96.7, 2.6, 0.7% | 95.2, 4.1, 0.7% |
| static IR drop (share) | 0.42% (1.0%) | 0.42% (1.0%) | 1.67% (2.0%) | 1.68% (2.0%) |
| placed cells, cell area | 23,241, 3,411 um2 | 23,538, 3,457 um2 | 13,909, 1,927 um2 | 14,423, 1,982 um2 |
| hold cells, clock tree buffers | 828, 188 | 780, 218 | 1,871, 118 | 1,961, 117 |
| outline, pins, pin order, LEF, pin files, constraints, budgets | byte for byte as in release 1.0 | the same | byte for byte as in release 1.0 | the same |

The bank's spares cost 0.110 mW of its 0.134 mW margin: a build without the spare flops drew 3.211 mW,
so the 27 clocked flops cost about 0.105 mW, mostly in tree branches that reach clusters far from the
bank's few ungated sinks (`runs/spare-01.rst`). At the top, where most flops are on the free clock, the
spares cost 0.035 mW. Figures through the SRAM macros rest on their typical-only views and are
estimates. `make handoff VARIANT=spare` writes release 1.4's views to `build/spare/handoff/`, and the
integration notes say what changes for the chip and how a fix is made in metal only.

## Release 1.3

Release 1.3 is commit `91c087c`, built and signed off from a clean checkout in `runs/lp-03.rst`. It
implements release 1.1's function at 800 MHz again for less logic power, in the same outline, pins,
pin orders and bank placements, so that its views replace the 800 MHz ones in the chip (plan, *Power
recovery at 800 MHz*). `make VARIANT=lp` builds it under `build/lp/` from the released RTL (the top from
the ECO 1 copy). Synthesis turns register enables into clock gates: in the bank for enables of 16 bits
or more, at the top weighted by power on the top bench's workload ports. The sign-off configurations
`signoff/rcb_bank_lp.toml` and `signoff/rcb_top_lp.toml` freeze ports, pins, pin order and outline
against release 1.0's routed layouts and hold logic power (`power_mw - macro_power_mw`) to 90% of the
released runs' figure; `signoff run --release` passes on both. A new extra bench checks the bank's
clock gates against their rule in the interface note (`runs/gate-bench-01.rst`).

![The low-power top](doc/images/rcb_top_lp.png)

| figure | bank, releases 1.0 and 1.1 | bank 1.3 | top 1.1 | top 1.3 |
|---|---|---|---|---|
| power on the workload at TT | 32.443 mW | 31.920 mW | 145.407 mW | 142.723 mW |
| macros (SRAMs; at the top also the banks) | 28.731 mW | 28.714 mW | 140.337 mW | 138.246 mW |
| logic power (goal: 90% of the release) | 3.712 mW | 3.206 mW (-13.6%) | 5.070 mW | 4.477 mW (-11.7%) |
| logic by group: clock, sequential, combinational | 0.812, 1.954, 0.946 | 0.717, 1.460, 1.030 | 1.024, 2.432, 1.613 | 0.903, 1.864, 1.710 |
| setup at SS, TT, FF | +50.3, +168.9, +228.4 ps | +64.0, +182.8, +245.0 ps | +153.1, +289.8, +352.3 ps | +165.3, +292.9, +355.1 ps |
| hold at SS, TT, FF | +34.4, +21.1, +11.0 ps | +25.6, +18.5, +11.5 ps | +39.5, +24.1, +9.6 ps | +41.7, +24.7, +13.1 ps |
| flat timing, setup (SS) and hold (FF) | | | +40.9, +11.2 ps | +60.3, +11.9 ps |
| RVT, LVT, SLVT share of cells | 77.1, 19.1, 3.7% | 79.6, 15.1, 5.3% | 97.0, 1.8, 1.2% | 96.7, 2.6, 0.7% |
| static IR drop (share) | 0.42% (1.0%) | 0.42% (1.0%) | 1.70% (2.0%) | 1.67% (2.0%) |
| placed cells, cell area | 24,617, 3,538 um2 | 23,241, 3,411 um2 | 13,573, 1,922 um2 | 13,909, 1,927 um2 |
| hold cells | 1,066 | 828 | 959 | 1,871 |
| clock tree buffers, clock gates | 142, 3 | 188, 106 | 110, 2 | 118, 28 |
| outline, pins, pin order, LEF, pin files, constraints, budgets | | byte for byte as in release 1.0 | | byte for byte as in release 1.0 |

Flat timing is that of the whole design, with release 1.1's top on release 1.0's bank and release
1.3's top on release 1.3's bank. The top's gates and the low-power bank's larger clock insertion put the
top's registers about 40 ps later, which took its hold cells from 959 to 1,871 (about 0.04 mW), and its
LDPC repeaters drew about 0.06 mW more; both are in the figures (`runs/lp-02.rst`). Figures through the
SRAM macros rest on their typical-only views and are estimates. `make handoff VARIANT=lp` writes
release 1.3's views to `build/lp/handoff/`, and the integration notes list what changes for the chip.

## Release 1.2

Release 1.2 is commit `6b38e0d`, built and signed off from a clean checkout in
`runs/grade900-01.rst`; later commits change only documents, run records, the pictures with their make
target, and CI. It closes
release 1.1's function with `clk` at 900 MHz (1.111 ns) in the same outline, pins, pin orders and bank
placements, so that its views replace the 800 MHz ones in the chip (plan, *Speed grade 900 MHz*).
`make GRADE=900` builds the grade under `build/grade900/`: both levels synthesized again for the
shorter clock from the released RTL (the top from the ECO 1 copy), and laid out with the release's
scripts. No RTL, floorplan or clock-structure change was needed, and no useful skew is used. The
sign-off configurations `signoff/rcb_bank_900.toml` and `signoff/rcb_top_900.toml` freeze ports,
pins, pin order and outline against release 1.0's routed layouts, and `signoff run --release` passes on
both.

![The 900 MHz grade's routed top](doc/images/rcb_top_900.png)

| figure | 900 MHz (release 1.2) | 800 MHz (bank 1.0, top 1.1) |
|---|---|---|
| bank setup at SS, FF | +54.9 ps, +209.1 ps | +50.3 ps, +228.4 ps |
| bank hold at SS, FF | +25.9 ps, +10.5 ps | +34.4 ps, +11.0 ps |
| top setup at SS, FF | +53.0 ps, +224.9 ps | +153.1 ps, +352.3 ps |
| top hold at SS, FF | +42.7 ps, +15.0 ps | +39.5 ps, +9.6 ps |
| flat timing across both levels | +46.9 ps setup (SS), +11.1 ps hold (FF) | +40.9 ps, +11.2 ps |
| SLVT | bank 4.9%, top 2.4% | bank 3.7%, top 1.2% |
| static IR drop (share) | bank 0.48% (0.75%), top 1.90% (2.25%) | bank 0.42% (1.0%), top 1.70% (2.0%) |
| power on the workload | bank 36.4 mW, top 163.3 mW | bank 32.4 mW, top 145.4 mW |
| utilization (cells and macros over the core) | bank 54.5% (check-outline), top 81.0% (stage report) | bank 54.5%, top 80.9% |
| cells: bank synthesized and placed, top synthesized and placed | 21,419 and 24,024; 9,455 and 14,378 | 21,815 and 24,617; 9,653 and 13,573 |
| drain latency, throughput | 9 cycles from every bank, 4.0 positions a cycle (bench at 1.111 ns) | the same at 1.25 ns |
| outline, pins, pin order, LEF, pin files | byte for byte as in release 1.0 | |

The grade's benches run at `+period_ns=1.111` with `hclk` at 2.5 ns. `make handoff GRADE=900` writes
its views to `build/grade900/handoff/`, with constraints that default to 1.111 ns and budget tables
derived at that period. The integration notes list what changes for the chip. The top took twice the
hold buffers of the 800 MHz top (2,060 against 960); the run record has the cause as far as it was
followed. Figures through the SRAM macros rest on their typical-only views and are estimates.

## Release 1.1

Release 1.1 is commit `d1b2fa1`, built and signed off from a clean checkout in `runs/eco-01.rst`;
later commits change only documents and run records. It adds `FLOOR_COUNT` at 0x03C, the number of segments whose determinant took
the floor in the last read and summed over the sector (`doc/interface.rst`, *Registers*). The change
is ECO 1 (plan, *ECO 1*): the RTL, bench, model and case changes are patches in `eco/`, applied to a
copy, and a scripted stage (`flow/rcb_top/eco_floor.tcl`) takes release 1.0's routed top to the new
netlist with every released cell locked. The bank and its views are not touched.

| figure (ECO'd top) | release 1.1 | release 1.0 |
|---|---|---|
| setup at SS, func | +154.3 ps | +154.8 ps |
| hold at FF | +9.6 ps (a scan link between two new flops) | +14.8 ps |
| flat timing across both levels | +40.9 ps setup, +11.2 ps hold | the same |
| cells added, removed, resized, moved | 186, 14, 0, 0 (goals: at most 262 added, none moved) | |
| nets rerouted | 293 | |
| power, static IR drop at the top | 145.41 mW, 1.70% | 145.36 mW, 1.70% |
| drain latency, throughput | 9 cycles from every bank, 4.0 positions a cycle | the same |
| scan | chain 17 has 841 flops and inverts; the others as before | 804 |
| outline, pins, pin files, budgets, bank views, top LEF | byte for byte as in release 1.0 | |

`signoff run --release` passes on the ECO's configuration. Figures are from the clean-checkout
`make signoff` recorded in `runs/eco-01.rst`, with
`signoff/rcb_top_floor.toml`, whose `[frozen]` table holds ports, pins, pin order, outline, placement
and clock tree against release 1.0's routed top. `make handoff` writes release 1.1's views;
`make handoff RELEASE=1.0` writes release 1.0's.

## Release 1.0

Release 1.0 is commit `f5627d5`. Every figure in the table below comes from that commit's layouts
(bank-08 and top-17), built from a clean checkout in signoff-07; the pin rows and spine figures come
from the same layouts (`runs/top-11.rst`, `runs/spine-01.rst`). Later commits add ECO 1 beside it;
release 1.0's layouts still build byte for byte.

- Closed: timing at SS and FF in both modes at both levels and flat across them, port budgets for all
  four bank placements, the drain latency from every bank, throughput, outline and its goal, layers,
  SLVT, IR split, scan, DRC and LVS, and the hand-off views with fixed pin orders at both levels.
- Estimated: every path and power figure through the 26 fakeram macros, which have typical views only
  (10% derate); the fakeram layouts are empty cells.
- Open: nothing is pending. Noted in the run records: the write bus reaches the east banks about 100
  ps later than the west ones (all with over 570 ps of slack), and the top's global route keeps seven
  single-track overflows that detailed routing clears (`runs/top-11.rst`).

## Targets

Each figure names the run that gave it: `signoff` is a whole sign-off run of that level (its
`report.json`), `bench` the testbench under sign-off, `check-*` the project's own scripts run by
`make signoff`, `synth` the first synthesis. All are from signoff-07 unless named otherwise.
`runs/runs.csv` holds every layout run.

| target (requirements) | figure | run |
|---|---|---|
| 800 MHz at SS, setup with 5% OCV and 40 ps uncertainty | bank +50.3 ps, top +152.6 ps | signoff (both levels) |
| hold at SS and FF | bank +11.0 ps, top +14.8 ps (both at FF) | signoff |
| flat timing with extracted parasitics across both levels | setup +40.9 ps (func, SS), hold +11.2 ps (func, FF) | check-flat-timing |
| drain latency within 10 cycles, identical from every bank | 9 cycles on every response, spread 0 | bench (signoff goals) |
| line rate, four positions a cycle | 4.0 positions a cycle | bench `workload` |
| covariance update in one cycle per position group | one cycle a group of four, no multicycle path; met | signoff slack |
| outline: rectangle, aspect 1.0 to 1.3 | 302.24 x 338.14 um, aspect 1.119 | check-outline |
| outline at 52% partition utilization (limits' goal) | bank 18,882 um2 (18,500 to 18,900), top 102,199 um2 (at most 103,000) | signoff goals |
| partitions 2x2 around the spine, channels at most 12 um | both channels 11.98 um | check-outline |
| partition utilization 52% | 54.5% | signoff (bank), check-outline |
| layers: partitions M1-M6, top M1-M7, M8 and M9 power | held | signoff routing, check-outline |
| SLVT at most 32% at each level | bank 3.7%, top 1.2% | check-slvt |
| static IR within 3% (1.0% bank, 2.0% top) | bank 0.42%, top 1.70%, 2.12% together | signoff ir, check-ir-split |
| port budgets per partition, one set for all four placements | sdc, constrained and slack pass in both modes | signoff (bank) |
| full scan, 20 top-level chains | 20 chains, 78 to 870 flops, shift clean | check-scan |
| no unknown control output after reset | 0 unknown over 254 clk cycles | check-fourstate |
| DRC and LVS | pass at both levels | signoff |
| partition about 24,000 cells, top about 16,000 | 21,820 and 9,522 synthesized (LANES = 4); 96,776 over all levels | signoff size (see `runs/lanes-count.rst`) |
| 26 SRAMs | 26 (six a bank, two at the top) | signoff macros |
| mutants and coverage | bank 26/30 and 15/20, top 26/30 and 17/20; lines 100% and 99.3%, branches 99.4% and 98.8% | signoff |
| hand-over: partition abstract, timing model and GDS | `rcb_bank` LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF | `make handoff` |
| hand-over: assembled top GDS | `rcb_top.gds` with the four banks merged, with its LEF, Liberty, netlist, SPEF, SDCs | `make handoff` |
| hand-over: budgets | top port budgets by interface and mode, bank budgets with each side's share | `make handoff` (`budgets/`) |
| hand-over: pin orders for the read channel, detector and buffer manager | fixed rows, one file each (and for the LDPC decoder, fabric, test and the bank), held by the floorplan check | `make handoff` (`pins/`), `make ci-floorplan-check` |
| release bars at both levels | SIGNOFF PASS rcb_bank and rcb_top with `--release` | release-03 |
| release 1.2: both levels at 900 MHz in the same outline and pins | SIGNOFF PASS rcb_bank_900 and rcb_top_900, also with `--release`; flat +46.9 ps | grade900-01 |

The top's own logic is 41% under the requirements' estimate of 16,000 cells; nothing was added to
reach it. Timing figures of paths through the fakeram macros rest on their typical-only views and
are estimates, as sign-off notes.

## RTL freeze

The RTL is frozen at commit `381c068` (reset synchronizer bypass kept as cells). Later RTL changes
need a reason from a report, a review or a failing test, and are listed in the run records.

## Running

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through global placement with its equivalence proof, early sign-off of both levels, the floorplan, pin order and scan check of both levels' placements, ECO 1's function checks and equivalence, the 900 MHz grade's lock and early sign-off of both levels, the low-power build's lock and the partition's early sign-off, and the spare build's lock, the partition with its spares through global placement with its equivalence proof and early sign-off, and its placement's floorplan and spare check |
| `make bench` | the top-level testbench, twelve runs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bank-cases` | regenerates `tests/bank/`, the partition testbench's cases |
| `make bank-route top-route` | the layout of each level, stage by stage |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session), routed netlist, extracted SPEF, both modes' constraints, the budget tables and the pin files |
| `make spine-report` | wire, repeaters and delay of the spine buses in the routed top, one path a bit |
| `make signoff` | the sign-off runs of `rcb_bank`, `rcb_top`, `rcb_top_floor`, `rcb_bank_900`, `rcb_top_900`, `rcb_bank_lp`, `rcb_top_lp`, `rcb_bank_spare` and `rcb_top_spare`, and every project check (`check-scan`, `check-fourstate`, `check-flat-timing`, `check-slvt`, `check-outline`, `check-ir-split`, and for the spare build `check-spares`) on every top |
| `make eco-layout eco-equiv` | ECO 1's stage on the released routed top, and its netlist proved against the patched RTL |
| `make eco-bench eco-unit eco-model-test` | the patched top bench, the floor counter's unit bench and the patched model's tests, in the copy under `build/eco/src` |
| `make eco-leaf-report` | arrival at the released sinks of the clock leaves that took ECO 1's flops, before and after |
| `make GRADE=900 grade-layouts` | the 900 MHz grade's layouts, views and GDS of both levels, under `build/grade900/` |
| `make GRADE=900 signoff-all` | the grade's sign-off runs (`rcb_bank_900`, `rcb_top_900`) and every project check on its layouts |
| `make handoff GRADE=900` | release 1.2's hand-off views, in `build/grade900/handoff/` |
| `make VARIANT=lp variant-layouts` | the low-power build's layouts, views and GDS of both levels, under `build/lp/` |
| `make VARIANT=lp signoff-all` | the low-power build's sign-off runs (`rcb_bank_lp`, `rcb_top_lp`) and every project check on its layouts |
| `make handoff VARIANT=lp` | release 1.3's hand-off views, in `build/lp/handoff/` |
| `make VARIANT=spare variant-layouts` | the spare build's layouts, views and GDS of both levels, under `build/spare/` |
| `make VARIANT=spare signoff-all` | the spare build's sign-off runs (`rcb_bank_spare`, `rcb_top_spare`) and every project check on its layouts, `check-spares` among them |
| `make handoff VARIANT=spare` | release 1.4's hand-off views, in `build/spare/handoff/` |
| `make VARIANT=spare readme-images` | the spare build's pictures with each spare cluster ringed |
| `make gate-bench` | the partition bench with the clock-gate checker bound in, every run from zeros and from a random start |

The sign-off command `signoff` is a tool this project needs; only its SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs
are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a scratch folder.
