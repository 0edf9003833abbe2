# Timing view, abstract and parasitics of one level, one corner a session. With several
# corners loaded, the fast view would take the slow corner's clock to output and hide hold at the
# level above.
set corner [setting VIEW_CORNER]
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views [setting VIEWS_DIR [file join [setting BUILD_DIR] abstract]]
file mkdir $views

# CONSTRAINTS
# The views come from the constraints without set_driving_cell: the driver of the clock port would be
# counted into every arc, and the level above drives the pins itself.
set source [open [setting SDC_FILE]]
set lines [split [read $source] "\n"]
close $source
set sdc [file join $views ${design}_$suffix.abstract.sdc]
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

# PARASITICS
# A routed source is extracted. An earlier one (for a level above started ahead of this one's routing)
# takes placement estimates. The slow session keeps the SPEF as a hand-off view.
if {[regexp {^[6-9]_} [setting ABSTRACT_FROM]]} {
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    set spef [file join $views ${design}_$suffix.spef]
    write_spef $spef
    read_spef $spef
    if {$corner eq "slow"} {
        file rename -force $spef [file join $views $design.spef]
    } else {
        file delete $spef
    }
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -corner $corner -library_name ${design}_$suffix -cell_name $design [file join $views ${design}_$suffix.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
