proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "loop slack: $name is not set" }
    return $::env($name)
}

proc need {path} {
    if {![file exists $path]} { error "loop slack: $path is missing" }
    return $path
}

# LAYOUT AND LIBRARIES
# The level's final layout, the slow libraries and the Liberty of every macro master that it places.
read_db [need [setting BUILD_DIR]/final/rcb_bank.odb]
foreach lib [setting SLOW_LIBS] { read_liberty [need $lib] }
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach master [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]] {
    read_liberty [need [setting PLATFORM_DIR]/lib/NLDM/$master.lib]
}

set loop_cells [get_cells -quiet [setting LOOP_PREFIX]*]
if {[llength $loop_cells] == 0} { error "loop slack: no cell matches [setting LOOP_PREFIX]" }
set loop_data [lsort -unique [lmap cell $loop_cells { get_full_name [get_pins [get_full_name $cell]/D] }]]

proc endpoint_slacks {} {
    lmap data_pin $::loop_data { get_property [lindex [find_timing_paths -path_delay max -to [get_pins $data_pin]] 0] slack }
}

# CONSTRAINTS, PARASITICS AND CLOCK IN STEPS
# The loop is timed first with cells alone (no parasitics, ideal clock), then with sign-off's own SS
# extraction, then with the routed tree as well, which is sign-off's view. The constraints are read
# before the parasitics, so their port budgets rest on a tree without wires: only register paths are
# reported here, and those do not use the budgets.
set ::clock_tree_built 1
read_sdc [need [setting SDC_FILE]]
set period [get_property [lindex [all_clocks] 0] period]
unset_propagated_clock [all_clocks]
set cells_only [endpoint_slacks]
read_spef [need [setting LOOP_SPEF]]
set wired [endpoint_slacks]
set_propagated_clock [all_clocks]
set signed [endpoint_slacks]

# HELPERS
proc location {pin} {
    lassign [sta::pin_location $pin] x y
    return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc cell_box {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::micron} }]
}

proc routed_length {net} {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {double([$wire getLength]) / $::micron}]
}

proc mean {values} {
    if {[llength $values] == 0} { return 0.0 }
    return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

# Threshold and drive from the kit's names (NAND2x1p5_ASAP7_75t_SL is SL and 1.5).
proc cell_kind {lib_cell} {
    if {![regexp {x([0-9]+)(p[0-9]+)?[a-z]*_ASAP7_75t_(SL|L|R)$} $lib_cell -> whole fraction vt]} {
        return [list - 0]
    }
    return [list $vt [expr {$whole + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}]]
}

proc is_repeater {cell} {
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Clock cells from the port to a register's clock pin, root first.
proc tree_cells {clock_pin} {
    set chain {}
    set pin $clock_pin
    while {$pin ne ""} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        set chain [linsert $chain 0 [get_full_name $inst]]
        set pin ""
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[get_property $input is_clock]} { set pin $input; break }
        }
    }
    return $chain
}

# The JSON report carries the CRPR and the setup time, which the path objects lack.
proc report_value {file key} {
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} { error "loop slack: no $key in $file" }
    return [expr {$value * 1e12}]
}

# PATHS
# For each loop register, the worst setup path into its D pin, and the worst from each class of
# startpoint. Head is the launch clock to the first cell that is not a repeater; the rest is logic.
set classes [concat all - [setting LOOP_CLASSES]]
set scratch [setting LOOP_ROWS].json

proc path_row {class data_pin from} {
    set options [list -path_delay max -to [get_pins $data_pin]]
    if {$from ne "-"} {
        set starts [get_cells -quiet $from* -filter "is_sequential"]
        if {[llength $starts] == 0} { return "" }
        lappend options -from $starts
    }
    set ends [find_timing_paths {*}$options]
    if {[llength $ends] == 0} { return "" }
    set end [lindex $ends 0]
    report_checks {*}$options -format json > $::scratch
    set crpr [report_value $::scratch crpr]
    set setup [report_value $::scratch margin]

    set points [get_property $end points]
    set start_cell [get_cells -of_objects [get_property [lindex $points 0] pin]]
    set launch_pin [get_pins -of_objects $start_cell -filter "is_register_clock"]
    set capture_pin [get_property $end endpoint_clock_pin]
    set launch [get_property $launch_pin arrival_max_rise]
    set capture [get_property $capture_pin arrival_min_rise]
    set arrival [get_property [lindex $points end] arrival]
    set uncertainty [expr {$::period + $capture + $crpr - $setup - [get_property $end required]}]

    set clock_to_q [expr {[get_property [lindex $points 0] arrival] - $launch}]
    set cell_delay 0.0
    set wire_delay 0.0
    set repeater_delay 0.0
    set head ""
    set hops 0.0
    set net_length 0.0
    set wire_load 0.0
    set pin_load 0.0
    set cells {}
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set here [get_property $point pin]
        set there [get_property $previous pin]
        set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        set cell [get_cells -of_objects $here]
        if {[get_property $here direction] eq "input"} {
            set wire_delay [expr {$wire_delay + $step}]
            lassign [location $there] x0 y0
            lassign [location $here] x1 y1
            set hops [expr {$hops + abs($x1 - $x0) + abs($y1 - $y0)}]
            set net [get_nets -of_objects $there]
            set net_length [expr {$net_length + [routed_length $net]}]
            set wire_load [expr {$wire_load + [get_property $net wire_capacitance]}]
            set pin_load [expr {$pin_load + [get_property $net pin_capacitance]}]
            if {$head eq "" && ($point eq [lindex $points end] || ![is_repeater $cell])} {
                set head [expr {[get_property $point arrival] - $launch}]
            }
        } else {
            set cell_delay [expr {$cell_delay + $step}]
            if {[is_repeater $cell]} { set repeater_delay [expr {$repeater_delay + $step}] }
            # A full adder's carry and sum outputs are one stage.
            if {[lindex $cells end-1] ne [get_full_name $cell]} {
                lappend cells [get_full_name $cell] [get_property $cell ref_name]
            }
        }
        set previous $point
    }

    set counts [dict create SL 0 L 0 R 0]
    set drives {}
    set repeaters 0
    foreach {name lib_cell} $cells {
        lassign [cell_kind $lib_cell] vt drive
        if {$vt ne "-"} { dict incr counts $vt; lappend drives $drive }
        if {[is_repeater [get_cells $name]]} { incr repeaters }
    }
    lassign [location $launch_pin] launch_x launch_y
    lassign [location $capture_pin] capture_x capture_y
    set values [list $launch $capture $crpr $setup $uncertainty [expr {$arrival - $launch}] $clock_to_q $cell_delay \
        $wire_delay $repeater_delay $head]
    return [join [concat $class [get_full_name [get_cells -of_objects [get_pins $data_pin]]] [get_full_name $start_cell] \
        [format %.2f [get_property $end slack]] [lmap value $values { format %.2f $value }] \
        [expr {[llength $cells] / 2}] $repeaters [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
        [format %.2f [mean $drives]] [format %.2f $hops] [format %.2f $net_length] [format %.2f $wire_load] [format %.2f $pin_load] \
        [format %.2f,%.2f $launch_x $launch_y] [format %.2f,%.2f $capture_x $capture_y] \
        [join [tree_cells $launch_pin] >] [join [tree_cells $capture_pin] >] \
        [join [lmap {name lib_cell} $cells { string cat $name = $lib_cell }] ,]] "\t"]
}

set rows [open [setting LOOP_ROWS].new w]
puts $rows "layout [setting BUILD_DIR]"
puts $rows [join {endpoint cells_ps wired_ps tree_ps} "\t"]
foreach data_pin $loop_data cells $cells_only wires $wired clock $signed {
    puts $rows [join [list [get_full_name [get_cells -of_objects [get_pins $data_pin]]] [format %.2f $cells] [format %.2f $wires] [format %.2f $clock]] "\t"]
}
puts $rows "end"
puts $rows [join {class endpoint startpoint slack_ps launch_ps capture_ps crpr_ps setup_ps uncertainty_ps data_ps clock_to_q_ps
    cell_ps wire_ps repeater_ps head_ps stages repeaters vt_sl vt_l vt_r drive_mean hop_um path_net_um wire_ff pin_ff launch_xy capture_xy
    launch_tree capture_tree cells} "\t"]
foreach data_pin $loop_data {
    foreach {class from} $classes {
        set row [path_row $class $data_pin $from]
        if {$row ne ""} { puts $rows $row }
    }
}
file delete $scratch
puts $rows "end"

# PLACEMENT
# Each loop's registers (the cells named with the prefix), all of them, and the logic that feeds
# their D pins back to the registers.
proc box_of {insts} {
    set boxes [lmap inst $insts { cell_box $inst }]
    set xs [lmap box $boxes { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]
    set ys [lmap box $boxes { expr {([lindex $box 1] + [lindex $box 3]) / 2} }]
    set cx [mean $xs]
    set cy [mean $ys]
    return [list [llength $boxes] \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] \
        $cx $cy [mean [lmap x $xs y $ys { expr {abs($x - $cx) + abs($y - $cy)} }]]]
}

proc distance_to_box {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

proc kinds_of {insts} {
    set counts [dict create SL 0 L 0 R 0]
    set drives {}
    foreach inst $insts {
        lassign [cell_kind [[$inst getMaster] getName]] vt drive
        if {$vt eq "-"} continue
        dict incr counts $vt
        lappend drives $drive
    }
    return [list [dict get $counts SL] [dict get $counts L] [dict get $counts R] [mean $drives]]
}

# Routed length of the nets that these cells drive.
proc driven_length {insts} {
    set total 0.0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { set total [expr {$total + double([$wire getLength]) / $::micron}] }
        }
    }
    return $total
}

proc set_row {name insts} {
    return [join [concat $name [lmap value [concat [box_of $insts] [kinds_of $insts] [driven_length $insts]] { format %.2f $value }]] "\t"]
}

set groups [dict create]
foreach cell $loop_cells {
    set name [get_full_name $cell]
    regexp {^(.*)\.[^.]+$} $name -> group
    dict lappend groups $group [$block findInst $name]
}
set registers [concat {*}[dict values $groups]]
set logic {}
foreach cell [get_fanin -to [get_pins $loop_data] -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property $cell is_sequential]} continue
    lappend logic [$block findInst $name]
}

puts $rows [join {set cells x0 y0 x1 y1 cx cy spread_um vt_sl vt_l vt_r drive_mean driven_um} "\t"]
dict for {group insts} $groups { puts $rows [set_row $group $insts] }
puts $rows [set_row registers $registers]
puts $rows [set_row logic $logic]
puts $rows "end"

# Distances from the registers' mean place to each macro, the pin band and the clock port.
lassign [box_of $registers] count x0 y0 x1 y1 cx cy
puts $rows [join {object x0 y0 x1 y1 distance_um} "\t"]
proc place_row {name box} {
    return [join [concat $name [lmap value [concat $box [distance_to_box $::cx $::cy $box]] { format %.2f $value }]] "\t"]
}
foreach inst $macros { puts $rows [place_row [$inst getName] [cell_box $inst]] }
set pin_boxes {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set box [$term getBBox]
    lappend pin_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }]
    if {[$term getName] eq "clk"} { set clock_box [lindex $pin_boxes end] }
}
puts $rows [place_row pins [list [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 1 }]] [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 3 }]]]]
puts $rows [place_row clk $clock_box]
puts $rows "end"

# FAN-OUT TREES
# The repeaters that each broadcast register drives, the routed length of their nets, and the late
# arrival at the logic inputs that they reach, from the register's clock.
puts $rows [join {register x y repeaters levels tree_um leaves leaf_mean_ps leaf_max_ps} "\t"]
foreach cell [get_cells [lmap prefix [setting LOOP_BROADCAST] { string cat $prefix * }] -filter "is_sequential"] {
    set launch [get_property [get_pins -of_objects $cell -filter "is_register_clock"] arrival_max_rise]
    set front [get_pins -of_objects $cell -filter "direction == output"]
    set repeaters 0
    set levels 0
    set length 0.0
    set leaves {}
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set net [get_nets -of_objects $driver]
            set length [expr {$length + [routed_length $net]}]
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[is_repeater $load_cell]} {
                    incr repeaters
                    lappend next [get_pins -of_objects $load_cell -filter "direction == output"]
                } else {
                    lappend leaves [expr {max([get_property $load arrival_max_rise], [get_property $load arrival_max_fall]) - $launch}]
                }
            }
        }
        set front [concat {*}$next]
        if {[llength $front]} { incr levels }
    }
    lassign [location [get_pins -of_objects $cell -filter "is_register_clock"]] x y
    puts $rows [join [list [get_full_name $cell] [format %.2f $x] [format %.2f $y] $repeaters $levels [format %.1f $length] \
        [llength $leaves] [format %.2f [mean $leaves]] [format %.2f [tcl::mathfunc::max {*}$leaves]]] "\t"]
}
puts $rows "end"
close $rows
file rename -force [setting LOOP_ROWS].new [setting LOOP_ROWS]
puts "loop slack: [llength $loop_data] endpoints, [llength $registers] registers, [llength $logic] logic cells"
