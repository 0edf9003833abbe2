proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat timing: $name is not set" }
    return $::env($name)
}

proc need {path} {
    if {![file exists $path]} { error "flat timing: $path is missing" }
    return $path
}

proc lines_of {path} {
    set in [open [need $path]]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    return $lines
}

# PARASITICS ONLY
# With FLAT_EXTRACT set, the session extracts one level's routed database and writes its SPEF.
if {[info exists ::env(FLAT_EXTRACT)] && $::env(FLAT_EXTRACT) ne ""} {
    read_db [need [setting FLAT_EXTRACT]]
    extract_parasitics -ext_model_file [need [setting PLATFORM_DIR]/rcx_patterns.rules]
    write_spef [setting FLAT_SPEF].new
    file rename -force [setting FLAT_SPEF].new [setting FLAT_SPEF]
    exit
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# LIBRARIES
# One corner a session, so that no view mixes the corners' clock arrivals.
foreach file [lines_of [setting FLAT_LIB_LIST]] { read_liberty [need $file] }

# NETLISTS
# The bank's module comes from its routed netlist, not from its timing view, so every copy is timed flat.
read_verilog [need [setting FLAT_BANK_NETLIST]]
read_verilog [need [setting FLAT_TOP_NETLIST]]
link_design rcb_top
foreach bank $banks {
    if {[get_cells $bank] eq ""} { error "flat timing: no instance $bank" }
}

# The constraints' port budgets count from the mean clock arrival, so the wires are read before them,
# and once more after, since a load set by the constraints is timed without wires until then.
proc read_parasitics {banks} {
    read_spef [need [setting FLAT_TOP_SPEF]]
    foreach bank $banks { read_spef -path $bank [need [setting FLAT_BANK_SPEF]] }
}
read_parasitics $banks
set ::clock_tree_built 1

# Sign-off times the top with the banks as blocks, so its port budgets count from the mean arrival at
# the top's own registers. The banks' registers are kept out of that mean while the constraints are read.
rename all_registers all_registers_of_design
proc all_registers {args} {
    return [lmap object [all_registers_of_design {*}$args] {
        if {[string match {u_bank[0-3]/*} [get_full_name $object]]} continue
        set object
    }]
}
read_sdc [need [setting FLAT_SDC]]
rename all_registers {}
rename all_registers_of_design all_registers

set_propagated_clock [all_clocks]
read_parasitics $banks

# RESULTS
set out_dir [file dirname [setting FLAT_RESULT]]
file mkdir $out_dir
set result [open [setting FLAT_RESULT].new w]
puts $result "mode $mode"
puts $result "corner $corner"

# Drivers without wires are allowed only where nothing loads them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]} {
        incr unannotated
    }
}
puts $result "unannotated_loaded_nets $unannotated"
if {$corner eq "ss"} {
    puts $result "setup_wns [format %.1f [sta::worst_slack -max]]"
    puts $result "setup_tns [format %.1f [sta::total_negative_slack -max]]"
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${mode}_$corner.setup.rpt
}
puts $result "hold_wns [format %.1f [sta::worst_slack -min]]"
puts $result "hold_tns [format %.1f [sta::total_negative_slack -min]]"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${mode}_$corner.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/${mode}_$corner.electrical.rpt

# Paths that cross a bank's pins, which neither level's own run times with the other's wires.
set bank_pins [get_pins -quiet {u_bank*/*}]
if {$corner eq "ss"} {
    report_checks -path_delay max -through $bank_pins -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${mode}_$corner.crossing_setup.rpt
}
report_checks -path_delay min -through $bank_pins -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${mode}_$corner.crossing_hold.rpt
puts $result "end"
close $result
file rename -force [setting FLAT_RESULT].new [setting FLAT_RESULT]
