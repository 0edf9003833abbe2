source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 and M5 and M6 straps feed the spine and the channel as in the bank. M7 straps run
# over everything and land on the banks' M6 supply pins; M8 and M9 form the mesh that the package feeds,
# with M9 straps 25 um apart, so that each supply has a feed point every 50 um. The M9 straps are the
# supply pins.
proc build_grid {offset} {
    upvar #0 decision_macro decision_macro record_macro record_macro
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Vias from M6 to M7 and from M8 to M9 are spread, or the cut spacing rules fail.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # BANKS
    # The M7 straps over each bank take its M6 supply pins.
    define_pdn_grid -name banks -voltage_domains CORE -macro -cells rcb_bank -grid_over_boundary
    add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

    # MEMORIES
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $decision_macro $record_macro] -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid memories -layers {M4 M5}
    pdngen
}

# The M5 offset is the first that keeps every strap 0.3 um clear of the memories' pin edges.
foreach offset {0.3 1.2 2.1 3.0 3.9 4.8} {
    build_grid $offset
    set near [straps_at_macro_pins M5 0.3]
    puts "pdn: M5 offset $offset, straps at the pins of [llength $near] macros $near"
    if {![llength $near]} break
    pdngen -ripup
    pdngen -reset
}
if {[llength $near]} { error "pdn: no M5 offset keeps the straps off the memory pins" }

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
