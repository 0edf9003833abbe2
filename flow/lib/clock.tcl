# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked far from the registers around them.
# Their clock pins are taken off before the tree is built. Each then gets a leaf buffer of its own,
# beside its pin and driven from the same net as the leaf buffer of the nearest register on its clock,
# so that it is clocked with the registers around it. The pin's load is too large to share a leaf.
proc detach_macro_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend detached [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
    puts "clock: [llength $detached] macro clock pins detached"
    return $detached
}

# The net that a clock net hangs from, through the buffers of the tree, or the net itself.
proc clock_trunk {net trunks} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] in $trunks} { return [$net getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match *clkbuf* [$inst getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set trunks [lsort -unique [lmap item $detached { lindex $item 1 }]]
    set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(DFF|SDF)} [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set trunk [clock_trunk [$clock getNet] $trunks]
        if {$trunk eq ""} continue
        lassign [$inst getLocation] x y
        dict lappend leaves $trunk [list $x $y [$clock getNet]]
    }
    foreach item $detached {
        lassign $item name trunk
        set inst [$block findInst $name]
        set box [[$inst findITerm clk] getBBox]
        set best ""
        set distance 0
        foreach leaf [dict get $leaves $trunk] {
            lassign $leaf x y net
            set gap [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $gap < $distance} { set best $net; set distance $gap }
        }
        if {$best eq ""} { error "clock: no register on $trunk for $name" }
        set leaf_driver ""
        foreach term [$best getITerms] { if {[$term isOutputSignal]} { set leaf_driver [$term getInst] } }
        set parent [[$leaf_driver findITerm A] getNet]
        regsub -all {[^A-Za-z0-9_]+} $name _ plain
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$plain]
        set net [odb::dbNet_create $block clknet_macro_$plain]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        [$inst findITerm clk] connect $net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "clock: $name on its own leaf from [$parent getName]"
    }
}
