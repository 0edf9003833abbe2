# UNITS ps fF

# CLOCK clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CLOCK hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# SHIFT MODE
# Scan enable is held high for the whole shift, and scan_mode puts every synchronized reset under
# the control of its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS clk
# The tester's side takes 4 ns of the 10 ns shift cycle at every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
# Chain 19 is the top's hclk chain; every other chain is on clk.
set core_scan_in [lsearch -all -inline -not -exact [lmap port [get_ports {scan_in[*]}] { get_full_name $port }] {scan_in[19]}]
set core_scan_out [lsearch -all -inline -not -exact [lmap port [get_ports {scan_out[*]}] { get_full_name $port }] {scan_out[19]}]
set core_inputs [get_ports [concat [lmap port [get_ports {rc_* det_dec_* det_drain_req ldpc_n_* scan_en}] { get_full_name $port }] $core_scan_in]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat [lmap port [get_ports {det_soft_* ldpc_s_*}] { get_full_name $port }] $core_scan_out]]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# PORT BUDGETS hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[19]}]
set_input_delay {*}$fabric -max 4000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 4000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[19]}]

# RESETS
# With scan_mode high each synchronized reset is its port, so rst_n and hresetn reach the registers'
# reset logic and the first stages' clear pins directly. They are held inactive during shift and only
# bounded to one shift cycle here.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n hresetn}]
# Held inactive for the whole shift, the resets have no hold to keep.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# The AHB handshake crosses through two-flop synchronizers, as in functional mode; each path between
# the clocks needs only to arrive within a shift cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]
# The receiving flops sample only after the synchronized request, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Core to fabric, on the same handshake.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]
# The fabric side samples only after the synchronized acknowledge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
