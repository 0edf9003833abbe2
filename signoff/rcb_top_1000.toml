include = "signoff/rcb_top_1000.limits.toml"
design = "designs/rcb_top_1000.json"

# The 1 GHz grade: release 1.5's function (the RTL with ECO 1's and ECO 2's patches) synthesized and
# laid out again at 1.0 ns under build/grade1000 with release 1.4's top settings, on the grade's bank.
# The bench is ECO 2's patched top bench at the grade's clock.

[vars]
build = "build/grade1000"

[files]
synth = "$build/top/synth/rcb_top.v"
def = "$build/top/final/rcb_top.def"
gds = "$build/top/final/rcb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcb_top.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/rcb_top.shift.sdc"]

# Ports that the specification's budgets leave out in the functional mode: the scan ports, static
# there, and the clock and reset pins, which still get the specified driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "rcb_bank"
lef = "$build/bank/abstract/rcb_bank.lef"
gds = "$build/bank/final/rcb_bank.gds"
lib = { slow = "$build/bank/abstract/rcb_bank_ss.lib", typical = "$build/bank/abstract/rcb_bank_tt.lib", fast = "$build/bank/abstract/rcb_bank_ff.lib" }
report = "build/signoff/rcb_bank_1000/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL declares the ports only"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_core.acknowledge", "u_host.u_front.request", "u_core_reset.stage2"]
reason = "the register crossing's four-phase request and acknowledge, and the core reset state that the fabric side follows, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_core.read_data"]
reason = "read data loads with the acknowledge and holds until the request falls; the fabric side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_front.index", "u_host.u_front.write", "u_host.u_front.write_data"]
reason = "address, direction and write data hold from before the request rises until the acknowledge falls; the core side uses them on the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]"]
reason = "the block decodes a 4 KiB region selected by ahb_hsel, so the upper address bits are the fabric decoder's; SEQ and NONSEQ transfers are served alike"

# The grade's goal (Speed grade 1 GHz in the plan): release 1.4's logic power of 4.5127 mW
# (rcb_top_spare's report.json) times 1000/800 for the clock, plus 5% for the SLVT, sizing and hold
# cells, is 5.923 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 5.923

# Drop-in for release 1.5's top: the same ports, pin shapes, pin order and outline as release 1.4's
# routed top, which ECO 2 kept. Placement, clock tree and routing are new.
[frozen]
start = "build/spare/top/final/rcb_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade replaces release 1.5's views in the chip without a change to its neighbours' wiring"
