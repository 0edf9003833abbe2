source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, M5 straps upright and M6 straps across, and the supply pins on
# M6, where the top's M7 straps land. The macros' supply pins are M4 bars, which the M5 straps that
# cross them take down.
proc build_grid {offset} {
    upvar #0 sum_macro sum_macro segment_macro segment_macro
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $sum_macro $segment_macro] -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid macros -layers {M4 M5}
    pdngen
}

# The M5 offset is the first that keeps every strap 0.3 um clear of the macros' pin edges.
foreach offset {0.3 1.2 2.1 3.0 3.9 4.8} {
    build_grid $offset
    set near [straps_at_macro_pins M5 0.3]
    puts "pdn: M5 offset $offset, straps at the pins of [llength $near] macros $near"
    if {![llength $near]} break
    pdngen -ripup
    pdngen -reset
}
if {[llength $near]} { error "pdn: no M5 offset keeps the straps off the macro pins" }

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
