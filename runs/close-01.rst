close-01: the close, the give-back of segments and the abort state at the ports
================================================================================

The plan bounded the close by ``1024 / LANES + 128`` cycles from the read's last beat, a figure derived
for a last segment that starts its estimate pass at its own last beat. A read with three one-beat
segments before its last one breaks it: the last segment lands in a bank that still works on the
segment four before it. The interface note also gave the abort state as under ten cycles. This run
measures both at the ports of the released RTL, at two and four lanes, and traces the bank's
hand-overs, from which the plan's *Close* and *Abort* paragraphs now derive their bounds.

``make close-schedule`` builds ``runs/close_schedule.sv`` around ``rcb_top`` with ``LANES`` set to 2 and
to 4 and runs it four ways: a trace, the close, the close with every determinant on the floor
(``DET_FLOOR`` near its top), and 300 aborts. The sector has eight segments, ``VREF`` is 256, the decisions
are loaded and the samples are random, so every inversion takes its full 32 cycles unless the floor is
set. Drain requests come in every cycle from the one after the read's last beat, and the close ends at
the first request that is taken.

Reads
-----

* 27 reads of four whole segments, then segments 4 to 6 with one to three beats each (dropped), then
  segment 7 whole with no gap;
* 23 reads of the same with one-beat cuts and a gap of 1 to 199 cycles before segment 7;
* two well-formed reads, the first and second of a sector;
* for the abort, a ``START`` at every fifth cycle from a read's first beat through its close.

Results
-------

::

  RESULT LANES 2 floor 0: close 604 to 775 cycles, whole segments given back 579 to 750 cycles after their last beat (266)
  RESULT LANES 2 floor 2000000000: close 579 to 725 cycles, whole segments given back 554 to 700 cycles after their last beat (266)
  RESULT LANES 2: abort state 7 to 11 cycles over 300 aborts
  RESULT LANES 4 floor 0: close 348 to 392 cycles, whole segments given back 323 to 367 cycles after their last beat (266)
  RESULT LANES 4 floor 2000000000: close 323 to 342 cycles, whole segments given back 298 to 317 cycles after their last beat (266)
  RESULT LANES 4: abort state 7 to 11 cycles over 274 aborts

==================================  ===============  ===========  ===============  ===========
Figure                              schedule, L = 2  measured     schedule, L = 4  measured
==================================  ===============  ===========  ===============  ===========
close of a well-formed read         604              604          348              348
close, last segment waiting         776              up to 775    392              up to 392
whole segment given back, earliest  554 (floor)      554          298 (floor)      298
whole segment given back, latest    751              750          367              367
abort state                         7 to 35          7 to 11      7 to 35          7 to 11
==================================  ===============  ===========  ===============  ===========

The schedule column is the plan's: ``1024 / L + 92`` for a close without a wait, ``512 / L - 84`` more
for the waiting segment, ``1024 / L + 67`` for a give-back, 25 cycles less with a floor inversion. The
plan's bounds add 36 cycles to each for waits on the record port and on decision words, which no read
here provoked. The schedule is one cycle longer at two lanes than measured, because the snapshot
comes one cycle sooner there.

Trace
-----

Four lanes, the read with one-beat segments 4 to 6, bank 3 (old cycle value at each edge):

::

  TRACE 1158 last beat of segment 3
  TRACE 1162 estimate pass starts
  TRACE 1289 last beat of segment 7
  TRACE 1292 fill done
  TRACE 1336 snapshot written and inverted, combine starts
  TRACE 1337 estimate pass starts
  TRACE 1481 given back
  TRACE 1656 given back
  cut 1 1 1: first drain taken 392 cycles after the last beat

Segment 3's snapshot is released 178 cycles (``512 / 4 + 50``) after its last beat, and segment 7's
pass starts the cycle after, 48 cycles after its own last beat instead of 4: ``512 / 4 - 84`` = 44
cycles late. Segment 7 is then given back 367 cycles after its last beat, 44 later than the
well-formed read's 323, and the window opens 25 cycles after that.

The abort
---------

The top sends the abort to the banks through the hub register and the bank's pin register, ignores
``idle`` for six cycles after it, and registers ``idle`` once more. With the top's memories answering
every outstanding request within a few cycles, the banks were idle by then or soon after, and no abort
stayed longer than 11 cycles. The bank protocol allows ``idle`` up to 32 cycles after the abort, so the
bound is 35. The interface's "under ten cycles" did not hold: aborts of 11 cycles were seen.

Not run
-------

* ``LANES`` = 2 is not a released build; its figures come from the same RTL with the package changed.
* No read here made a bank wait for the record port or a decision word; the 36-cycle allowance is not
  measured.
* Only sectors of eight segments were run.
