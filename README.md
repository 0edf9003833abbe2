# Kerala-RCB: TDMR retry combiner

The retry combiner rebuilds a failed hard-disk sector from up to eight re-reads taken with the two
readers of a TDMR head. For every 512-position segment it estimates the readers' noise covariance
from the detector's decisions, inverts it into two combining weights, adds the weighted read into a
running sum, and drains the normalized sector to the detector as 8-bit soft samples. It is built in
ASAP7 at 800 MHz as four copies of a hardened partition (`rcb_bank`) placed 2x2 around a central spine
that holds the top level (`rcb_top`), with 26 SRAM macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off yet. The targets table below gives each figure with the run that produced it; open
items stand in `signoff/pending` with their figures.

## Running

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, unit benches, sign-off's lock, design, bench and mutant checks, the partition's flow through global placement with its equivalence proof, early sign-off of both levels and the floorplan check |
| `make bench` | the top-level testbench, twelve runs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bank-route top-route` | the layout of each level, stage by stage |
| `make signoff` | both sign-off runs and every project check, from a clean checkout |

The sign-off command `signoff` is a tool this project needs; only its SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs
are listed in [tools/README.rst](tools/README.rst). `build/` may be a link to a scratch folder.
