include = "signoff/rcb_bank_sram256.limits.toml"
design = "designs/rcb_bank_sram256.json"

# The derivative with 256 x 256 sum memories: release 1.4's bank (release 1.3's clock gating and release
# 1.4's spare cells) with each sum memory in two wide macros, from the patched copy, laid out again under
# build/sram256 in release 1.4's outline, with the workload, power settings and benches of
# rcb_bank_spare on the patched copy.

[vars]
build = "build/sram256"

[files]
synth = "$build/bank/synth/rcb_bank.v"
def = "$build/bank/final/rcb_bank.def"
gds = "$build/bank/final/rcb_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcb_bank.shift.sdc"]

# The bank's port budgets are the project's own, one set for all four placements: every input and
# output meets a pin-edge register, and the top's hub registers face them across the spine.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# Release 1.4's bank, the [frozen] start below, holds the 256 x 128. It is named here only so that its
# DEF can be read.
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/sram256/src/sim/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL declares the ports only"

# The partition's own testbench is its bench. The top's testbench, with the bank standing four
# times inside rcb_top, also counts for coverage and mutants.
[[extra_bench]]
top = "rcb_tb"
files = [
  "build/sram256/src/rtl/common/rcb_ram_dec.sv",
  "build/sram256/src/rtl/common/rcb_ram_rec.sv",
  "build/sram256/src/rtl/common/rcb_reset_sync.sv",
  "sim/models/fakeram7_2048x39.sv",
  "sim/models/fakeram_256x64.sv",
  "build/sram256/src/rtl/top/rcb_ahb_core.sv",
  "build/sram256/src/rtl/top/rcb_ahb_front.sv",
  "build/sram256/src/rtl/top/rcb_dec_mem.sv",
  "build/sram256/src/rtl/top/rcb_drain_seq.sv",
  "build/sram256/src/rtl/top/rcb_floor_count.sv",
  "build/sram256/src/rtl/top/rcb_host.sv",
  "build/sram256/src/rtl/top/rcb_ldpc_station.sv",
  "build/sram256/src/rtl/top/rcb_norm.sv",
  "build/sram256/src/rtl/top/rcb_rec_mem.sv",
  "build/sram256/src/rtl/top/rcb_regs.sv",
  "build/sram256/src/rtl/top/rcb_return_mux.sv",
  "build/sram256/src/rtl/top/rcb_top.sv",
  "build/sram256/src/rtl/top/rcb_window.sv",
  "build/sram256/src/rtl/top/rcb_write_bus.sv",
  "build/sram256/src/tb/rcb_tb.sv",
]
inc = ["build/sram256/src/tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +cases=build/sram256/src/tests/cases",
  "+test=quiet +cases=build/sram256/src/tests/cases",
  "+test=sectors +cases=build/sram256/src/tests/cases",
  "+test=abort +cases=build/sram256/src/tests/cases",
  "+test=refusals +cases=build/sram256/src/tests/cases",
  "+test=segments4 +cases=build/sram256/src/tests/cases",
  "+test=erasure +cases=build/sram256/src/tests/cases",
  "+test=resets +cases=build/sram256/src/tests/cases",
  "+test=resets +hclk_ns=3.3 +hclk_phase_ns=1.7 +seed=2 +cases=build/sram256/src/tests/cases",
  "+test=crossing +hclk_ns=2.437 +hclk_phase_ns=0.31 +cases=build/sram256/src/tests/cases",
  "+test=crossing +hclk_ns=2.5 +hclk_phase_ns=1.05 +seed=3 +cases=build/sram256/src/tests/cases",
  "+test=ldpc +cases=build/sram256/src/tests/cases",
]

# The partition bench again with the clock-gate checker bound into every kit gate and into the bank
# (the gated clocks against the interface note's rule, Clock gates), and the pair checker, which fails a
# run on a cycle in which the two memories of a wide macro differ in enable, write or address. Both reach
# inside the design by bind, so they stand as an extra bench and are not run on netlists.
[[extra_bench]]
top = "rcb_bank_tb"
files = ["build/sram256/src/tb/bank/rcb_bank_tb.sv", "build/sram256/src/tb/bank/rcb_gate_check.sv",
  "build/sram256/src/tb/bank/rcb_sum_pair_check.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+case=lines",
  "+case=hostile",
  "+case=hostile +seed=2",
  "+case=aborts",
  "+case=aborts +seed=3",
  "+case=resets",
  "+case=resets +seed=4",
  "+case=saturate",
]

# Drop-in for release 1.4's bank, and so for the chips that took release 1.5: release 1.4's ports, pin
# shapes, pin order and outline. Macros, placement, clock tree and routing are new.
[frozen]
start = "build/spare/bank/final/rcb_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the bank with wide sum memories replaces release 1.5's bank views in the chip without a change to the top's wiring"

# Release 1.4's goal, as in rcb_bank_spare: logic power at least 10% under
# release 1.0's rcb_bank on the same workload. Its report.json gives power_mw 32.4432 and
# macro_power_mw 28.7312, so logic 3.7119 mW, and 90% of it is 3.3407 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 3.3407
