source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_metal.tcl]

# A scratch session on the edited DEF. Its only product is the wiring of the nets in the plan, which
# is spliced into the edited DEF afterwards; everything else in it is thrown away.
read_def [stage_path 8_abort_edit def]
set block [ord::get_db_block]

# PLAN
set full {}
set kept [dict create]
set in [open [stage_path 8_abort_edit routes]]
foreach line [split [read $in] "\n"] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        full { lappend full [lindex $words 1] }
        keep { dict set kept [lindex $words 1] [lrange $words 2 end] }
    }
}
close $in

# HELD WIRES
# Every net outside the plan is held as special wire, which the router neither moves nor rips up.
set planned [concat $full [dict keys $kept]]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $planned} continue
    wire_to_special $net
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wire, [llength $full] routed whole, [dict size $kept] completed"

# ROUTE
# The plan's new pins are taken off and put back inside an incremental session, so that the router
# routes those nets and nothing else: a kept net keeps its wire where it can. M1 to
# M4 only, so that M5 and above and their vias stay as released. Antennas are cured with metal alone,
# since a diode would be a new cell.
set moved {}
foreach name $full {
    set net [$block findNet $name]
    foreach term [$net getITerms] { lappend moved [list $term $net] }
}
dict for {name pins} $kept {
    set net [$block findNet $name]
    foreach {inst pin} $pins { lappend moved [list [[$block findInst $inst] findITerm $pin] $net] }
}
foreach move $moved { [lindex $move 0] disconnect }

set_routing_layers -signal M2-M4
global_route -start_incremental -allow_congestion
foreach move $moved { [lindex $move 0] connect [lindex $move 1] }
global_route -end_incremental -verbose
set ::eco_drc_report [stage_path 8_abort_route drc.rpt]
run_hook metal/route
write_def [stage_path 8_abort_route def]
