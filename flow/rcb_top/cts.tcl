source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/clock.tcl
load_stage 4_place
estimate_parasitics -placement

# CLOCK TREE
set detached [detach_macro_clocks]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -balance_levels
attach_macro_clocks $detached 3
run_hook cts
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_stage_sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0]
repair_hold 10 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 5_cts
report_stage 5_cts
report_port_skew clk [file join [setting BUILD_DIR] reports 5_cts.port_skew_clk.rpt]
report_port_skew hclk [file join [setting BUILD_DIR] reports 5_cts.port_skew_hclk.rpt]
