# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked far from the registers around them.
# Their clock pins are taken off before the tree is built. Each then gets a buffer of its own beside its
# pin, since the pin's load is too large to share a leaf. The buffer hangs on the branch of the nearest
# register on the same clock, levels_up buffers above that register's leaf: the macro is clocked a
# little early, which its inputs' 50 ps hold time needs and its read paths welcome.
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

proc attach_macro_clocks {detached {levels_up 0}} {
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
        for {set level 0} {$level < $levels_up} {incr level} {
            set driver ""
            foreach term [$parent getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set next [[$driver findITerm A] getNet]
            # The clock port's own net keeps its single load, the root buffer.
            if {[llength [$next getBTerms]]} break
            set parent $next
        }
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

# PORT REGISTERS
# Registers that a port other than a scan port reaches, or that reach such a port, through at most
# three gates besides buffers: the pin-edge registers with their enables and muxes. Port budgets count from their mean clock arrival, so their
# spread is what the tree must hold tight.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match scan_* [$bterm getName]]} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list [list $net 0]]
        for {set steps 0} {$steps < 2000 && [llength $todo]} {incr steps} {
            lassign [lindex $todo 0] net gates
            set todo [lrange $todo 1 end]
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI}} continue
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF)} $name]} {
                    dict set found [string map {\\ {}} [$inst getName]] 1
                    continue
                }
                if {[[$inst getMaster] isBlock] || [regexp {^(ICG|TAP|FILL|DECAP)} $name]} continue
                set through [expr {$gates + ![regexp {^(BUF|INV|HB|CKINV)} $name]}]
                if {$through > 3} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend todo [list [$other getNet] $through] }
                }
            }
        }
    }
    return [dict keys $found]
}

proc report_port_skew {clock file} {
    set registers [port_registers]
    set out [open $file w]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times {}
        dict for {pin time} $pins {
            set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
            if {$cell in $registers} { lappend times [list $time [get_full_name $pin]] }
        }
        if {![llength $times]} continue
        set times [lsort -real -index 0 $times]
        set values [lmap item $times { lindex $item 0 }]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%s %s: %d port registers, mean %.1f, earliest %.1f (%s), latest %.1f (%s)" $clock $corner \
            [llength $values] $mean [lindex $values 0] [lindex $times 0 1] [lindex $values end] [lindex $times end 1]]
    }
    close $out
}
