# Procedures of a metal-only ECO: pins are moved between nets with a record of every net touched, and
# the routing plan says which nets are routed whole and which keep their wire.

set ::eco_lost [dict create]
set ::eco_gained [dict create]
set ::eco_new [dict create]

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set ::eco_new $name 1
    }
    return $net
}

# Spares and their tie nets are dont_touch; the mark is lifted for the move and set again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked [list $inst $net]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} return
        lappend marked $old
    }
    set held {}
    foreach object $marked {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::eco_lost [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    dict lappend ::eco_gained [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Routing level of the highest wire or via pad of a net; 0 without wire.
proc top_routing_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top} { set top $level }
    }
    return $top
}

# PLAN
# full NET: the net's wire is destroyed here and the net routed whole. keep NET: the wire stays and
# the router completes it. The ECO routes on M1 to M4 only and writes every touched net's wiring
# anew, so no touched net may reach above M4.
proc write_route_plan {file used} {
    set block [ord::get_db_block]
    set out [open [file rootname $file].used w]
    foreach name $used { puts $out $name }
    close $out
    set out [open $file w]
    foreach name $used { puts $out "used $name" }
    set names [lsort -unique [concat [dict keys $::eco_lost] [dict keys $::eco_gained] [dict keys $::eco_new]]]
    foreach name $names {
        set net [$block findNet $name]
        if {[top_routing_level $net] > 4} { error "eco: $name is touched and has wire above M4" }
        if {[dict exists $::eco_new $name] || [dict exists $::eco_lost $name]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts $out "full $name"
        } else {
            if {[$net getWire] eq "NULL"} { error "eco: $name gains a pin but has no wire" }
            puts $out "keep $name [join [dict get $::eco_gained $name] { }]"
        }
    }
    close $out
    puts "eco: [llength $names] nets touched, plan in $file"
}

# SCRATCH SESSION
# A held net's wire becomes special wire of the same shapes, which the router neither moves nor rips up.
proc wire_to_special {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
