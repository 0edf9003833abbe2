# UNITS ps fF

# CLOCK clk
# A speed grade names its own core period. Without one, the block runs at 800 MHz.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1250}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every bank pin faces a pin-edge register inside and a hub register of the top outside.
# The top's side (clock to output, spine wire and repeaters) takes 60% of the period, 750 ps at
# 800 MHz, which leaves the bank 460 ps between its pin and its own pin-edge register.
# The early input budget is 0, as in shift mode, where the scan inputs come straight from the
# tester: the layout repairs hold in this mode only, so this one has to cover both.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ps [expr {round(0.6 * $core_period)}]
set outside_early_ps 0

# configuration and control
set control_inputs [get_ports {rst_n abort cfg_*}]
set_input_delay {*}$outside -max $outside_ps $control_inputs
set_input_delay {*}$outside -min $outside_early_ps $control_inputs
set_output_delay {*}$outside -max $outside_ps [get_ports {seg_done idle sat_event floor_event}]
set_output_delay {*}$outside -min 0 [get_ports {seg_done idle sat_event floor_event}]

# write bus
set write_inputs [get_ports {wr_*}]
set_input_delay {*}$outside -max $outside_ps $write_inputs
set_input_delay {*}$outside -min $outside_early_ps $write_inputs

# decision requests
set_output_delay {*}$outside -max $outside_ps [get_ports {dec_req dec_addr*}]
set_output_delay {*}$outside -min 0 [get_ports {dec_req dec_addr*}]
set_input_delay {*}$outside -max $outside_ps [get_ports {dec_rvalid dec_rdata*}]
set_input_delay {*}$outside -min $outside_early_ps [get_ports {dec_rvalid dec_rdata*}]

# record requests
set_output_delay {*}$outside -max $outside_ps [get_ports {rec_req rec_we rec_addr* rec_wdata*}]
set_output_delay {*}$outside -min 0 [get_ports {rec_req rec_we rec_addr* rec_wdata*}]
set_input_delay {*}$outside -max $outside_ps [get_ports {rec_rvalid rec_rdata*}]
set_input_delay {*}$outside -min $outside_early_ps [get_ports {rec_rvalid rec_rdata*}]

# drain reads
set_input_delay {*}$outside -max $outside_ps [get_ports {drn_valid drn_addr* drn_field*}]
set_input_delay {*}$outside -min $outside_early_ps [get_ports {drn_valid drn_addr* drn_field*}]
set_output_delay {*}$outside -max $outside_ps [get_ports {drn_data*}]
set_output_delay {*}$outside -min 0 [get_ports {drn_data*}]

# scan
# Shift runs at 10 ns in its own mode. Here the scan ports keep the core budget, so that the
# shift paths between flops get their hold repair in the functional flow. scan_mode reaches only the
# reset bypass, which the top holds off in this mode, and gets the same budget.
set_input_delay {*}$outside -max $outside_ps [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min $outside_early_ps [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $outside_ps [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
