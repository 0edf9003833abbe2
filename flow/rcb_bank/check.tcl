source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/checks.tcl
read_db [stage_path [setting CHECK_STAGE 4_1_global] odb]

set problems [check_sdc_matches [setting SDC_FILE]]
set_wire_values
lappend problems {*}[check_constrained]
lappend problems {*}[check_macros {R0 MY}]

# Cells of a global placement lie off the rows. They are legalized in this session alone, so that the
# grid check sees every cell on its rails.
detailed_placement
lappend problems {*}[check_supplies]
if {[report_problems flow_check $problems]} { exit 1 }
