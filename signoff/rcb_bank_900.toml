include = "signoff/rcb_bank_900.limits.toml"
design = "designs/rcb_bank_900.json"

# The 900 MHz grade: the released bank RTL, laid out again at 1.111 ns under build/grade900.

[files]
synth = "build/grade900/bank/synth/rcb_bank.v"
def = "build/grade900/bank/final/rcb_bank.def"
gds = "build/grade900/bank/final/rcb_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcb_bank.func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rcb_bank.shift.sdc"]

# The bank's port budgets are the project's own, one set for all four placements: every input and
# output meets a pin-edge register, and the top's hub registers face them across the spine. The
# outside takes 60% of the period, as at 800 MHz.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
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
  "+test=workload +period_ns=1.111",
  "+test=quiet +period_ns=1.111",
  "+test=sectors +period_ns=1.111",
  "+test=abort +period_ns=1.111",
  "+test=refusals +period_ns=1.111",
  "+test=segments4 +period_ns=1.111",
  "+test=erasure +period_ns=1.111",
  "+test=resets +period_ns=1.111",
  "+test=resets +hclk_ns=3.3 +hclk_phase_ns=1.7 +seed=2 +period_ns=1.111",
  "+test=crossing +hclk_ns=2.437 +hclk_phase_ns=0.31 +period_ns=1.111",
  "+test=crossing +hclk_ns=2.5 +hclk_phase_ns=1.05 +seed=3 +period_ns=1.111",
  "+test=ldpc +period_ns=1.111",
]

# Drop-in for the 800 MHz bank: the same ports, pin shapes, pin order and outline as release 1.0's
# routed bank. Placement, clock tree and routing are new.
[frozen]
start = "build/bank/final/rcb_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade replaces the 800 MHz views in the chip without a change to the top's wiring"
