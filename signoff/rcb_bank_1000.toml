include = "signoff/rcb_bank_1000.limits.toml"
design = "designs/rcb_bank_1000.json"

# The 1 GHz grade: release 1.4's bank (release 1.3's clock gating and release 1.4's spare cells)
# synthesized and laid out again at 1.0 ns under build/grade1000.

[vars]
build = "build/grade1000"

[files]
synth = "$build/bank/synth/rcb_bank.v"
def = "$build/bank/final/rcb_bank.def"
gds = "$build/bank/final/rcb_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcb_bank.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/rcb_bank.shift.sdc"]

# The bank's port budgets are the project's own, one set for all four placements: every input and
# output meets a pin-edge register, and the top's hub registers face them across the spine. The
# outside takes 60% of the period, as at 800 and 900 MHz.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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
  "+test=workload +period_ns=1.0",
  "+test=quiet +period_ns=1.0",
  "+test=sectors +period_ns=1.0",
  "+test=abort +period_ns=1.0",
  "+test=refusals +period_ns=1.0",
  "+test=segments4 +period_ns=1.0",
  "+test=erasure +period_ns=1.0",
  "+test=resets +period_ns=1.0",
  "+test=resets +hclk_ns=3.3 +hclk_phase_ns=1.7 +seed=2 +period_ns=1.0",
  "+test=crossing +hclk_ns=2.437 +hclk_phase_ns=0.31 +period_ns=1.0",
  "+test=crossing +hclk_ns=2.5 +hclk_phase_ns=1.05 +seed=3 +period_ns=1.0",
  "+test=ldpc +period_ns=1.0",
]

# The partition bench again with the clock-gate checker bound into every kit gate and into the bank:
# the gated clocks against the interface note's rule (Clock gates). It reaches inside the design by
# bind, so it stands as an extra bench and is not run on netlists.
[[extra_bench]]
top = "rcb_bank_tb"
files = ["tb/bank/rcb_bank_tb.sv", "tb/bank/rcb_gate_check.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+case=lines +period_ns=1.0",
  "+case=hostile +period_ns=1.0",
  "+case=hostile +seed=2 +period_ns=1.0",
  "+case=aborts +period_ns=1.0",
  "+case=aborts +seed=3 +period_ns=1.0",
  "+case=resets +period_ns=1.0",
  "+case=resets +seed=4 +period_ns=1.0",
  "+case=saturate +period_ns=1.0",
]

# The grade's goal (Speed grade 1 GHz in the plan): release 1.4's logic power of 3.3166 mW
# (rcb_bank_spare's report.json) times 1000/800 for the clock, plus 5% for the SLVT, sizing and hold
# cells, is 4.353 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 4.353

# Drop-in for release 1.4's bank: the same ports, pin shapes, pin order and outline as its routed
# layout. Placement, clock tree and routing are new.
[frozen]
start = "build/spare/bank/final/rcb_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade replaces release 1.5's bank views in the chip without a change to the top's wiring"
