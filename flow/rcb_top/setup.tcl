set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/flow.tcl
source $flow_lib/scan.tcl

set design rcb_top
set decision_macro fakeram7_2048x39
set record_macro fakeram_256x64
read_platform [list $decision_macro $record_macro]
