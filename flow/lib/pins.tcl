# PIN ROWS
# Pins are placed by rule: one edge, one layer, a fixed pitch in tracks of that layer, and groups in
# the order given, each separated by a gap of further tracks. A group is a list of port names or bus
# names; a bus takes its bits in ascending order. Every pin lands on a track of its layer and is fixed.

# Ports of one name or bus, lowest bit first.
proc bus_ports {name} {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} { set ports [get_ports -quiet "${name}\[*\]"] }
    if {![llength $ports]} { error "pins: no port $name" }
    return [lsort -dictionary [lmap port $ports { get_full_name $port }]]
}

# Tracks of a layer across the edge's direction, in microns: x for the north and south edges, y for
# the east and west edges.
proc edge_tracks {layer edge} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set coordinates [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap value $coordinates { expr {$value / double($unit)} }]
}

# Places the groups from start (um along the edge) towards higher coordinates. Returns the place where
# a further group would start, a gap after the last pin.
proc place_pin_row {edge layer start pitch gap groups} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tracks [edge_tracks $layer $edge]
    set index 0
    while {$index < [llength $tracks] && [lindex $tracks $index] < $start - 1e-6} { incr index }
    set first 1
    foreach group $groups {
        if {!$first} { incr index $gap }
        set first 0
        foreach name $group {
            foreach port [bus_ports $name] {
                if {$index >= [llength $tracks]} { error "pins: $edge edge full at $port" }
                set along [lindex $tracks $index]
                switch $edge {
                    north { set location [list $along [expr {[$die yMax] / double($unit)}]] }
                    south { set location [list $along [expr {[$die yMin] / double($unit)}]] }
                    east { set location [list [expr {[$die xMax] / double($unit)}] $along] }
                    west { set location [list [expr {[$die xMin] / double($unit)}] $along] }
                }
                place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
                incr index $pitch
            }
        }
    }
    return [lindex $tracks [expr {$index + $gap}]]
}

# The length of a row of groups in microns, for centring it.
proc pin_row_length {layer edge pitch gap groups} {
    set tracks [edge_tracks $layer $edge]
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set count 0
    foreach group $groups { foreach name $group { incr count [llength [bus_ports $name]] } }
    return [expr {$step * (($count - 1) * $pitch + ([llength $groups] - 1) * $gap)}]
}
