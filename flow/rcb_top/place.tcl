source [file join [file dirname [info script]] setup.tcl]

if {[setting PLACE_STEP] eq "global"} {
    load_stage 3_pdn
    run_hook place

    # FIRST PLACEMENT
    # Wire length only, for the scan chain order. The pins stay where the floorplan fixed them.
    global_placement -density 0.62

    # SCAN CHAINS
    # The banks' chains run straight from port to port. The top's own flops take the four ports that
    # the RTL leaves free: three chains on clk and one on hclk.
    set chains [dict create \
        clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}} \
        hclk {{scan_in[19] scan_out[19]}}]
    stitch_scan_chains scan_en $chains {*sync.stage1*}

    # TIMING-DRIVEN PLACEMENT
    global_placement -timing_driven -density 0.62 -incremental
    estimate_parasitics -placement

    # SPARE CELLS
    # Only a build that asks for them; detailed placement legalizes them with the rest.
    if {[setting SPARE_KIT] ne ""} {
        source $flow_lib/spares.tcl
        place_spares
    }

    save_stage 4_1_global
    report_stage 4_1_global
    exit
}

load_stage 4_1_global
run_hook place
estimate_parasitics -placement

# PORT BUFFERS
# The LDPC ports' buffers join their stations' regions. Left outside, they were placed just past the
# region's inner edge, and every bit ran from its pin past the station and back (top-11).
buffer_all_ports BUFx2_ASAP7_75t_R
proc join_station {ports name} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    set count 0
    foreach port $ports {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] eq "NULL"} { $group addInst $inst; incr count }
        }
    }
    puts "place: $count port buffers join $name"
}
join_station [get_ports {ldpc_n_*}] ldpc_north
join_station [get_ports {ldpc_s_*}] ldpc_south

# REPAIR
# Electrical repair first, which also buffers scan_en into a tree, then setup against ideal clocks.
# scan_mode is constant in functional timing, and repair passes over a constant net, so for this
# session it is a false path instead: its net to the reset bypasses and the four banks gets buffers.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0]
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_place
report_stage 4_place
