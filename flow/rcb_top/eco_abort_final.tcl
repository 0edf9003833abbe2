source [file join [file dirname [info script]] setup.tcl]
read_def [stage_path 8_abort_spliced def]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_stage_sdc

# CHECKS
# The spliced wiring must connect every pin by metal, and no cell may have moved.
run_hook metal/wiring
check_placement -verbose

save_stage 8_abort
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage 8_abort
