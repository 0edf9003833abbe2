# Kerala-RCB: TDMR retry combiner

The retry combiner rebuilds a failed hard-disk sector from up to eight re-reads taken with the two
readers of a TDMR head. For every 512-position segment it estimates the readers' noise covariance
from the detector's decisions, inverts it into two combining weights, adds the weighted read into a
running sum, and drains the normalized sector to the detector as 8-bit soft samples. It is built in
ASAP7 at 800 MHz as four copies of a hardened partition (`rcb_bank`) placed 2x2 around a central spine
that holds the top level (`rcb_top`), with 26 SRAM macros (18 in release 1.7).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip's integration notes and hand-off views in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Each release is described, with its figures and
pictures, in [doc/releases.rst](doc/releases.rst).

<img src="doc/images/rcb_top_spare.png" width="360" alt="The routed top of releases 1.4 and 1.5 (metal-only change): four banks 2x2 around the spine, spare clusters ringed in yellow">

## Status

The full-width line is at release 1.5 (`7ca1fa9`), which is release 1.4 with `ERROR.ABORT` made in
metal only on the top from its spare cells by ECO 2. Release 1.6 (`209d872`) lays release 1.5's
function out again at both levels in a 284.96 x 349.00 um outline for a slot at most 285.0 um wide.
Release 1.7 (`b13c76e`) is release 1.5 with each bank's sum memory in two `fakeram7_256x256`, for a
chip with no 256 x 128 macro. Each was signed off from a clean checkout of its commit with `make
signoff` (abort-02, narrow-02, sram256-02), and the earlier releases built there with their layouts
byte for byte unchanged. Release 1.8 (`46a9cf1`, `make GRADE=1000`) is release 1.5's function at
1 GHz in the same outline and pins, laid out again at both levels. It was signed off from a clean
checkout of its commit, where `make signoff` gave SIGNOFF PASS for all sixteen configurations with the
fourteen earlier layouts byte for byte unchanged, and both grade levels pass the release bars
(grade1000-01, grade1000-02). Release 1.9 (`e043f97`) changes no layout: it corrects the specification
(the close bound for every legal read, the abort state's length, reset edges) and runs the estimate
unit's protocol checks in every bench. A clean checkout of it gave SIGNOFF PASS for all sixteen
configurations with every final layout byte for byte unchanged (release-04). Release 1.10 (`6373e19`)
changes no layout either: it corrects the condition of the plan's lower close bound to reads in which
no segment waits (close-02). A clean checkout of it gave SIGNOFF PASS for all sixteen configurations,
with every final layout byte for byte unchanged (release-05).

Open points:

* Figures through the SRAM macros rest on their typical-only views and are estimates.
* The project's own equivalence run of ECO 2's netlist gives no answer (abort-02).
* Sign-off holds release 1.7's top only by its netlist and clock tree, and `check-released-top` holds
  its placement, pins, outline and layers to release 1.5's DEF.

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
| 1.8 | `46a9cf1` | release 1.5's function at 1 GHz in the same outline and pins, both levels laid out again | `rcb_bank_1000`, `rcb_top_1000` | [grade1000-01](runs/grade1000-01.rst), [grade1000-02](runs/grade1000-02.rst) |
| 1.9 | `e043f97` | specification corrections and the estimate unit's protocol checks in every bench; no layout changes | every configuration above | [close-01](runs/close-01.rst), [protocol-01](runs/protocol-01.rst), [release-04](runs/release-04.rst) |
| 1.10 | `6373e19` | the plan's lower close bound holds for reads in which no segment waits; no layout changes | every configuration above | [close-02](runs/close-02.rst), [release-05](runs/release-05.rst) |

## Targets

| target | 1.5 full width | 1.6 narrow | 1.7 sram256 | 1.8 1 GHz |
|---|---|---|---|---|
| core clock at SS (1.8: 1 GHz, others 800 MHz), setup with 5% OCV and 40 ps uncertainty, bank | +83.8 ps | +50.2 ps | +59.0 ps | +37.4 ps |
| the same, top | +101.5 ps | +64.9 ps | +101.5 ps | +43.8 ps |
| hold at SS and FF, bank (worst at FF) | +11.5 ps | +10.4 ps | +6.1 ps | +11.3 ps |
| the same, top | +13.5 ps | +15.8 ps | +13.5 ps | +11.9 ps |
| flat timing across both levels, setup at SS | +81.6 ps | +41.3 ps | +48.1 ps | +29.3 ps |
| the same, hold at FF | +12.0 ps | +11.0 ps | +11.1 ps | +11.9 ps |
| drain latency within 10 cycles, identical from every bank | 9 cycles | met | 9 cycles | 9 cycles |
| line rate, four positions a cycle | 4.0 | met | met | 4.0 |
| outline: rectangle, aspect 1.0 to 1.3 (1.6: at most 285.0 um wide) | 302.24 x 338.14 um | 284.96 x 349.00 um | 302.24 x 338.14 um | 302.24 x 338.14 um |
| aspect (height over width) | 1.119 | 1.225 | 1.119 | 1.119 |
| bank area, 18,500 to 18,900 um2 | 18,882 um2 | 18,546 um2 | 18,882 um2 | 18,882 um2 |
| die area, at most 103,000 um2 (1.6: 103,500) | 102,199 um2 | 99,451 um2 | 102,199 um2 | 102,199 um2 |
| partitions 2x2 around the spine, channels at most 12 um | 11.98 um | 11.98 um | 11.98 um | 11.98 um |
| SLVT at most 32%, bank | 3.5% | 3.8% | 3.9% | 5.0% |
| the same, top | 0.7% | 0.1% | 0.7% | 1.2% |
| static IR within 3%, bank (1.0%) | 0.42% | 0.39% | 0.42% | 0.53% (0.7%) |
| the same, top (2.0%) | 1.68% | 1.63% | 1.43% | 2.08% (2.3%) |
| logic power 90% of release 1.1's, bank, at most 3.3407 mW | 3.317 mW | 3.280 mW | 3.247 mW | 4.132 mW (goal 4.353) |
| the same, top, at most 4.5629 mW | 4.513 mW | 4.525 mW | 4.514 mW | 5.807 mW (goal 5.923) |
| spare of each kind within 25 um of every control register, bank | 20.3 um | 23.6 um | 24.5 um | 19.7 um |
| the same, top | 23.7 um | 20.9 um | 23.7 um | 22.0 um |
| full scan, 20 top-level chains | 20 chains | pass | 20 chains | 20 chains |
| no unknown control output after reset | 0 unknown | 0 unknown | 0 unknown | 0 unknown |
| 26 SRAMs (the base design's count) | 26 | 26 | 18 | 26 |
| DRC, LVS and release bars at both levels | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Figures are from spare-02 and abort-02 for 1.5 (release 1.0's from signoff-07 where no later run
restates them), narrow-02 for 1.6, sram256-02 for 1.7 and grade1000-02 for 1.8. A cell
reading met or pass is a goal or check that passed with no figure recorded. Release 1.8 runs at 1 GHz
with its own IR and power goals, and *Target figures* in [doc/releases.rst](doc/releases.rst) names
each row's check.

## Running

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model and unit tests, sign-off's function checks, each build's lock, design and early sign-off checks, and the placed banks' equivalence and floorplan checks where CI runs them |
| `make signoff` | the layouts of every release and of the 1 GHz grade, their sign-off runs, and every project check on every top |

Only the sign-off command's SIGNOFF PASS counts as signed off. Each build's own targets are under
*Building the releases* in [doc/releases.rst](doc/releases.rst). The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).
