proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stage_path {name suffix} {
    return [file join [setting BUILD_DIR] $name.$suffix]
}

# LIBRARIES
# Setup is timed at SS and hold at SS and FF. The macros have a typical view only, which serves both corners.
proc read_platform {macros} {
    set platform [setting PLATFORM_DIR]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macros { read_lef [macro_lef $macro] }
    foreach lef [setting EXTRA_LEFS] { read_lef $lef }

    # A view is written with its own corner alone, or it would take the slow corner's clock to output.
    set corners [setting VIEW_CORNER {slow fast}]
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [setting [string toupper $corner]_LIBS] { read_liberty -corner $corner $file }
        foreach macro $macros { read_liberty -corner $corner [macro_lib $macro] }
    }
    foreach corner $corners {
        foreach file [setting EXTRA_[string toupper $corner]_LIBS] { read_liberty -corner $corner $file }
    }
}

proc macro_lef {macro} { return [setting PLATFORM_DIR]/lef/$macro.lef }
proc macro_lib {macro} { return [setting PLATFORM_DIR]/lib/NLDM/$macro.lib }

proc set_wire_values {} {
    source [setting PLATFORM_DIR]/setRC.tcl
    # The platform's clock wire value is an average over M2 to M7. Clock trunks run on M5, which has a third of it.
    set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
    set_dont_use [setting DONT_USE]
}

# STAGES
proc load_stage {name} {
    read_db [stage_path $name odb]
    read_stage_sdc
}

proc read_stage_sdc {} {
    read_sdc [setting SDC_FILE]
    set_wire_values
    apply_dont_use
}

proc save_stage {name} {
    file mkdir [setting BUILD_DIR]
    write_db [stage_path $name odb]
    write_def [stage_path $name def]
    write_verilog [stage_path $name v]
}

proc run_hook {name} {
    set hooks [setting PNR_HOOKS]
    if {$hooks ne "" && [file exists $hooks/$name.tcl]} { source $hooks/$name.tcl }
}

# REPORTS
proc report_stage {name} {
    set reports [file join [setting BUILD_DIR] reports]
    file mkdir $reports
    set file [file join $reports $name.rpt]
    set out [open $file w]
    puts $out "stage $name"
    puts $out "setup_wns [format %.1f [sta::worst_slack -max]]"
    puts $out "setup_tns [format %.1f [sta::total_negative_slack -max]]"
    puts $out "hold_wns [format %.1f [sta::worst_slack -min]]"
    puts $out "[design_figures]"
    close $out
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports $name.setup.rpt]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > [file join $reports $name.hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports $name.electrical.rpt]
    set in [open $file]
    puts [read $in]
    close $in
}

# Cells without fill, taps and macros; the SLVT share counts logic cells only.
proc design_figures {} {
    set block [ord::get_db_block]
    set unit2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $unit2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $unit2}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    return [format "cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
        $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}] $cell_area $macro_area $core_area $utilization]
}

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports leaves out inputs under case analysis,
# so those that still meet logic get one by insert_buffer. Clock ports get theirs from the tree.
proc buffer_all_ports {cell} {
    buffer_ports -inputs -outputs -buffer_cell $cell
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr added
    }
    puts "ports: $added inputs buffered by hand"
}

# HOLD REPAIR
# The platform bars the delay cells (HB*xp67) with the other small drives, but a hold fix wants them:
# one takes the place of several buffers. They are free for this repair alone.
proc repair_hold {margin buffer_percent} {
    set delay_cells [get_lib_cells {*/HB*_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    set_dont_use $delay_cells
}

# FILL
# The half-density strips along the macro pins serve placement only. Fill skips them, and an unfilled
# stretch of row cuts the n-well, so they go before the rows are filled.
proc fill_rows {} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
    }
    filler_placement $fillers
    global_connect
}

# STRAPS AT MACRO PINS
# A strap that lands on a macro's pin edge puts a via's M4 pad within 40 nm of the wires that end on
# the pins, which breaks M4.S.2. This lists the macros whose pin edge lies within limit of a strap on
# the layer; a macro in R0 has its pins on its west edge, one in MY on its east edge.
proc straps_at_macro_pins {layer limit} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                lappend straps [list [expr {[$wire xMin] / $unit}] [expr {[$wire xMax] / $unit}]]
            }
        }
    }
    set near {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set edge [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / $unit}]
        foreach strap $straps {
            lassign $strap left right
            if {$edge > $left - $limit && $edge < $right + $limit} { lappend near [$inst getName]; break }
        }
    }
    return $near
}
