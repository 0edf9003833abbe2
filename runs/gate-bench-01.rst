gate-bench-01: the bank's clock gates against their rule
========================================================

Sign-off's mutant check on the bank left three survivors that change only when a clock gate is open:

* 6 (draw "all"): ``rtl/bank/rcb_estimate.sv:63: u_estimate.busy stuck at 1``
* 9 (draw "all"): ``rtl/common/rcb_clock_gate.sv:12: u_estimate.u_clock_gate.rst_n inverted in '~rst_n', in
  the logic of u_combine.clk``
* 94 (draw "control"): ``rtl/bank/rcb_seg_buffer.sv:183: 'est_valid & est_last' stuck at 1, in the logic of
  u_seg_buffer.est_valid``

No output port of the bank moves under them. The rule for the gates is now in the interface note
(*Clock gates*, under the bank protocols), and ``tb/bank/rcb_gate_check.sv`` checks it on every run of
the partition bench. A monitor bound into every ``ICGx1_ASAP7_75t_R`` counts its gated clock's rising
edges under the cell's path, and a checker bound into ``rcb_bank`` follows the bank's pins and applies the
rule. The same file builds against the RTL and against sign-off's flattened copy of the bank, whose
escaped names give the same paths once backslashes and spaces are dropped.

The checker numbers cycles by the rising edges of ``clk`` from time zero. The bench's own cycle numbers
are two lower.

Bench on the RTL
----------------

``make gate-bench`` in a fresh clone of commit ``733763a`` with the new ``tb/bank/gate.mk`` and
``tb/bank/rcb_gate_check.sv`` (no ``build/``) built the bench and ran it in 60 s, and every run passed,
each from zeros and again from a random start. The summary line of ``+case=lines`` (20 segments, one of
them at the determinant floor) is::

  gate edges in rcb_bank_tb.dut: u_estimate.u_clock_gate.u_icg 2906 in 20 runs, u_invert.u_clock_gate.u_icg 637 in 20 runs, u_combine_gate.u_icg 3529 in 20 runs, 11075 cycles

Each count includes the 22 edges of the power-up reset. That leaves about 144 edges a segment for the
estimate pass, 19 inversions of 32 edges and one of 7, and about 175 edges a segment for the combine.

The checker's limits are met exactly by these runs: a 138-edge estimate pass, a covariance write request
3 edges after the estimate gate closed, 138 + q edges from set-up to the weight write (segment 11 of
``+case=saturate``) and an estimate gate closing 8 edges after an abort. Each of them, tightened by one
in a copy of the checker, failed a run. A pin trace of the same eight runs put every segment's last
gated edge 2 edges before ``idle`` rose (81 times), and the inversions all opened 3 edges after the
estimate gate closed.

On the flattened copy below, with no mutant on, the eight runs took 0.45 to 0.58 s together with the
released bench alone and 0.57 to 0.64 s with the checker bound in (three repeats each).

Sign-off's coverage check, run with the extra bench added to a copy of ``signoff/rcb_bank.toml``
(``--only coverage``), built the bench on the real hierarchy and gave 100% of lines and 99.4% of branches
over all benches.

Mutants
-------

The mutated copy that the bank's sign-off run of this session made (``$COPY`` below: its ``mutated.v``,
``nets.v``, ``rtl5.sv`` and ``bench0/models.sv``) was built with the bench's files as that run built its
bench0, once with the released bench alone and once with the checker::

  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $OUT/obj --cc --main --exe \
    --prefix Vbench --top-module rcb_bank_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Itb/bank -Irtl -Irtl/common -Irtl/bank -I. \
    $COPY/bench0/models.sv rtl/rcb_pkg.sv rtl/common/rcb_clock_gate.sv rtl/common/rcb_ram_seg.sv \
    rtl/common/rcb_ram_sum.sv rtl/common/rcb_sync.sv $COPY/rtl5.sv rtl/bank/rcb_bank_ctrl.sv ... \
    rtl/bank/rcb_seg_buffer.sv $COPY/nets.v $COPY/mutated.v tb/bank/rcb_bank_tb.sv tb/bank/rcb_gate_check.sv
  make -s -C $OUT/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
  $OUT/obj/bench +verilator+seed+1 [+verilator+rand+reset+1] +case=... [+seed=...] [+signoff_mutant=N] +period_ns=1.25

A run passes when the last line before the simulator's ``$finish`` report is BENCH PASS and the log has
no ``%Error`` and no BENCH FAIL. Runs failed, of eight, from zeros (the random starts gave the same):

==============  ==============  ======================
Mutant          released bench  with the checker
==============  ==============  ======================
none            0               0
6               0               8
9               0               8
94              0               2 (both abort cases)
==============  ==============  ======================

The first failing line of each, from ``+case=lines`` for 6 and 9 and ``+case=aborts`` for 94::

  6:  %Error: rcb_gate_check.sv:143: ... gate rcb_bank_tb.dut.u_estimate.u_clock_gate.u_icg, cycle 23: open while idle is high
  9:  %Error: rcb_gate_check.sv:143: ... gate rcb_bank_tb.dut.u_combine_gate.u_icg, cycle 2: closed while the bank's reset is asserted
  94: %Error: rcb_gate_check.sv:143: ... gate rcb_bank_tb.dut.u_estimate.u_clock_gate.u_icg, cycle 173: open while idle is high

Sign-off's own mutant check, run with the extra bench added to a copy of ``signoff/rcb_bank.toml``
(``--only mutants``), drew the same mutants and caught 6 and 9 in ``rcb_bank_tb.case=saturate`` and 94 in
``rcb_bank_tb.case=aborts``:

==============  ==============================  ====================
Mutants caught  the bank's sign-off run         with the extra bench
==============  ==============================  ====================
all             26 of 30                        28 of 30
control         15 of 20                        16 of 20
==============  ==============================  ====================

Mutant 9 inverts the reset term of the combine gate's enable. The gate then closes in reset and stays
open out of it, so the reset rule trips first. Mutant 94 needs an abort in the middle of an estimate
pass, which only the two abort cases give it. The other six survivors (1, 24, 93, 98, 100, 101) survive
the checker too, since none of them touches a gate.

What was not checked
--------------------

* The figures at two lanes. The checker derives its limits from ``LANES``, but only four lanes was
  built, and the combine figure at two lanes comes from reading the RTL alone.
* The inversion's tail after an abort. In the pin trace its last edge with ``idle`` high came 16 edges
  after the abort at most, against the ``a+32`` allowed, so the 30 edges of ``idle`` were never needed.
* ``scan_en``, which the bench holds low. The checker only requires every gate open while it is high.
* The LDPC stations' gates at the top, which no bench checks.
* A gate-level netlist. The checker names its three gates by their RTL paths, and fails on a gate of the
  bank that it has no rule for, so a netlist with synthesized clock gates would fail it.
