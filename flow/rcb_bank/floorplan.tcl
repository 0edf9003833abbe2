source [file join [file dirname [info script]] setup.tcl]

read_verilog [setting NETLIST]
link_design $design
read_stage_sdc

# OUTLINE
# Cells and macros of the synthesized netlist fill 52% of the core, at the plan's aspect of 0.8 (width
# over height), which puts the four sum macros side by side along the die-boundary edge. Sides are
# whole multiples of 1.08 um, which fits rows and sites.
set utilization 0.52
set aspect 0.8
set step 1.08
set core_margin 1.08
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
}
set core_width [expr {sqrt($area / $utilization * $aspect)}]
set die_width [format %.2f [expr {$step * ceil(($core_width + 2 * $core_margin) / $step)}]]
set die_height [format %.2f [expr {$step * ceil(($core_width / $aspect + 2 * $core_margin) / $step)}]]

# A rebuild for the released views keeps release 1.0's outline, whatever its netlist's area.
set outline [setting BANK_OUTLINE_UM]
if {$outline ne ""} { lassign $outline die_width die_height }
puts "floorplan: netlist area [format %.1f $area] um2, die $die_width x $die_height um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]

# SUM MACROS
# The macros stand side by side along the north edge, in pairs whose pin edges face each other across the
# sum logic: four 256 x 128 in two pairs back to back, or two 256 x 256 in one pair. The east end keeps
# a strip for the feed from the pins.
proc macros_of {master} {
    return [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] { get_full_name $cell }]]
}
proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$cell getWidth] / double($unit)}] [expr {[$cell getHeight] / double($unit)}]]
}
set sums [macros_of $sum_macro]
set pairs [expr {[llength $sums] / 2}]
if {$pairs == 0 || [llength $sums] != 2 * $pairs} { error "floorplan: expected $sum_macro in pairs, found [llength $sums]" }
lassign [master_size $sum_macro] sum_width sum_height
set east_strip 10.0
set sum_gap [expr {($core_right - $core_left - [llength $sums] * $sum_width - $east_strip) / $pairs}]
set sum_y [expr {$core_top - $sum_height - 0.05}]
set x $core_left
foreach name $sums orient [lrepeat $pairs MY R0] {
    place_macro -macro_name $name -location [list $x $sum_y] -orientation $orient
    set x [expr {$x + $sum_width + ($orient eq "MY" ? $sum_gap : 0)}]
}

# SEGMENT BUFFERS
# The pair stands on the south edge next to the pin band, pins facing each other across the fill and
# read logic, so the write bus from the pins and the read bus towards the datapath stay short.
set segments [macros_of $segment_macro]
if {[llength $segments] != 2} { error "floorplan: expected two $segment_macro, found [llength $segments]" }
lassign [master_size $segment_macro] segment_width
set pin_band 12.0
set segment_gap 14.0
set x [expr {$core_right - $pin_band - 2 * $segment_width - $segment_gap}]
foreach name $segments orient {MY R0} {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orient
    set x [expr {$x + $segment_width + $segment_gap}]
}

# HALOS
# Rows stop 1 um short of every macro. Along the pin edges a strip of 4 um is kept at half density,
# so that hold buffers at the macro inputs find room. The strip starts past the endcaps at the row ends.
set halo 1.08
set pin_strip 4.0
set endcap 0.5
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($unit)}]
    set right [expr {[$box xMax] / double($unit)}]
    set bottom [expr {[$box yMin] / double($unit)}]
    set top [expr {[$box yMax] / double($unit)}]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$right + $halo + $endcap}] $bottom [expr {min($right + $halo + $endcap + $pin_strip, $core_right)}] $top]
    } else {
        set strip [list [expr {max($left - $halo - $endcap - $pin_strip, $core_left)}] $bottom [expr {$left - $halo - $endcap}] $top]
    }
    create_blockage -region $strip -max_density 50
}

# PINS
# Every pin is on the east edge, in its southern half, which lies at the die's centre line once the
# copies are placed. All pins are on M4: the copies mirrored about the x axis can put the pins of one
# layer on the top's tracks, but never those of two layers with unlike pitches. The order is the top's:
# from the centre line outward, one group an interface in the order of the hub's units, each bus in
# bit order behind its valid or request pin, three tracks apart with 12 more between groups. The row
# starts 4 um from the corner, which the top's channel wires turn round. The pins are fixed here, so
# that a change inside the bank keeps them and the top's wiring to them.
source $flow_lib/pins.tcl
suppress_message PPL 70
set bank_pins {
    {wr_valid wr_first wr_drop wr_seg wr_data}
    {dec_req dec_addr dec_rvalid dec_rdata}
    {rec_req rec_we rec_addr rec_wdata rec_rvalid rec_rdata}
    {drn_valid drn_addr drn_field drn_data}
    {abort seg_done idle sat_event floor_event cfg_tap0 cfg_tap1 cfg_tap2 cfg_leak cfg_vref cfg_det_floor cfg_cov11 cfg_cov22 cfg_cov12}
    {scan_en scan_mode}
    {clk rst_n}
}
set scan_pins {}
foreach port [bus_ports scan_in] { lappend scan_pins $port [string map {scan_in scan_out} $port] }
lset bank_pins 5 [concat [lindex $bank_pins 5] $scan_pins]
set pin_start 4.0
set pin_end [expr {$pin_start + [pin_row_length M4 east 3 12 $bank_pins]}]
if {$pin_end > $die_height / 2.0} { error "floorplan: bank pins end at $pin_end, past the centre" }
place_pin_row east M4 $pin_start 3 12 $bank_pins

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
swap_scan_flops scan_en

save_stage 2_floorplan
report_stage 2_floorplan
