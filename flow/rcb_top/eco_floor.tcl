source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/clock.tcl
read_db [setting ECO_START]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_stage_sdc
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# START
# Every cell of the released layout with its placement status, so that the ECO's own cells can be
# told apart and the others locked.
set released [dict create]
foreach inst [$block getInsts] { dict set released [$inst getName] [$inst getPlacementStatus] }

# NETLIST
global_route -start_incremental
run_hook eco_netlist

set gate_names {}
set flop_names {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} {
        lappend flop_names [$inst getName]
    } else {
        # New gates carry the ECO's prefix; new registers keep their RTL names.
        set name eco1_[string trim [$inst getName] _]
        $inst rename $name
        lappend gate_names $name
    }
}
set removed {}
foreach name [dict keys $released] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
        dict unset released $name
    }
}
puts "eco: [llength $gate_names] gates and [llength $flop_names] flops added, [llength $removed] cells removed"
foreach name $removed { puts "eco: removed $name" }

# SCAN FLOPS
swap_scan_flops scan_en
set new_names [concat $gate_names $flop_names]

# PLACEMENT
# Only the ECO's cells move. Fill and decap cells within 3 um of each new cell's first place, in its
# row and the rows above and below, are taken out to give them room; the rows are filled again after
# routing.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {3 * $unit}]
set reach_y [expr {$row_height / 2}]
set windows {}
foreach name $new_names {
    set box [[$block findInst $name] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                          [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set cleared 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            dict unset released [$inst getName]
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
puts "eco: $cleared fill cells taken out"

dict for {name status} $released { [$block findInst $name] setPlacementStatus LOCKED }
detailed_placement
dict for {name status} $released { [$block findInst $name] setPlacementStatus $status }

# CLOCK
# No new tree: each new flop joins the leaf net of the nearest released flop that the core clock
# reaches through buffers alone, so that it sees no clock gate. A leaf takes at most six new flops,
# a fifth of a typical hub leaf, so that its arrival moves by a few picoseconds at most.
proc clock_kind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} { return gated }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

set leaf_kind [dict create]
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $flop_names [$inst getName]] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $leaf_kind $name]} { dict set leaf_kind $name [clock_kind $net] }
    if {[dict get $leaf_kind $name] eq "clk"} { lappend core_flops $inst }
}

set leaf_limit 6
set taken [dict create]
foreach name $flop_names {
    set inst [$block findInst $name]
    set open_flops [lmap flop $core_flops {
        set leaf_name [[[$flop findITerm CLK] getNet] getName]
        if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= $leaf_limit} continue
        set flop
    }]
    set neighbour [nearest $inst $open_flops]
    set leaf [[$neighbour findITerm CLK] getNet]
    dict incr taken [$leaf getName]
    [$inst findITerm CLK] connect $leaf
    puts "eco: $name clocked from [$leaf getName] beside [$neighbour getName]"
}

# SCAN
# The new flops join the chain of the nearest released flop of the core clock whose output goes
# straight to the next flop's scan input, in nearest-neighbour order from it; the scan enable is that
# flop's own net. The core clock's flops are on clk chains only, never on the hclk chain.
set links {}
foreach inst $core_flops {
    set qn [[$inst findITerm QN] getNet]
    foreach term [$qn getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} { lappend links $inst; break }
    }
}
set start [nearest [$block findInst [lindex $flop_names 0]] $links]
set previous $start
set left [lmap name $flop_names { $block findInst $name }]
set ordered {}
while {[llength $left]} {
    set next [nearest $previous $left]
    lappend ordered $next
    set left [lsearch -all -inline -not -exact $left $next]
    set previous $next
}

set start_qn [[$start findITerm QN] getNet]
set follower ""
foreach term [$start_qn getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} { set follower $term }
}
$follower disconnect
set enable [[$start findITerm SE] getNet]
set scan_net $start_qn
foreach inst $ordered {
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect $enable
    set scan_net [[$inst findITerm QN] getNet]
}
$follower connect $scan_net
puts "eco: [llength $ordered] flops join the chain after [$start getName], before [[$follower getInst] getName]"

# REPAIR
# Only the ECO's nets are repaired: every released cell stays as it is, and the new buffers are placed
# with the released cells locked. The patched cones reuse released nets where the signal exists, so a
# released driver can gain loads; its new loads are buffered off. Hold takes the release's margin.
estimate_parasitics -placement
set_dont_touch [get_cells [dict keys $released]]
repair_design -slew_margin 10 -cap_margin 10
repair_hold 12 10
unset_dont_touch [get_cells [dict keys $released]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] || [lsearch -exact $new_names $name] >= 0} continue
    $inst rename eco1_$name
    lappend new_names eco1_$name
}
dict for {name status} $released { [$block findInst $name] setPlacementStatus LOCKED }
detailed_placement
dict for {name status} $released { [$block findInst $name] setPlacementStatus $status }

# ROUTE
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc [stage_path 8_floor drc.rpt] -verbose 0

# FILL
fill_rows
check_placement -verbose

save_stage 8_floor
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage 8_floor
report_port_skew clk [file join [setting BUILD_DIR] reports 8_floor.port_skew_clk.rpt]
