source [file join [file dirname [info script]] setup.tcl]
set corner [setting VIEW_CORNER]
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views [setting VIEWS_DIR [file join [setting BUILD_DIR] abstract]]
file mkdir $views

# CONSTRAINTS
# The views come from the constraints without set_driving_cell: the driver of the clock port would be
# counted into every arc, and the top drives the pins itself.
set source [open [setting SDC_FILE]]
set lines [split [read $source] "\n"]
close $source
set sdc [file join $views rcb_bank_$suffix.abstract.sdc]
set out [open $sdc w]
foreach line $lines { if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line } }
close $out

read_db [stage_path [setting ABSTRACT_FROM] odb]
read_sdc $sdc
set_wire_values
if {[llength [get_cells -hierarchical clkbuf_*]]} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $sdc
}
# A routed source is extracted, so that the views carry the routed clock latency and port arcs; an
# earlier one (for a top started ahead of the bank's routing) takes placement estimates.
if {[regexp {^[67]_} [setting ABSTRACT_FROM]]} {
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    set spef [file join $views rcb_bank_$suffix.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -corner $corner -library_name rcb_bank_$suffix -cell_name rcb_bank [file join $views rcb_bank_$suffix.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views rcb_bank.lef]
}
