include = "signoff/rcb_bank.limits.toml"
design = "designs/rcb_bank.json"

[files]
synth = "build/bank/synth/rcb_bank.v"
def = "build/bank/final/rcb_bank.def"
gds = "build/bank/final/rcb_bank.gds"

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

[[extra_bench]]
top = "rcb_bank_tb"
files = ["tb/bank/rcb_bank_tb.sv"]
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
