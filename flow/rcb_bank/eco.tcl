source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/clock.tcl
load_stage 6_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_stage_sdc

# PARASITICS
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules

# REPAIR
# One round on extracted wires: fill comes out, repairs and legalization run inside an incremental
# global route, and only the changed nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0]
repair_hold 5 10
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc [stage_path 7_eco drc.rpt] -verbose 0

# FILL
fill_rows
check_placement -verbose

save_stage 7_eco
extract_parasitics -for_timing -ext_model_file $rules
report_stage 7_eco
report_port_skew clk [file join [setting BUILD_DIR] reports 7_eco.port_skew_clk.rpt]
