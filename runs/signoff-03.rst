signoff-03: both levels pass
============================

Both levels were run whole on the final layouts (bank-06, top-10) with ``make signoff-all
SIGNOFF_ARGS=--record``, the bank first and then the top on the bank's views from its routed layout,
followed by every project check. Wall time 20 min::

  signoff-bank       pass  SIGNOFF PASS rcb_bank: 27 passed;  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  signoff-top        pass  SIGNOFF PASS rcb_top: 29 passed;  not applicable: frozen, antenna, rebuilt, faults, record
  check-scan         pass  scan rcb_bank: 4 chains of 870 to 870 flops shift 128 bits through; scan rcb_top: 20 chains of 78 to 870 flops shift 128 bits through
  check-fourstate    pass  four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
  check-flat-timing  pass  flat timing: setup WNS 35.1 ps (func ss), hold WNS 11.1 ps (func ff)
  check-slvt         pass  slvt: rcb_bank 3.8%, rcb_top 0.8%
  check-outline      pass  outline: bank utilization 54.6%, aspect 1.119, channels 11.98, 11.98 um, layers held
  check-ir-split     pass  ir split: rcb_bank 0.42%, rcb_top 1.63%

The partition's mutant draw, the one item open in signoff-01 and signoff-02, passes with the
partition's own testbench (``tb/bank``) counted beside the top's::

  mutants  all      86.667 % (at least 85), 26 of 30 caught
           control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

=========================  ===============  ===============  ===============
figure                     rcb_bank         rcb_top (-02)    rcb_top (-03)
=========================  ===============  ===============  ===============
setup slack (SS)           +46.1 ps         +152.1 ps        +170.5 ps
hold slack (FF)            +11.0 ps         +11.1 ps         +10.0 ps
hold slack (SS)            +34.4 ps         +30.1 ps         +33.6 ps
clock skew / port skew     15.8 / 9.2 ps    20.1 / 12.1 ps   25.3 / 13.3 ps
clock slew (TT)            27.6 ps          --               38.1 ps
static IR drop             0.42%            1.63%            1.63%
power (workload)           31.1 mW          140.2 mW         139.9 mW
wire length                159,746 um       314,716 um       305,627 um
lines / branches covered   100% / 99.4%     99.3% / 98.8%    99.3% / 98.8%
=========================  ===============  ===============  ===============

Nine mutants of the bank's draw survive both testbenches. Each was worked through on the RTL:

* 1 and 24 are equivalent: ``count`` is at most 4 and ``outstanding`` at most 2, so bit 3 of their sum
  is never set; at four lanes the write-delay entries update together.
* 6, 94 and 9 change power only: the estimate unit's clock gate stays open, or the combine unit's
  gate is open during reset, and no register that an output reads takes another value.
* 93, 98, 100 and 101 cannot be reached from the bank's ports under its protocol: the snapshot is
  held through every inversion that is used, the next segment's weights arrive at least 167 cycles
  after the combine run starts, ``sum_ce`` already carries ``~abort``, and with at most two segments
  held the fill slot never points at a segment that is estimated but not combined.

Not covered by this run: sign-off's gate-level simulation runs the top's testbench only, not the
partition's. That testbench passed 64 gate-level runs (8 runs, three random starts and all ones, on
the synthesized and final netlists) in a separate build with the same compile options. At a
release, which counts no extra testbench, the bank's draw through the top's testbench alone is
24 of 30 and 13 of 20, under both bars. Mutant 28 is caught only with a one-cycle ``rst_n`` pulse,
which the interface allows at the bank's port and the top never gives.
