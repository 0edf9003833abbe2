include = "signoff/rcb_top.limits.toml"
design = "designs/rcb_top_floor.json"

# The patched synthesis is the ECO's own netlist; the layout is the released top after the ECO stage.
[files]
synth = "build/eco/synth/rcb_top.v"
def = "build/eco/top/final/rcb_top.def"
gds = "build/eco/top/final/rcb_top.gds"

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
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "rcb_bank"
lef = "build/bank/abstract/rcb_bank.lef"
gds = "build/bank/final/rcb_bank.gds"
lib = { slow = "build/bank/abstract/rcb_bank_ss.lib", typical = "build/bank/abstract/rcb_bank_tt.lib", fast = "build/bank/abstract/rcb_bank_ff.lib" }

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

# ECO 1 keeps the released top's ports, pins, outline, placement and clock tree. Its new flops join
# existing clock leaves, and the gates that the new cones made dead are removed (both lists are in
# build/eco/top/logs/8_floor.log). Its added gates (eco1_*) change none of the kept items; the goal on
# cells_added counts them.
[frozen]
start = "build/top/final/rcb_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_floor_count.*", "_11429_", "_11448_", "_11458_", "_11544_", "_11547_", "_11548_", "_11634_",
          "_11637_", "_11638_", "_11647_", "_11648_", "_11650_", "_11651_", "_12319_"]
reason = "FLOOR_COUNT: its registers (u_floor_count.*) are new clock sinks, and the listed gates of the read multiplexer and the address decode went dead when the patched cones came in"

[[goal]]
figure = "cells_moved"
max = 0

# Twice the patch's synthesized cells: 9,659 patched against 9,528 released (synthesis logs).
[[goal]]
figure = "cells_added"
max = 262
