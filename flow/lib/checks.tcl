# Each check returns a list of problems; an empty list passes.

# CONSTRAINTS
# A constraint whose object list matches nothing is reported by the timer as a warning while the file is read.
proc check_sdc_matches {file} {
    with_output_to_variable text { read_sdc $file }
    set problems {}
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing|matches nothing} $line]} { lappend problems "sdc: [string trim $line]" }
    }
    return $problems
}

# Asynchronous inputs have a set_max_delay in place of an input delay, which check_setup still lists.
proc check_constrained {{asynchronous {}}} {
    with_output_to_variable text { check_setup -verbose }
    set groups {}
    set heading ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string match {\[WARNING STA-1122\]*} $line]} { set heading ""; continue }
        if {[string match Warning:* $line]} {
            set heading $line
            dict set groups $heading {}
        } elseif {$heading ne "" && $line ne ""} {
            dict lappend groups $heading $line
        }
    }
    set problems {}
    dict for {heading lines} $groups {
        if {[string match *set_input_delay* $heading]} {
            set lines [lmap line $lines { expr {$line in $asynchronous ? [continue] : $line} }]
            if {![llength $lines]} continue
        }
        lappend problems "constrained: $heading"
        foreach line $lines { lappend problems "constrained:   $line" }
    }
    return $problems
}

# MACROS
# Each macro lies inside the core, on the placement grid, in an allowed orientation, fixed, and clear
# of every other macro.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro: $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend problems "macro: $name is off the manufacturing grid" }
        if {[$inst getOrient] ni $orientations} { lappend problems "macro: $name is [$inst getOrient], allowed $orientations" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "macro: $name is [$inst getPlacementStatus], not fixed" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "macro: $name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {![llength $boxes]} { lappend problems "macro: none found" }
    return $problems
}

# SUPPLIES
proc check_supplies {} {
    set block [ord::get_db_block]
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} { lappend problems "supply: no net $net"; continue }
        if {[catch { check_power_grid -net $net } message]} { lappend problems "supply: $net: $message" }
    }
    return $problems
}

proc report_problems {name problems} {
    set file [file join [setting BUILD_DIR] reports $name.rpt]
    file mkdir [file dirname $file]
    set out [open $file w]
    foreach problem $problems { puts $out $problem }
    puts $out "[llength $problems] problems"
    close $out
    foreach problem [lrange $problems 0 49] { puts $problem }
    puts "$name: [llength $problems] problems"
    return [llength $problems]
}
