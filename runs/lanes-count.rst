lanes-count: first synthesis at two and four lanes
==================================================

Both lane counts were synthesized at the first pass (``make bank-synth top-synth LANES=2`` and
``LANES=4``, slow corner, RVT and LVT, SDC of the func mode). The cell counts are the synthesis
tool's own, registers included, before scan, tree and repair:

=========  ================  ==============  =================================
LANES      rcb_bank cells    rcb_top cells   synthesis timing estimate
=========  ================  ==============  =================================
2          16,058            9,496           bank +3 ps, top -38 ps
4          22,292            9,534           bank +4 ps, top +8 ps
=========  ================  ==============  =================================

The requirements estimate 24,000 cells a bank, so ``LANES`` is set to 4 (7% under the estimate,
against 33% under at two lanes). The top's own logic does not depend on ``LANES``: at 9,500 cells it
is 41% under the requirements' estimate of 16,000. Nothing was added to reach either figure.

At four lanes the covariance loop has three carry-save levels instead of two, and a segment's
estimate and combine passes take 128 cycles each; the close takes 322 cycles against the bound of
384 (unit test of the top, four lanes). The bit-exact cases were regenerated for four lanes and the
bench passes all twelve runs.
