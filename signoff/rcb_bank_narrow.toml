include = "signoff/rcb_bank_narrow.limits.toml"
design = "designs/rcb_bank.json"

# The derivative for a slot at most 285 um wide: release 1.4's bank (release 1.3's clock gating and
# release 1.4's spare cells) laid out again under build/narrow in a narrower and taller outline, with the
# workload, power settings and benches of rcb_bank_spare.

[vars]
build = "build/narrow"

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

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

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
  "rtl/common/rcb_ram_dec.sv",
  "rtl/common/rcb_ram_rec.sv",
  "rtl/common/rcb_reset_sync.sv",
  "sim/models/fakeram7_2048x39.sv",
  "sim/models/fakeram_256x64.sv",
  "rtl/top/rcb_ahb_core.sv",
  "rtl/top/rcb_ahb_front.sv",
  "rtl/top/rcb_dec_mem.sv",
  "rtl/top/rcb_drain_seq.sv",
  "rtl/top/rcb_host.sv",
  "rtl/top/rcb_ldpc_station.sv",
  "rtl/top/rcb_norm.sv",
  "rtl/top/rcb_rec_mem.sv",
  "rtl/top/rcb_regs.sv",
  "rtl/top/rcb_return_mux.sv",
  "rtl/top/rcb_top.sv",
  "rtl/top/rcb_window.sv",
  "rtl/top/rcb_write_bus.sv",
  "tb/rcb_tb.sv",
]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=quiet",
  "+test=sectors",
  "+test=abort",
  "+test=refusals",
  "+test=segments4",
  "+test=erasure",
  "+test=resets",
  "+test=resets +hclk_ns=3.3 +hclk_phase_ns=1.7 +seed=2",
  "+test=crossing +hclk_ns=2.437 +hclk_phase_ns=0.31",
  "+test=crossing +hclk_ns=2.5 +hclk_phase_ns=1.05 +seed=3",
  "+test=ldpc",
]

# The partition bench again with the clock-gate checker bound into every kit gate and into the bank:
# the gated clocks against the interface note's rule (Clock gates). It reaches inside the design by
# bind, so it stands as an extra bench and is not run on netlists.
[[extra_bench]]
top = "rcb_bank_tb"
files = ["tb/bank/rcb_bank_tb.sv", "tb/bank/rcb_gate_check.sv"]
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

# Release 1.4's goal, as in rcb_bank_spare.toml: logic power at least 10% under
# release 1.0's rcb_bank on the same workload. Its report.json gives power_mw 32.4432 and
# macro_power_mw 28.7312, so logic 3.7119 mW, and 90% of it is 3.3407 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 3.3407
