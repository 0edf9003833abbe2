proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "ldpc ports: $name is not set" }
    return $::env($name)
}

proc need {path} {
    if {![file exists $path]} { error "ldpc ports: $path is missing" }
    return $path
}

set corner [setting LDPC_CORNER]
switch $corner {
    ss { set delay_type max }
    ff { set delay_type min }
    default { error "ldpc ports: corner $corner is neither ss nor ff" }
}

# LAYOUT AND VIEWS
read_db [need [setting LDPC_DB]]
set in [open [need [setting LDPC_LIB_LIST]]]
foreach file [split [string trim [read $in]] "\n"] { read_liberty [need $file] }
close $in

# PARASITICS AND CONSTRAINTS
# The port budgets count from the mean clock arrival of the routed tree, so the wires are read first.
read_spef [need [setting LDPC_SPEF]]
set ::clock_tree_built 1
read_sdc [need [setting LDPC_SDC]]
set_propagated_clock [all_clocks]

# WORST PATH A SIDE
set result [open [setting LDPC_RESULT].new w]
puts $result "corner $corner"
foreach {label option end pattern} {ldpc_n_in -from startpoint ldpc_n_* ldpc_s_out -to endpoint ldpc_s_*} {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} { error "ldpc ports: no port matches $pattern" }
    set paths [find_timing_paths $option $ports -path_delay $delay_type -group_path_count 1]
    if {[llength $paths] == 0} { error "ldpc ports: no $delay_type path for $pattern" }

    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set port [get_full_name [get_property $worst $end]]
    if {![string match $pattern $port]} { error "ldpc ports: the worst $label path has $port as its $end" }
    puts $result "$label $delay_type slack [format %.1f [get_property $worst slack]] port $port paths [llength $paths]"
}
puts $result "end"
close $result
file rename -force [setting LDPC_RESULT].new [setting LDPC_RESULT]
puts "ldpc ports: $corner done"
