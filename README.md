# Kerala-RCB: TDMR retry combiner

The retry combiner rebuilds a failed hard-disk sector from up to eight re-reads taken with the two
readers of a TDMR head. For every 512-position segment it estimates the readers' noise covariance
from the detector's decisions, inverts it into two combining weights, adds the weighted read into a
running sum, and drains the normalized sector to the detector as 8-bit soft samples. It is built in
ASAP7 at 800 MHz as four copies of a hardened partition (`rcb_bank`) placed 2x2 around a central spine
that holds the top level (`rcb_top`), with 26 SRAM macros (18 in release 1.7, whose sum memories are
256 x 256 macros).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip's integration notes and hand-off views in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Each release is described, with its figures and
pictures, in [doc/releases.rst](doc/releases.rst).

<img src="doc/images/rcb_top_spare.png" width="360" alt="The routed top of releases 1.4 and 1.5 (metal-only change): four banks 2x2 around the spine, spare clusters ringed in yellow">

## Status

Release 1.7 is a derivative for a chip whose memory set has the 256 x 256 macro and no 256 x 128:
release 1.5's function and routed top, with each bank's sum memory in two `fakeram7_256x256` and the
bank laid out again in release 1.4's outline and pins (`make VARIANT=sram256`, `runs/sram256-01.rst`
and `runs/sram256-02.rst`), signed off from a clean checkout of commit `b13c76e`, where `make signoff`
gave SIGNOFF PASS for all fourteen configurations with the twelve released layouts byte for byte
unchanged.
Release 1.6 is a derivative for a chip slot at most 285.0 um wide: release 1.5's function laid out again
at both levels in a 284.96 x 349.00 um outline (`make VARIANT=narrow`), signed off from a clean checkout of commit `209d872` in
`runs/narrow-02.rst`. The full-width line's current release is 1.5, at commit `7ca1fa9`. It is release 1.4 with one more register bit,
`ERROR.ABORT`, made in metal only on the top from the spare cells by ECO 2: every cell, the base layers
and M5 to M9 are release 1.4's. From a clean checkout of that commit, `make signoff` gives SIGNOFF PASS
for the sign-off configurations of every release, `rcb_top_abort` among them, and every project check
passes on every top (`runs/abort-02.rst`). The earlier releases build from the same checkout with
byte-identical layouts.

The partition is verified on its own ports by its testbench in `tb/bank`. The top's testbench and the
clock-gate bench count beside it for coverage and mutants. The RTL is frozen at commit `381c068`
(reset synchronizer bypass kept as cells). Later RTL changes need a reason from a report, a review or
a failing test, and are listed in the run records.

## Releases

Each configuration NAME is the sign-off file `signoff/NAME.toml`.

| release | commit | change | configurations | run record |
|---|---|---|---|---|
| 1.0 | `f5627d5` | both levels at 800 MHz | `rcb_bank`, `rcb_top` | [signoff-07](runs/signoff-07.rst), [release-03](runs/release-03.rst) |
| 1.1 | `d1b2fa1` | `FLOOR_COUNT` register by ECO 1 on release 1.0's routed top, bank unchanged | `rcb_top_floor` | [eco-01](runs/eco-01.rst) |
| 1.2 | `6b38e0d` | release 1.1 at 900 MHz in the same outline and pins | `rcb_bank_900`, `rcb_top_900` | [grade900-01](runs/grade900-01.rst) |
| 1.3 | `91c087c` | release 1.1 at 800 MHz with clock gates, for less logic power | `rcb_bank_lp`, `rcb_top_lp` | [lp-03](runs/lp-03.rst) |
| 1.4 | `526070c` | release 1.3 with spare gates and flops at both levels | `rcb_bank_spare`, `rcb_top_spare` | [spare-02](runs/spare-02.rst) |
| 1.5 | `7ca1fa9` | `ERROR.ABORT` by ECO 2 in metal only on release 1.4's routed top, bank unchanged | `rcb_top_abort` | [abort-01](runs/abort-01.rst), [abort-02](runs/abort-02.rst) |
| 1.6 | `209d872` | release 1.5's function in a narrower outline for a 285 um slot, both levels laid out again | `rcb_bank_narrow`, `rcb_top_narrow` | [narrow-01](runs/narrow-01.rst), [narrow-02](runs/narrow-02.rst) |
| 1.7 | `b13c76e` | release 1.5 with each bank's sum memory in two 256 x 256 macros, the bank laid out again, release 1.5's routed top | `rcb_bank_sram256`, `rcb_top_sram256` | [sram256-01](runs/sram256-01.rst), [sram256-02](runs/sram256-02.rst) |

## Targets

Figures after "1.6:" are the narrow derivative's (narrow-02), and after "1.7:" those of the derivative
with 256 x 256 sum memories (sram256-02), whose top is release 1.5's. Rows whose run is abort-02 are release 1.5's top, and rows whose run is spare-02 release 1.4's
figures, which release 1.5 keeps for its bank and, being metal-only, for its outline, cells and
layers. Rows whose run is signoff-07 are release 1.0's figures for what later releases do not restate.
Every release but 1.6 keeps release 1.0's outline and pins byte for byte; release 1.6 keeps its pins'
sides, order, layers and pitch in its own outline. The check names the part of the run that gave the
figure: `signoff` is a whole sign-off run of that level (its `report.json`), `bench` the testbench
under sign-off, and `check-*` the project's own scripts run by `make signoff`. Release 1.0's full
table, with coverage, mutants and the hand-over, is under *Release 1.0* in
[doc/releases.rst](doc/releases.rst).

| target | measured | check | run |
|---|---|---|---|
| 800 MHz at SS, setup with 5% OCV and 40 ps uncertainty | bank +83.8 ps (spare-02), top +101.5 ps (abort-02); 1.6: bank +50.2 ps, top +64.9 ps; 1.7: bank +59.0 ps, top +101.5 ps | signoff | spare-02, abort-02, narrow-02, sram256-02 |
| hold at SS and FF | bank +11.5 ps, top +13.5 ps (both at FF); 1.6: +10.4 ps, +15.8 ps; 1.7: +6.1 ps, +13.5 ps | signoff | spare-02, narrow-02, sram256-02 |
| flat timing with extracted parasitics across both levels | setup +81.6 ps (SS), hold +12.0 ps (FF); 1.6: +41.3 ps, +11.0 ps; 1.7: +48.1 ps, +11.1 ps | check-flat-timing | spare-02, narrow-02, sram256-02 |
| drain latency within 10 cycles, identical from every bank | 9 cycles on every response, spread 0 | bench (signoff goals) | signoff-07 |
| line rate, four positions a cycle | 4.0 positions a cycle | bench `workload` | signoff-07 |
| outline: rectangle, aspect 1.0 to 1.3 | 302.24 x 338.14 um, aspect 1.119 | check-outline | signoff-07 |
| outline at 52% partition utilization (limits' goal) | bank 18,882 um2 (18,500 to 18,900), top 102,199 um2 (at most 103,000) | signoff goals | signoff-07 |
| 1.6: slot at most 285.0 um wide, aspect 1.0 to 1.3 (height over width), die at most 103,500 um2 | 284.96 x 349.00 um, aspect 1.225, 99,451 um2; bank 18,546 um2 | signoff goals, check-outline | narrow-02 |
| partitions 2x2 around the spine, channels at most 12 um | both channels 11.98 um | check-outline | signoff-07 |
| SLVT at most 32% at each level | bank 3.5%, top 0.7%; 1.6: 3.8%, 0.1%; 1.7: 3.9%, 0.7% | check-slvt | spare-02, narrow-02, sram256-02 |
| static IR within 3% (1.0% bank, 2.0% top) | bank 0.42%, top 1.68%; 1.6: 0.39%, 1.63%; 1.7: 0.42%, 1.43% | signoff ir, check-ir-split | spare-02, narrow-02, sram256-02 |
| logic power 90% of release 1.1's (at most 3.3407 and 4.5629 mW) | bank 3.317 mW, top 4.513 mW; 1.6: 3.280 mW, 4.525 mW; 1.7: 3.247 mW, 4.514 mW | signoff goals | spare-02, narrow-02, sram256-02 |
| a spare of each kind within 25 um of every control register | bank 20.3 um, top 23.7 um; 1.6: 23.6 um, 20.9 um; 1.7: 24.5 um, 23.7 um | check-spares | spare-02, narrow-02, sram256-02 |
| full scan, 20 top-level chains | 20 chains, 78 to 870 flops, shift clean | check-scan | signoff-07 |
| no unknown control output after reset | 0 unknown over 254 clk cycles | check-fourstate | signoff-07 |
| 26 SRAMs | 26 (six a bank, two at the top); 1.7: 18 (four a bank), the specification's 26 being the base design's count | signoff macros | signoff-07, sram256-02 |
| DRC, LVS and the release bars at both levels | SIGNOFF PASS `rcb_bank_spare` and `rcb_top_spare`, also with `--release`; 1.6: `rcb_bank_narrow` and `rcb_top_narrow`; 1.7: `rcb_bank_sram256` and `rcb_top_sram256` | signoff | spare-02, narrow-02, sram256-02 |

Figures through the SRAM macros rest on their typical-only views and are estimates.

## Running

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through global placement with its equivalence proof, early sign-off of both levels, the floorplan, pin order and scan check of the placements, ECO 1's function checks and equivalence, and the lock and early sign-off of the 900 MHz grade, the low-power build, the spare build and the narrow derivative, and for the 256 x 256 derivative its patched copy, unit bank bench with the pair checker, lock and design checks, bank flow with equivalence, early sign-off and floorplan check |
| `make bench` | the top-level testbench, twelve runs |
| `make gate-bench` | the partition bench with the clock-gate checker bound in, every run from zeros and from a random start |
| `make cases`, `make bank-cases` | regenerate `tests/cases/` from the reference model, and `tests/bank/` for the partition testbench |
| `make bank-route top-route` | the layout of each level, stage by stage |
| `make signoff` | the layouts of every release, their sign-off runs, and every project check (`check-scan`, `check-fourstate`, `check-flat-timing`, `check-slvt`, `check-outline`, `check-ir-split`, and `check-spares` for the spare and narrow builds) on every top |
| `make handoff` | release 1.1's hand-off views in `build/handoff/` (`RELEASE=1.0` for release 1.0's): GDS, abstract LEF, Liberty at SS, TT and FF, routed netlist, extracted SPEF, both modes' constraints, the budget tables and the pin files |
| `make GRADE=900 grade-layouts`, `make VARIANT=lp variant-layouts`, and the same with `VARIANT=spare` or `VARIANT=narrow` | the layouts, views and GDS of both levels of release 1.2, 1.3, 1.4 or 1.6, under `build/grade900/`, `build/lp/`, `build/spare/` or `build/narrow/` |
| `make GRADE=900 signoff-all`, and the same with `VARIANT=lp`, `VARIANT=spare` or `VARIANT=narrow` | that build's sign-off runs and every project check on its layouts |
| `make handoff GRADE=900`, and the same with `VARIANT=lp`, `VARIANT=spare` or `VARIANT=narrow` | the hand-off views of release 1.2, 1.3, 1.5 (`RELEASE=1.4` for release 1.4's) or 1.6, in that build's `handoff/` folder |
| `make VARIANT=sram256 variant-layouts`, `make VARIANT=sram256 signoff-all`, `make VARIANT=sram256 handoff` | release 1.7: the patched copy, the bank's layout, views and GDS and the assembled top under `build/sram256/`, its sign-off runs and every project check (with `check-released-top`, which holds the top's DEF to release 1.5's), and its hand-off views with the LEF and pin files compared to release 1.5's |
| `make sram256-unit sram256-bench` | release 1.7's unit bank bench with the pair checker bound in, at two and four lanes, and its top bench, in the copy under `build/sram256/src` |
| `make VARIANT=spare abort-layout abort-equiv` | ECO 2's metal-only stage on release 1.4's routed top, and the project's own equivalence run (no answer on this netlist, see abort-02) |
| `make abort-bench abort-unit abort-model-test` | ECO 2's patched top bench, unit benches and model tests, in the copy under `build/abort/src` |
| `make VARIANT=spare abort-endpoint-report abort-layer-report abort-picture` | ECO 2's endpoints before and after, the GDS layers that changed, and the picture of its area |
| `make eco-layout eco-equiv` | ECO 1's stage on the released routed top, and its netlist proved against the patched RTL |
| `make eco-bench eco-unit eco-model-test` | the patched top bench, the floor counter's and the register host's unit benches and the patched model's tests, in the copy under `build/eco/src` |
| `make eco-leaf-report` | arrival at the released sinks of the clock leaves that took ECO 1's flops, before and after |
| `make spine-report` | wire, repeaters and delay of the spine buses in the routed top, one path a bit (`VARIANT=narrow` for the derivative) |
| `make ldpc-port-report` | worst setup slack at SS and hold slack at FF of the LDPC ports against their budgets in the routed top (`VARIANT=narrow` for the derivative, and `VARIANT=spare SPINE_TOP_DB=build/abort/top/final/rcb_top.odb` for release 1.5's top after ECO 2) |
| `make readme-images` | the layout pictures in `doc/images/` from the final layouts. `GRADE=900`, `VARIANT=lp`, `VARIANT=spare` and `VARIANT=narrow` draw that build's pictures, the spare and narrow builds' with each spare cluster ringed |

The sign-off command `signoff` is a tool this project needs, and only its SIGNOFF PASS counts as
signed off. It refuses a `[frozen]` start that is the final layout itself, so release 1.7's top, a byte
copy of release 1.5's, is held there by its netlist and clock tree only, and its placement, pins,
outline and layers by the project's `check-released-top`. The synthesis, layout, simulation and equivalence tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a scratch
folder.
