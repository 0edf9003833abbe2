proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "ir drop: $name is not set"
}

proc need {path} {
    if {![file exists $path]} { error "ir drop: $path is missing" }
    return $path
}

proc lines_of {path} {
    set in [open [need $path]]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    return $lines
}

# DESIGN
# Power is taken at the typical corner, as sign-off takes it.
foreach file [lines_of [setting IR_LIB_LIST]] { read_liberty [need $file] }
read_db [need [setting IR_DB]]
read_sdc [need [setting IR_SDC]]
set_propagated_clock [all_clocks]
read_spef [need [setting IR_SPEF]]

# ACTIVITY
# Without the workload, the inputs toggle 0.1 times a clock period and the timer carries that through
# the logic and the registers. This is an estimate only; the sign-off run takes the workload.
set_power_activity -input -activity [setting IR_ACTIVITY 0.1]

# MACRO AND BLOCK POWER
# SRAMs draw the requirements' figures at 800 MHz; a hardened block draws what its own run gave.
set fixed [setting IR_FIXED_MW]
if {[info exists ::env(IR_BLOCK_RESULT)] && $::env(IR_BLOCK_RESULT) ne ""} {
    set block_result [open [need $::env(IR_BLOCK_RESULT)]]
    set block_text [read $block_result]
    close $block_result
    if {![regexp -line {^VDD .* power_mw (\S+)$} $block_text -> block_mw]} { error "ir drop: no power in $::env(IR_BLOCK_RESULT)" }
    lappend fixed [setting IR_BLOCK_MASTER] $block_mw
}
set fixed_mw 0.0
foreach {pattern milliwatts} $fixed {
    set found 0
    foreach inst [get_cells -hierarchical *] {
        if {![string match $pattern [get_property $inst ref_name]]} continue
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$milliwatts * 1e-3}]
        set fixed_mw [expr {$fixed_mw + $milliwatts}]
        incr found
    }
    if {!$found} { error "ir drop: no instance of $pattern" }
}

# DROP
# The level is fed at its own supply pins, as its parent or the package feeds it.
set result [open [setting IR_RESULT].new w]
with_output_to_variable power_report { report_power -digits 6 }
puts $power_report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_watts]} { error "ir drop: no total in the power report" }
puts $result "timer_power_mw [format %.3f [expr {$total_watts * 1e3}]]"
puts $result "fixed_power_mw [format %.3f $fixed_mw]"
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -fed_at_ports }
    puts $text
    if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $text -> drop] || ![regexp -line {^Percentage drop\s*:\s*(\S+) %} $text -> percent]
        || ![regexp -line {^Total power\s*:\s*(\S+) W} $text -> analyzed]} {
        error "ir drop: no drop reported for $net"
    }
    puts $result "$net drop_mv [format %.3f [expr {$drop * 1e3}]] drop_pct $percent power_mw [format %.3f [expr {$analyzed * 1e3}]]"
}
puts $result "end"
close $result
file rename -force [setting IR_RESULT].new [setting IR_RESULT]
