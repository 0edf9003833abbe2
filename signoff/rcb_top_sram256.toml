include = "signoff/rcb_top_sram256.limits.toml"
design = "designs/rcb_top_sram256.json"

# The derivative with 256 x 256 sum memories: release 1.5's routed top (ECO 2) as it is, with the new
# bank's views and GDS. The bench is ECO 2's patched top bench on the patched bank, and files.synth ECO 2's
# patched synthesis of the top, whose banks are black boxes.

[vars]
build = "build/sram256"

[files]
synth = "build/abort/synth/rcb_top.v"
def = "$build/assembled/final/rcb_top.def"
gds = "$build/assembled/final/rcb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcb_top.func.sdc"]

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
name = "fakeram7_256x256"
model = ["build/sram256/src/sim/models/fakeram7_256x256.sv"]

[[macro]]
name = "rcb_bank"
lef = "$build/bank/abstract/rcb_bank.lef"
gds = "$build/bank/final/rcb_bank.gds"
lib = { slow = "$build/bank/abstract/rcb_bank_ss.lib", typical = "$build/bank/abstract/rcb_bank_tt.lib", fast = "$build/bank/abstract/rcb_bank_ff.lib" }
report = "build/signoff/rcb_bank_sram256/report.json"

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

# Release 1.5's routed top, unchanged. Sign-off refuses a start that is the final layout itself ("frozen.start
# is the final layout itself"), and the final DEF here is a byte copy of release 1.5's, so the start is
# release 1.5's routed netlist: every port, cell and connection and the clock tree's cells and sinks.
# Placement, pins, pin order, outline and every layer are held by check-released-top, which compares the
# DEF byte for byte.
[frozen]
start = "build/abort/top/final/rcb_top.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top is release 1.5's, and only the bank inside it changes"

# Release 1.4's goal: logic power at least 10% under release 1.1's rcb_top_floor on the same workload,
# the banks counting at their own run's figure (4.5629 mW, derived in rcb_top_spare.toml).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 4.5629
