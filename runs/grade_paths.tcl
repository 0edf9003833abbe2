suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach file $::env(SDC) { source $file }

# CLASSIFY
# Each path goes to the first class whose start and end patterns both match.
set worst [dict create]
set example [dict create]
set failing [dict create]
set total [dict create]
set paths [sta::find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class other
    foreach {name start_pattern end_pattern} $::env(CLASSES) {
        if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} { set class $name; break }
    }
    if {$slack < 0} {
        dict incr failing $class
        dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0) + $slack}]
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set example $class "$start -> $end"
    }
}

proc value {table key} { expr {[dict exists $table $key] ? [dict get $table $key] : 0} }

set out [open $::env(OUT) w]
puts $out "class,worst_setup_slack_ps,failing_endpoints,total_negative_slack_ps,path"
foreach class [lsort [dict keys $worst]] {
    puts $out [format "%s,%.1f,%d,%.1f,%s" $class [dict get $worst $class] [value $failing $class] [value $total $class] [dict get $example $class]]
}
close $out

# SLVT BY CLASS
# Each SLVT cell goes to the class of the worst setup path through its output.
if {[info exists ::env(SLVT_OUT)]} {
    set by_class [dict create]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_SL $master] || [regexp {^(DECAP|FILLER|TAPCELL)} $master]} { continue }
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        set class unconstrained
        if {[llength $outputs]} {
            set path [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1] 0]
            if {$path ne ""} {
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                set class other
                foreach {name start_pattern end_pattern} $::env(CLASSES) {
                    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} { set class $name; break }
                }
            }
        }
        dict incr by_class $class
    }
    set out [open $::env(SLVT_OUT) w]
    puts $out "class,slvt_cells"
    foreach class [lsort [dict keys $by_class]] { puts $out "$class,[dict get $by_class $class]" }
    close $out
}
