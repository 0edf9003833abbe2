# SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both give QN = !D with SE low, so the logic is
# unchanged. The new cell keeps the name, place and group of the old one; SE goes to the scan enable net
# and SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        set inst_name [$inst getName]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $pins { [$new findITerm $pin] connect $net }
        [$new findITerm SE] connect $enable
        if {$group ne "NULL"} { $group addInst $new }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $new setLocation $x $y
            $new setOrient $orient
            $new setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped"

    # Clock gates that synthesis put in have their test enable tied low. In shift they must pass the
    # clock like the written ones, so their test enable joins the scan enable too. Gates whose test
    # enable already follows scan_en, through buffers in a routed layout, stay as they are.
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        set net [$test getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} { set tied 1 }
            }
        }
        if {!$tied} continue
        $test disconnect
        $test connect $enable
        incr joined
    }
    puts "scan: $joined clock gates joined to $enable_port"
    return $swapped
}

# CLOCK DOMAINS
# The root of a clock pin's net: through buffers, inverters and clock gates up to a port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# STITCH
# Flops are cut into chains by place: each domain's flops are sorted along x into as many slabs as it has
# chains, and each slab is walked in rows of about 10 um, west to east and back. A chain never ends on a
# synchronizer's first stage, since that flop may go metastable in capture.
proc stitch_scan_chains {enable_port chains sync_first_pattern} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set band [expr {10 * $unit}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} { error "scan: no clock port found for [$inst getName]" }
        dict lappend flops $root $inst
    }

    set report {}
    dict for {root domain_chains} $chains {
        if {![dict exists $flops $root]} { error "scan: no scan flop is clocked from $root" }
        set members [dict get $flops $root]
        set count [llength $domain_chains]
        set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
        set size [expr {int(ceil([llength $by_x] / double($count)))}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set slab [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
            set ordered [serpentine $slab $band]
            set ordered [keep_sync_off_end $ordered $sync_first_pattern]
            lassign [lindex $domain_chains $chain] scan_in scan_out
            connect_chain $ordered $scan_in $scan_out
            lappend report "$root $scan_in $scan_out [llength $ordered]"
        }
        dict unset flops $root
    }
    if {[dict size $flops]} { error "scan: flops clocked from [dict keys $flops] have no chain" }
    foreach line $report { puts "scan chain: $line" }
    return $report
}

proc serpentine {slab band} {
    set rows {}
    foreach item $slab { dict lappend rows [expr {[lindex $item 2] / $band}] $item }
    set ordered {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set items [lsort -integer -index 1 [dict get $rows $row]]
        if {!$east} { set items [lreverse $items] }
        foreach item $items { lappend ordered [lindex $item 0] }
        set east [expr {!$east}]
    }
    return $ordered
}

proc keep_sync_off_end {ordered pattern} {
    if {$pattern eq ""} { return $ordered }
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $ordered $index] getName]]} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
    set last [expr {[llength $ordered] - 1}]
    if {$index == $last} { return $ordered }
    set keep [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    return [linsert $ordered end $keep]
}

# The scan output port loses its constant driver and takes the last flop's QN.
proc connect_chain {ordered scan_in scan_out} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: port $scan_in or $scan_out is missing" }
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $scan_in]
        $in_term connect $in_net
    }

    set previous $in_net
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }

    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        set loads 0
        foreach term [$old getITerms] { if {[$term isInputSignal]} { incr loads } }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach term [$old getITerms] {
                set inst [$term getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old
        }
    }
    $out_term connect $previous
}
