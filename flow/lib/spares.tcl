# SPARE CELLS
# Clusters of spare gates and flops for metal-only fixes: one at the free point nearest the centre of
# each tile of the standard-cell area, and one more at the mean place of each control unit's registers.
# Inputs are tied low through tie cells of the cluster and outputs are left open. Gates and ties are
# dont_touch; flops stay free, since the tree builder refuses a dont_touch sink, and are clocked from
# the core clock's net so that the tree takes them in.

proc read_spare_kit {file} {
    set kit {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line cell grid control
        lappend kit [list $cell $grid $control]
    }
    close $in
    return $kit
}

# Macros with their halo and every placement blockage (the pin strips) are not free.
proc spare_blockers {halo} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set margin [expr {round($halo * $unit)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# The core, or at a top the spine: the gap between the partitions west and east of the die's middle.
proc spare_area {between} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {$between eq ""} { return $area }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set west [$core xMin]
    set east [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $between} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} { set west [expr {max($west, [$box xMax])}] }
        if {[$box xMin] >= $middle} { set east [expr {min($east, [$box xMin])}] }
    }
    return [list $west [lindex $area 1] $east [lindex $area 3]]
}

# A point is free when a cluster's block (half_width either side of it, height above it) is.
proc spare_free {x y area blockers {half_width 0} {height 0}} {
    lassign $area x0 y0 x1 y1
    set left [expr {$x - $half_width}]
    set right [expr {$x + $half_width}]
    set top [expr {$y + $height}]
    if {$left < $x0 || $right > $x1 || $y < $y0 || $top > $y1} { return 0 }
    foreach box $blockers {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $right && $bx1 >= $left && $by0 <= $top && $by1 >= $y} { return 0 }
    }
    return 1
}

# Points of a box on a grid of step: the share that is free, and the one nearest (cx, cy) where a whole
# cluster fits.
proc spare_nearest {box cx cy step area blockers} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set half_width [expr {round(2.4 * $unit)}]
    set height [expr {round(1.2 * $unit)}]
    lassign $box x0 y0 x1 y1
    set total 0
    set free 0
    set best ""
    set best_distance 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
            incr total
            if {![spare_free $x $y $area $blockers]} continue
            incr free
            if {![spare_free $x $y $area $blockers $half_width $height]} continue
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$best eq "" || $distance < $best_distance} { set best [list $x $y]; set best_distance $distance }
        }
    }
    return [list [expr {$total ? double($free) / $total : 0.0}] $best]
}

proc spare_sites {tile min_free units halo between} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set area [spare_area $between]
    set blockers [spare_blockers $halo]
    set step [expr {round(0.5 * $unit)}]
    lassign $area x0 y0 x1 y1
    lassign $tile tile_width tile_height
    set columns [expr {max(1, round(($x1 - $x0) / double($tile_width * $unit)))}]
    set rows [expr {max(1, round(($y1 - $y0) / double($tile_height * $unit)))}]
    set width [expr {($x1 - $x0) / double($columns)}]
    set height [expr {($y1 - $y0) / double($rows)}]
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set box [list [expr {round($x0 + $column * $width)}] [expr {round($y0 + $row * $height)}] \
                [expr {round($x0 + ($column + 1) * $width)}] [expr {round($y0 + ($row + 1) * $height)}]]
            set cx [expr {round($x0 + ($column + 0.5) * $width)}]
            set cy [expr {round($y0 + ($row + 0.5) * $height)}]
            lassign [spare_nearest $box $cx $cy $step $area $blockers] share point
            if {$share < $min_free || $point eq ""} {
                puts "spares: tile $column $row is [format %.0f [expr {100 * $share}]]% free, no cluster"
                continue
            }
            lappend sites [list g${column}_$row grid {*}$point]
        }
    }
    puts "spares: $columns x $rows tiles of [format %.1f [expr {$width / $unit}]] x [format %.1f [expr {$height / $unit}]] um"

    # A control unit's cluster goes to the free point nearest the mean place of its registers. A unit
    # drawn out along a strip (SPARE_CONTROL_SPLIT) gets two, at the mean places of its southern and
    # northern halves, so that its far registers keep a flop of their own clock within reach.
    foreach name $units {
        set places {}
        foreach inst [$block getInsts] {
            if {![string match $name.* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            lappend places [$inst getLocation]
        }
        if {![llength $places]} { error "spares: no registers in $name" }
        regsub -all {\.} $name _ cluster
        set groups [list $cluster $places]
        if {$name in [setting SPARE_CONTROL_SPLIT]} {
            set places [lsort -integer -index 1 $places]
            set half [expr {[llength $places] / 2}]
            set groups [list $cluster [lrange $places 0 [expr {$half - 1}]] ${cluster}_north [lrange $places $half end]]
        }
        foreach {group members} $groups {
            set xs [lmap place $members { lindex $place 0 }]
            set ys [lmap place $members { lindex $place 1 }]
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set reach [expr {20 * $unit}]
            set box [list [expr {$cx - $reach}] [expr {$cy - $reach}] [expr {$cx + $reach}] [expr {$cy + $reach}]]
            lassign [spare_nearest $box $cx $cy $step $area $blockers] share point
            if {$point eq ""} { error "spares: no free point within 20 um of $name" }
            lappend sites [list $group control {*}$point]
        }
    }
    return $sites
}

# One cluster: the kit's cells in rows of about 4.3 um centred on the site, for legalization to settle.
proc create_spare_cluster {site kit clock_net} {
    # A control unit on another clock gets its flops on that clock's net.
    set block [ord::get_db_block]
    foreach entry [setting SPARE_CONTROL_CLOCKS] {
        lassign [split $entry =] unit clock
        regsub -all {\.} $unit _ unit
        if {[lindex $site 0] in [list $unit ${unit}_north]} { set clock_net [[$block findBTerm $clock] getNet] }
    }
    set db [ord::get_db]
    set unit [$block getDbUnitsPerMicron]
    lassign $site cluster kind x y
    set column [expr {$kind eq "grid" ? 1 : 2}]
    set lows {}
    set cells {}
    foreach index {0 1} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie_$index]
        set net [odb::dbNet_create $block spare_${cluster}_low_$index]
        [$tie findITerm L] connect $net
        $tie setDoNotTouch 1
        lappend lows $net
        lappend cells $tie
    }
    foreach entry $kit {
        set cell [lindex $entry 0]
        set count [lindex $entry $column]
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        regsub {_ASAP7_75t_.*$} $cell {} short
        set flop [regexp {^(SDF|DFF)} $cell]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_$n]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {$flop && [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect [lindex $lows $flop]
                }
            }
            if {!$flop} { $inst setDoNotTouch 1 }
            lappend cells $inst
        }
    }
    foreach net $lows { $net setDoNotTouch 1 }

    set row_width [expr {round(4.32 * $unit)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set left [expr {$x - $row_width / 2}]
    set cursor $left
    set bottom $y
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + $row_width} {
            set cursor $left
            incr bottom $row_height
        }
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
    return [llength $cells]
}

proc place_spares {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set kit [read_spare_kit [setting SPARE_KIT]]
    set clock_port [$block findBTerm [setting SPARE_CLOCK clk]]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "spares: no clock net" }
    set sites [spare_sites [setting SPARE_TILE_UM] [setting SPARE_MIN_FREE 0.25] [setting SPARE_CONTROL_UNITS] \
        [setting SPARE_HALO_UM 1.08] [setting SPARE_BETWEEN]]
    set total 0
    foreach site $sites {
        set count [create_spare_cluster $site $kit [$clock_port getNet]]
        lassign $site cluster kind x y
        puts [format "spares: %-12s %-7s at %7.2f %7.2f, %d cells" $cluster $kind [expr {$x / double($unit)}] [expr {$y / double($unit)}] $count]
        incr total $count
    }
    global_connect
    puts "spares: [llength $sites] clusters, $total cells with their ties"
}
