# Logic depth and delay estimate of one unit, mapped to the slow-corner cells without wires.
# Environment: DEPTH_TOP, DEPTH_PACKAGE (rcb_pkg copy), DEPTH_LIBS (unzipped cell libraries), DEPTH_FLOPS.
yosys -import

set top $::env(DEPTH_TOP)
set sources [list $::env(DEPTH_PACKAGE) rtl/common/rcb_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.sv]
foreach pattern {rtl/bank/rcb_est_*.sv rtl/bank/rcb_estimate.sv rtl/bank/rcb_inv_*.sv rtl/bank/rcb_invert.sv} {
    lappend sources {*}[lsort [glob $pattern]]
}

read_slang {*}$sources --top $top
hierarchy -top $top
synth -flatten -top $top -run begin:fine
opt -fast -full
memory_map
opt -full

# Adders as Kogge-Stone trees, as a timing-driven synthesis would build them
techmap -map +/choices/kogge-stone.v -map +/techmap.v
synth -flatten -top $top -run fine:
dfflibmap -liberty $::env(DEPTH_FLOPS)

set liberty {}
foreach file $::env(DEPTH_LIBS) { lappend liberty -liberty $file }
abc {*}$liberty -script "+strash;&get,-n;&dch,-f;&nf,-D,1100;&put;topo;buffer,-p;upsize,-D,1100;dnsize,-D,1100;stime,-p"
stat
