proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "spine: $name is not set" }
    return $::env($name)
}

proc need {path} {
    if {![file exists $path]} { error "spine: $path is missing" }
    return $path
}

set corner [setting SPINE_CORNER]
switch $corner {
    ss { set delay_type max }
    ff { set delay_type min }
    default { error "spine: corner $corner is neither ss nor ff" }
}

# LAYOUT AND VIEWS
# One corner a session. The banks are timed on their views, as in the top's own flow.
read_db [need [setting SPINE_DB]]
set in [open [need [setting SPINE_LIB_LIST]]]
foreach file [split [string trim [read $in]] "\n"] { read_liberty [need $file] }
close $in

# PARASITICS AND CONSTRAINTS
# The port budgets count from the mean clock arrival of the routed tree, so the wires are read first.
read_spef [need [setting SPINE_SPEF]]
set ::clock_tree_built 1
read_sdc [need [setting SPINE_SDC]]
set_propagated_clock [all_clocks]

# NAMES
# A register keeps its RTL name with the synthesis suffix ($_DFF_P_ and the like), so one match is
# required and anything else fails the run.
proc register {name} {
    set pattern "[string map {[ \\[ ] \\]} $name]\$_*"
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { error "spine: [llength $cells] registers match $name" }
    return [get_full_name $cells]
}

proc pin_named {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        if {$port eq ""} { error "spine: no pin $name" }
        set pin [sta::get_port_pin $port]
    }
    return $pin
}

# PATH LIST
# Each bit: group, name, launch pin (clock pin or input port), capture pin, and the block pin that a
# path launched inside a bank leaves by.
set bits {}
proc bit {group name launch capture {through ""}} {
    lappend ::bits [list $group $name $launch $capture $through]
}

# LDPC pass-through
for {set index 0} {$index < 256} {incr index} {
    bit ldpc data\[$index\] [register u_ldpc_north.out_data\[$index\]]/CLK [register u_ldpc_south.out_data\[$index\]]/D
}
bit ldpc ctrl\[0\] [register u_ldpc_north.valid]/CLK [register u_ldpc_south.valid]/D
for {set index 1} {$index < 32} {incr index} {
    set tag tag\[[expr {$index - 1}]\]
    bit ldpc ctrl\[$index\] [register u_ldpc_north.$tag]/CLK [register u_ldpc_south.$tag]/D
}

# write bus, west pins to port registers to hub register
for {set index 0} {$index < 64} {incr index} {
    bit write_west rc_data\[$index\] rc_data\[$index\] [register beat_data\[$index\]]/D
    bit write_hub wr_data\[$index\] [register beat_data\[$index\]]/CLK [register u_write_bus.wr_data\[$index\]]/D
}
bit write_west rc_valid rc_valid [register beat_valid]/D
bit write_west rc_seg_start rc_seg_start [register beat_start]/D

# write bus and drain bus at each bank
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
    set number [string index $bank end]
    set hub_pins {}
    for {set index 0} {$index < 64} {incr index} { lappend hub_pins wr_data\[$index\] wr_data\[$index\] }
    for {set index 0} {$index < 7} {incr index} { lappend hub_pins wr_seg\[$index\] wr_seg\[$index\] }
    lappend hub_pins wr_first wr_first wr_valid\[$number\] wr_valid wr_drop\[$number\] wr_drop abort abort
    foreach {hub pin} $hub_pins {
        bit write_$bank $pin [register u_write_bus.$hub]/CLK $bank/$pin
    }

    set drain_pins [list drn_valid\[$number\] drn_valid]
    for {set index 0} {$index < 8} {incr index} { lappend drain_pins drn_addr\[$index\] drn_addr\[$index\] }
    for {set index 0} {$index < 4} {incr index} { lappend drain_pins drn_field\[$index\] drn_field\[$index\] }
    foreach {hub pin} $drain_pins {
        bit drain_request_$bank $pin [register u_drain_seq.$hub]/CLK $bank/$pin
    }

    for {set index 0} {$index < 48} {incr index} {
        bit drain_return_$bank drn_data\[$index\] $bank/clk [register u_return_mux.sums_6\[$index\]]/D $bank/drn_data\[$index\]
    }
}

# MEASURE
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc location {pin} {
    lassign [sta::pin_location $pin] x y
    return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc wire_length {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "spine: [get_full_name $pin] drives no net" }
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} { error "spine: net [get_full_name $net] has no routed wire" }
    return [list [$db_net getId] [expr {double([$wire getLength]) / $::micron}] [wire_layers $wire]]
}

# Length by layer, from the wire's segments without their vias.
proc wire_layers {wire} {
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
    }
    $shapes -delete
    $shape -delete
    return $layers
}

proc comma_list {entries} {
    if {[llength $entries] == 0} { return - }
    return [join $entries ,]
}

set rows [open [setting SPINE_ROWS].new w]
puts $rows "corner $corner"
puts $rows "worst_slack [format %.1f [sta::worst_slack -$delay_type]]"
puts $rows [join {group bit launch_ps start_ps end_ps slack_ps wire_um distance_um repeaters logic nets layers} "\t"]
foreach entry $bits {
    lassign $entry group name launch capture through
    set launch_pin [pin_named $launch]
    set capture_pin [pin_named $capture]
    set options [list -path_delay $delay_type -to $capture_pin]
    if {$through ne ""} {
        lappend options -through [pin_named $through]
    } else {
        lappend options -from $launch_pin
    }
    set ends [find_timing_paths {*}$options]
    if {[llength $ends] == 0} { error "spine: no $delay_type path for $group $name ($launch to $capture)" }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set pins [lmap point $points { get_property $point pin }]
    if {[get_full_name [lindex $pins end]] ne [get_full_name $capture_pin]} {
        error "spine: the $group $name path ends at [get_full_name [lindex $pins end]]"
    }

    # A register's path starts at its output, so its launch is the clock arrival at its clock pin.
    set start_time [get_property [lindex $points 0] arrival]
    if {[get_property $launch_pin is_port]} {
        if {[get_full_name [lindex $pins 0]] ne $launch} { error "spine: the $group $name path starts at [get_full_name [lindex $pins 0]]" }
        set launch_time $start_time
        set launch_cell ""
    } else {
        set launch_cell [get_full_name [get_cells -of_objects $launch_pin]]
        if {[get_full_name [get_cells -of_objects [lindex $pins 0]]] ne $launch_cell} {
            error "spine: the $group $name path starts at [get_full_name [lindex $pins 0]], not in $launch_cell"
        }
        set launch_time [get_property $launch_pin arrival_${delay_type}_rise]
    }
    if {$through ne "" && [get_full_name [lindex $pins 0]] ne $through} {
        error "spine: the $group $name path leaves by [get_full_name [lindex $pins 0]]"
    }

    # Repeaters and logic between the registers, and the routed length of every net the path takes.
    set repeaters {}
    set logic {}
    set nets {}
    set length 0.0
    set layers {}
    foreach pin [lrange $pins 0 end-1] {
        set is_driver [expr {[get_property $pin is_port] || [get_property $pin direction] eq "output"}]
        if {!$is_driver} continue
        lassign [wire_length $pin] net_id net_length net_layers
        lappend nets $net_id=[format %.2f $net_length]
        set length [expr {$length + $net_length}]
        dict for {layer units} $net_layers { dict incr layers $layer $units }
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq $launch_cell} continue
        set lib_cell [get_lib_cells -of_objects $cell]
        set entry [get_full_name $cell]=[get_name $lib_cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            lappend repeaters $entry
        } else {
            lappend logic $entry
        }
    }

    lassign [location $launch_pin] launch_x launch_y
    lassign [location $capture_pin] capture_x capture_y
    set distance [expr {abs($capture_x - $launch_x) + abs($capture_y - $launch_y)}]
    set end_time [get_property [lindex $points end] arrival]
    puts $rows [join [list $group $name [format %.1f $launch_time] [format %.1f $start_time] [format %.1f $end_time] \
        [format %.1f [get_property $end slack]] [format %.2f $length] [format %.2f $distance] \
        [comma_list $repeaters] [comma_list $logic] [join $nets ,] \
        [comma_list [lmap {layer units} $layers { format %s=%.2f $layer [expr {double($units) / $micron}] }]]] "\t"]
}
puts $rows "end"
close $rows
file rename -force [setting SPINE_ROWS].new [setting SPINE_ROWS]
puts "spine: [llength $bits] paths at $corner"
