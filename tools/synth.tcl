# Run as: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk sets them).
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting DESIGN]
set out [setting SYNTH_DIR]
file mkdir $out
set_thread_count [setting THREADS 1]

# LIBRARIES
# Standard cells first, since the first file sets the time unit. SLVT is not read: only timing repair takes it.
foreach file [setting SYNTH_LIBS] { read_liberty $file }
foreach file [setting MACRO_LIBS] { read_liberty $file }
set_dont_use [setting DONT_USE]

# SOURCES
set sources {}
foreach file [setting RTL_FILES] { lappend sources $file }
read_rtl -top $top -arrays bits {*}$sources
foreach box [setting BLACKBOXES] { read_rtl -blackbox $box }

# REGISTERS
# Registers stay as written, so that the sign-off RTL check and the scan swap find them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates stay, also those that the reset forces on.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# The reset synchronizers' scan bypass cells stay as written, so that case analysis on scan_mode cuts
# the raw reset.
set bypass [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_R || ref_name == INVx1_ASAP7_75t_R"]
if {[llength $bypass]} { set_dont_touch $bypass }

# CLOCK GATING
# With CLOCK_GATING set, registers that share an enable over at least that many bits get a clock gate in
# place of their hold multiplexers. The layout's scan swap joins each new gate's test enable to scan_en.
set gating [setting CLOCK_GATING]
if {$gating ne ""} {
    set options [list -cells ICGx1_ASAP7_75t_R -min_bits [lindex $gating 0]]
    if {"not_behind_gates" in $gating} { lappend options -not_behind_gates }
    set_clock_gating {*}$options
}

# POWER WEIGHT
# With POWER_WEIGHT set, 1% of power is worth that many percent of area, judged on the port activity of
# a workload run (ACTIVITY, a dump with the design at ACTIVITY_SCOPE); clock gates are then chosen by it.
set weight [setting POWER_WEIGHT]
set options {}
if {$weight ne ""} {
    read_activity -scope [setting ACTIVITY_SCOPE] [setting ACTIVITY]
    set options [list -power $weight]
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages {*}$options

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 20 > $out/estimate.rpt
