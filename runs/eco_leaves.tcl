source [file join [file dirname [info script]] .. flow rcb_top setup.tcl]

# LEAVES
# The clock leaves that took ECO 1's flops, with the latest arrival at their released sinks, in the
# layout given and at the one corner loaded.
read_db [setting LEAVES_DB]
read_stage_sdc
set_propagated_clock [all_clocks]
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set block [ord::get_db_block]
set out [open [setting LEAVES_RESULT] w]
foreach leaf [setting LEAVES_NETS] {
    set net [$block findNet $leaf]
    if {$net eq "NULL"} { error "leaves: no net $leaf" }
    set sinks 0
    set latest 0.0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match u_floor_count.* [$inst getName]]} continue
        set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
        incr sinks
    }
    puts $out "$leaf [llength [$net getITerms]] $sinks [format %.1f $latest]"
}
close $out
