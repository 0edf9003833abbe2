grade900-01: both levels at 1.111 ns, first layout
===================================================

The 900 MHz grade (plan, *Speed grade 900 MHz*) was built with ``make GRADE=900 grade-layouts``: the
released bank RTL and the ECO 1 copy of the top, synthesized at high effort against the grade's
period, then the release's floorplan, placement, tree, routing and ECO stages with the bank's 10 ps
setup margin. Both levels passed sign-off on this first layout, so no second attempt was needed.

Cause and fix
-------------

Timed again at 1.111 ns, the 800 MHz bank missed by 88.7 ps in its covariance loop and by 70 to 80 ps
in the inversion multiplier, the estimate drive and the segment buffer's noise arithmetic. Those
netlists were built for 1.25 ns, and synthesis trades spare time for area. Built for 1.111 ns, the
loop's logic is shorter: synthesis estimated it at +9 ps (LVT only), and after layout and repair the
whole bank closed with 4.9% SLVT against 3.7% at 800 MHz. No useful skew and no RTL change were
used.

Before and after
----------------

Worst setup slack at SS by path class, at 1.111 ns, with sign-off's parasitics
(``runs/grade_paths.tcl``). "800 MHz layout" is release 1.0's bank and release 1.1's top.

=========================================  ===============  ============
Path class                                 800 MHz layout   grade layout
=========================================  ===============  ============
bank: covariance loop                      -88.7            +59.8
bank: estimate drive                       -76.1            +54.9
bank: inversion multiplier                 -80.0            +81.9
bank: segment buffer to noise              -72.4            +65.6
bank: combine                              -13.2            +103.0
bank: ``scan_en`` into the clock gates     +5.6 (at 667)    +85.7
bank: data inputs, outputs                 +129.7, +127     +180.9, +150.9
top: normalizer                            +32.8            +102.5
top: LDPC port to north station            +174.4           +59.2
top: ``scan_in`` into a bank               +14.1            +53.0
top: write bus to west, east banks         +542.7, +440.1   +567.6, +471.7
=========================================  ===============  ============

The bank's ``scan_en`` row for the 800 MHz layout is the 750 ps figure (-77.7 ps) moved to the grade's
667 ps budget. The LDPC input path lost 115 ps against the 800 MHz top and still meets; it is now the
top's tightest functional path after the static scan ports.

Sign-off
--------

::

   SIGNOFF PASS rcb_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcb_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       4 of 4 items passed      (each level; ports, pins, pin order, outline)
   check-flat-timing  pass  flat timing: setup WNS 46.9 ps (func ss), hold WNS 11.1 ps (func ff)
   check-slvt         pass  slvt: rcb_bank 4.9%, rcb_top 2.4%
   check-ir-split     pass  ir split: rcb_bank 0.48%, rcb_top 1.90%

=====================  ==============  ==============  ==============  ==============
Figure                 bank 800 MHz    bank 900 MHz    top 800 MHz     top 900 MHz
=====================  ==============  ==============  ==============  ==============
setup SS (ps)          +50.3           +54.9           +153.1          +53.0
hold SS, FF (ps)       +34.4, +11.0    +25.9, +10.5    +39.5, +9.6     +42.7, +15.0
power (mW)             32.4            36.4            145.4           163.3
static IR (%)          0.42            0.48            1.70            1.90
placed cells           24,617          24,024          13,573          14,378
=====================  ==============  ==============  ==============  ==============

The top's 800 MHz column is release 1.1 (``rcb_top_floor``), whose function the grade has.

Clean checkout
--------------

``make signoff`` on a clean checkout of commit ``6b38e0d`` exited 0 in 70.0 minutes, with CI and
other sign-off runs beside it for part of that time. It gave SIGNOFF PASS for ``rcb_bank``,
``rcb_top``, ``rcb_top_floor``, ``rcb_bank_900`` and ``rcb_top_900``, and every project check passed on
every top. Its final DEFs of both grade levels, and of the three 800 MHz layouts, are byte-identical
to those of the working build above. On that working build ``signoff run --release`` passed on both
grade configurations::

   SIGNOFF PASS rcb_bank_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcb_top_900: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff GRADE=900`` wrote the grade's views. The LEF of both levels, every pin file and the shift
constraints are byte-identical to release 1.0's hand-off.

CI
--

``.ci/run`` on a fresh clone with an empty home folder, with nothing else running, passed 21 of 21
steps in 17.6 minutes (about 13 before the grade's five steps, which took 2 minutes together). The
first fresh-clone run, beside the clean ``make signoff``, took 24.5 minutes and failed its grade lock
step: without the locked folder beside the checkout, ``--only lock`` judges nothing, and sign-off fails
such a run. The step now runs the design check with it.

What failed or went unchecked
-----------------------------

* The top took 2,060 hold buffers against 960 at 800 MHz (sum of the stages' repair messages). Most
  came at global route, where the layout tool took back its own setup repair and then repaired hold on
  327 endpoints at once (1,041 buffers, +0.1% area). Setup and hold both met, and the cause was not
  looked into further.
* No second or third attempt was run, since the first met every target; the plan's fallbacks were not
  exercised.
* Re-running the 800 MHz flow with the period-reading constraints gave DEFs byte-identical to the
  release builds for the bank, the top and the ECO'd top, so the released designs are unchanged.
