source [file join [file dirname [info script]] setup.tcl]
read_def [stage_path 8_abort_spliced def]
set block [ord::get_db_block]

# SUPPLY PORTS
# Read from DEF, the supply ports come first in the database, where release 1.4's came last, and the
# abstract LEF lists ports in that order. They are made again, last, so that the LEF is written as
# released; the DEF lists supply ports first either way.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set sig [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $bpin {*}$box }
        $bpin setPlacementStatus $status
    }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_stage_sdc

# CHECKS
# The spliced wiring must connect every pin by metal, and no cell may have moved.
run_hook metal/wiring
check_placement -verbose

save_stage 8_abort
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage 8_abort
