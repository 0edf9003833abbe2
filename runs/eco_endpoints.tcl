source [file join [file dirname [info script]] .. flow rcb_top setup.tcl]

# ENDPOINTS
# For each net that a metal-only fix touched, the worst setup and hold slack at each timing endpoint in
# its fan-out, in the layout given, the mode's constraints and the one corner loaded. A net that the
# layout lacks, or one that reaches no timed endpoint (a tie net), gives no line.
read_db [setting ENDPOINT_DB]
set ::clock_tree_built 1
read_sdc [setting ENDPOINT_SDC]
set_wire_values
set_propagated_clock [all_clocks]
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

run_hook metal/fanout

proc worst {end kind} {
    set paths [find_timing_paths -to $end -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return - }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# One line a fan-out endpoint: net, endpoint, worst setup and hold slack there.
set out [open [setting ENDPOINT_RESULT] w]
puts $out "design - [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]]"
foreach name [setting ENDPOINT_NETS] {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} continue
    foreach end [fanout_endpoints $drivers] {
        puts $out "$name [get_full_name $end] [worst $end max] [worst $end min]"
    }
}
close $out
