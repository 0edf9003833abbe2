set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/flow.tcl
source $flow_lib/scan.tcl

set design rcb_bank
set sum_macro [setting SUM_MACRO fakeram_256x128]
set segment_macro fakeram7_128x64
read_platform [list $sum_macro $segment_macro]
