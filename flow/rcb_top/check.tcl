source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/checks.tcl
read_db [stage_path [setting CHECK_STAGE 4_1_global] odb]

# In shift mode the scan enable holds every clock gate open, which OpenSTA takes for a stopped clock,
# so only the names are checked there; sign-off times those registers.
set problems [check_sdc_matches [setting SDC_FILE]]
if {[setting CHECK_MODE func] eq "func"} {
    set_wire_values
    lappend problems {*}[check_constrained {rst_n hresetn}]
    lappend problems {*}[check_macros {R0 MY MX R180}]

    # Cells of a global placement lie off the rows. They are legalized in this session alone, so that
    # the grid check sees every cell on its rails.
    detailed_placement
    lappend problems {*}[check_supplies]
}
if {[report_problems flow_check_[setting CHECK_MODE func] $problems]} { exit 1 }
