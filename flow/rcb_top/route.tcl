source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/clock.tcl
load_stage 5_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_stage_sdc

# LAYERS
# Signals use M2 to M7 and the clock M4 to M7. M1 holds the cell pins and rails only; over the
# banks only M7 is free.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file [stage_path 6_route congestion.rpt] -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0]
repair_hold 10 40
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc [stage_path 6_route drc.rpt] -verbose 0

# FILL
fill_rows
check_placement -verbose

# TIMING ON EXTRACTED WIRES
save_stage 6_route
set_extraction_rules_file [setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
report_stage 6_route
report_port_skew clk [file join [setting BUILD_DIR] reports 6_route.port_skew_clk.rpt]
report_port_skew hclk [file join [setting BUILD_DIR] reports 6_route.port_skew_hclk.rpt]
