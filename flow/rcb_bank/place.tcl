source [file join [file dirname [info script]] setup.tcl]

if {[setting PLACE_STEP] eq "global"} {
    load_stage 3_pdn
    run_hook place

    # FIRST PLACEMENT
    # Wire length only, for the scan chain order. The pins stay where the floorplan fixed them.
    global_placement -density 0.62

    # SCAN CHAINS
    set chains [dict create clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}]
    stitch_scan_chains scan_en $chains ""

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
buffer_all_ports BUFx2_ASAP7_75t_R

# REPAIR
# Electrical repair first, which also buffers scan_en into a tree, then setup against ideal clocks.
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
