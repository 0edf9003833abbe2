# UNITS ps fF

# CLOCK clk
# A speed grade names its own core period. Without one, the block runs at 800 MHz.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1250}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CLOCK hclk
create_clock -name hclk -period 2500 [get_ports hclk]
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

# TEST MODE
# In functional mode every reset synchronizer drives its own output; the scan_mode bypass is a
# test path only.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS clk
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# read channel, west
set_input_delay {*}$core -max 500 [get_ports {rc_*}]
set_input_delay {*}$core -min 0 [get_ports {rc_*}]

# detector, east
set_input_delay {*}$core -max 560 [get_ports {det_dec_* det_drain_req}]
set_input_delay {*}$core -min 0 [get_ports {det_dec_* det_drain_req}]
set_output_delay {*}$core -max 560 [get_ports {det_soft_*}]
set_output_delay {*}$core -min 0 [get_ports {det_soft_*}]

# LDPC pass-through, north in and south out
set_input_delay {*}$core -max 625 [get_ports {ldpc_n_*}]
set_input_delay {*}$core -min 0 [get_ports {ldpc_n_*}]
set_output_delay {*}$core -max 625 [get_ports {ldpc_s_*}]
set_output_delay {*}$core -min 0 [get_ports {ldpc_s_*}]

# scan
# Shift runs at 10 ns in its own mode. Here the scan ports take the LDPC budget, so that the shift
# paths between flops get their hold repair in the functional flow. Chain 19 is the top's hclk chain.
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_in [lsearch -all -inline -not -exact [lmap port $core_scan_in { get_full_name $port }] {scan_in[19]}]
set core_scan_out [lsearch -all -inline -not -exact [lmap port [get_ports {scan_out[*]}] { get_full_name $port }] {scan_out[19]}]
set scan_data_ps 625
# At 1 GHz the borrowed 625 ps leaves the chain ends, which are captured only in shift, 335 ps
# for the spine and the bank's own pin-to-flop path, so there they take scan_en's 300 ps.
if {$core_period <= 1000} {
    set scan_data_ps 300
}
set_input_delay {*}$core -max $scan_data_ps [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]

# scan_en is static in functional mode and fans out from the north edge to every flop and all four
# banks, so the outside takes only 300 ps and the tree through the spine the rest. This also keeps it
# inside the core-to-fabric bound on its way to the fabric flops.
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $scan_data_ps [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# PORT BUDGETS hclk
set fabric [at_mean_arrival hclk]

# register bus, north
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 1375 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1375 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# scan, hclk chain
set_input_delay {*}$fabric -max 1375 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 1375 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# RESETS
# rst_n and hresetn are asserted asynchronously and reach only the clear pins of their synchronizers'
# first stages. The bound of one core period keeps the release inside the synchronizer's first cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n hresetn}]
# The release is resynchronized, so a hold check on the clear pins means nothing.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# Fabric to core: the AHB request, address, direction and write data of a four-phase handshake through
# two-flop synchronizers. The data stay in registers while the request travels, so every path needs
# only to arrive within the shorter period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# The receiving flops sample only after the synchronized request, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric: the acknowledge, the read data and the core reset state, on the same handshake.
# scan_en, timed on clk, reaches the fabric flops' scan enables under this bound too; it is static
# outside shift.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# At 1 GHz scan_en keeps the fabric period to the fabric flops' scan enables. It is static outside
# shift, and a capture in the fabric domain comes on hclk, so one core period is no bound for it there.
if {$core_period <= 1000} {
    set_max_delay -ignore_clock_latency 2500 -from [get_ports scan_en] -to [get_clocks hclk]
}
# As above, the fabric side samples only after the synchronized acknowledge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
