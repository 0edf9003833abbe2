close-02: the close when an earlier segment waits and the last segment is cut short
====================================================================================

The plan's close table bounded a read whose last segment does not wait by ``1024 / L + 128`` cycles
(640 at two lanes, 384 at four). That bound was derived for a close ended by the last segment's own
give-back. A read can have an earlier segment that waits in its bank and a last segment that is cut
short: segments 0 to 2 whole, segments 3 to 5 with one to three beats each, segment 6 whole (it waits
behind segment 2 in bank 2), segment 7 cut short, then a beat with ``rc_seg_start`` that drops segment 7,
is refused and completes the input. Segment 6 is then the last one given back, up to ``1536 / L - 17``
cycles after its last beat, which comes only two to four cycles before the completing beat.

``make close-schedule`` now runs these reads (nine, with cuts of one to three beats) and three reads
in which no segment waits and segment 7 is cut short and dropped the same way. The run marks a read
as one in which a segment waited when a bank's fill ends while its estimate unit still holds the
segment four before it. The close is measured as before, from the last beat sent (the refused start
here) to the first drain request taken. The reads of close-01 give the same figures as there.

Results
-------

::

  RESULT LANES 2 floor 0: close 600 to 775 cycles (64 reads), with no segment waiting 600 to 604 cycles (9 reads), ...
  RESULT LANES 2 floor 2000000000: close 575 to 725 cycles (64 reads), with no segment waiting 575 to 579 cycles (11 reads), ...
  RESULT LANES 4 floor 0: close 344 to 392 cycles (64 reads), with no segment waiting 344 to 348 cycles (23 reads), ...
  RESULT LANES 4 floor 2000000000: close 319 to 342 cycles (64 reads), with no segment waiting 319 to 323 cycles (25 reads), ...

  cut 1, last 1 and dropped: first drain taken 390 cycles after the last beat, a segment waited
  cut 3, last 3 and dropped: first drain taken 382 cycles after the last beat, a segment waited
  whole, last 1 and dropped: first drain taken 346 cycles after the last beat

=================================================  ==========  ==========  ===========  ===========
Read                                               L = 2       bound       L = 4        bound
=================================================  ==========  ==========  ===========  ===========
segment 6 waits, segment 7 cut short and dropped   765 to 773  640 before  382 to 390   384 before
                                                               812 now                  428 now
no segment waits, segment 7 cut short and dropped  600 to 602  640         344 to 346   384
every read with no segment waiting                 575 to 604  640         319 to 348   384
every read                                         575 to 775  812         319 to 392   428
=================================================  ==========  ==========  ===========  ===========

Six of the nine reads with a waiting segment 6 exceeded 384 cycles at four lanes, and all nine
exceeded 640 at two. Every read stays within the bound for every legal read. The plan's first row
now reads "close, no segment of the read waits", and its schedule says that the window opens 25
cycles after the read's last give-back, which a waiting segment can set. The integration notes point
to the plan's table instead of repeating its figures.

Not run
-------

* The 36-cycle allowance for record-port and decision-word waits is still not provoked by any read.
* ``LANES`` = 2 is not a released build. Only sectors of eight segments were run.
