source [file join [file dirname [info script]] setup.tcl]

read_verilog [setting NETLIST]
link_design $design
read_stage_sdc

# OUTLINE
# Two banks side by side with the spine between them, and two banks high with a channel between them.
# The bank's size comes from its abstract. The banks stand at least 6.5 um in from the north and south
# edges, and further where the spine's north half would otherwise be shorter than the decision memory
# with its halo and the core margin above it.
proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$cell getWidth] / double($unit)}] [expr {[$cell getHeight] / double($unit)}]]
}
lassign [master_size rcb_bank] bank_width bank_height
set spine_width 52.0
set channel 12.0
set side_margin 2.0
set core_margin 1.08
set halo 1.08
lassign [master_size $decision_macro] decision_width decision_height
set north_half [expr {$decision_height + $core_margin + 0.3 + $halo}]
set bank_inset [expr {max(6.5, 0.01 * ceil(100 * ($north_half - $bank_height - $channel / 2.0)))}]
set die_width [expr {2 * $side_margin + 2 * $bank_width + $spine_width}]
set die_height [expr {2 * $bank_inset + 2 * $bank_height + $channel}]
puts "floorplan: banks inset $bank_inset um, die $die_width x $die_height um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set spine_left [expr {$side_margin + $bank_width}]
set spine_right [expr {$spine_left + $spine_width}]
set centre_y [expr {$die_height / 2.0}]

proc cells_of {master} {
    return [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master"] { get_full_name $cell }]]
}

# BANKS
# Each copy is mirrored so that its pin band faces the spine at the die's centre line.
set banks [cells_of rcb_bank]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} { error "floorplan: banks found: $banks" }
# The bank's pins are on M4 (pitch 0.048 um, first track at 0.012 um). A copy mirrored about the x axis
# needs its top edge on 0.024 um modulo the pitch to put them on the top's tracks, one that is not
# its bottom edge on a multiple of the pitch.
proc on_pitch {value offset} {
    set pitch 0.048
    return [format %.3f [expr {$pitch * round(($value - $offset) / $pitch) + $offset}]]
}
set north_y [on_pitch [expr {$die_height - $bank_inset - $bank_height}] 0]
set south_y [expr {[on_pitch [expr {$bank_inset + $bank_height}] 0.024] - $bank_height}]
place_macro -macro_name u_bank0 -location [list $side_margin $north_y] -orientation R0
place_macro -macro_name u_bank1 -location [list $spine_right $north_y] -orientation MY
place_macro -macro_name u_bank2 -location [list $side_margin $south_y] -orientation MX
place_macro -macro_name u_bank3 -location [list $spine_right $south_y] -orientation R180

# DECISION MEMORY
# In the middle of the spine's north half, flush with the north edge. The strips on both sides carry
# the north LDPC station and the logic at the north banks' pins; their buses cross the memory above M4.
set decision [cells_of $decision_macro]
set decision_x [expr {($spine_left + $spine_right - $decision_width) / 2.0}]
set decision_y [expr {$die_height - $core_margin - $decision_height - 0.3}]
place_macro -macro_name [lindex $decision 0] -location [list $decision_x $decision_y] -orientation R0

# RECORD MEMORY
# In the spine's south half, just below the channel, where the hub's arbiter and normalizer sit.
set record [cells_of $record_macro]
lassign [master_size $record_macro] record_width record_height
set record_x [expr {($spine_left + $spine_right - $record_width) / 2.0}]
set record_y [expr {$south_y + $bank_height - $record_height - 4.0}]
place_macro -macro_name [lindex $record 0] -location [list $record_x $record_y] -orientation R0

# LDPC STATIONS
# Each station is held to its end of the spine, so that the whole spine lies between the two in the
# cycle that the pass-through gives it. By wire length alone both would sit in the middle. The north
# station takes the strips beside the decision memory.
proc hold_to_region {name prefix boxes} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $unit)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]]} { $group addInst $inst; incr count }
    }
    puts "floorplan: $count cells of $prefix held to $name"
}
set station_depth 24.0
set north_edge [expr {$die_height - $core_margin}]
hold_to_region ldpc_north u_ldpc_north. [list \
    [list $spine_left [expr {$north_edge - $station_depth}] [expr {$decision_x - $halo}] $north_edge] \
    [list [expr {$decision_x + $decision_width + $halo}] [expr {$north_edge - $station_depth}] $spine_right $north_edge]]
hold_to_region ldpc_south u_ldpc_south. [list [list $spine_left $core_margin $spine_right [expr {$core_margin + $station_depth}]]]

# OUTER STRIPS
# The rows north and south of the banks are cut back to the spine. Port buffers placed there ran out
# of the spine around the banks' corners and crowded the routing at the spine's ends. Blockages do
# not serve: a soft one does not bind buffering and legalization, and a hard one lies over the taps.
set unit [$block getDbUnitsPerMicron]
set strip_north [expr {round(($north_y + $bank_height) * $unit)}]
set strip_south [expr {round($south_y * $unit)}]
set core_x [[$block getCoreArea] xMin]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $strip_north && [$box yMax] > $strip_south} { continue }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set step [$site getWidth]
    set x0 [expr {$core_x + $step * int(ceil((round($spine_left * $unit) - $core_x) / double($step)))}]
    set sites [expr {int((round($spine_right * $unit) - $x0) / $step)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $step
    incr cut
}
puts "floorplan: $cut rows north and south of the banks cut back to the spine"

# HALOS
# Rows stop 1 um short of the memories and the banks, set by $halo above.

# PINS
# Each interface is one row of fixed pins in bit order, on one layer of its edge. Valid, start and
# request pins lead their buses. The read channel and the detector sit in the middle of the channel
# on M4, three tracks apart. The north edge carries, from the west, the scan ports in chain pairs, the
# clocks and resets with clk above the west strip, where the trunk starts down to the hub, the register
# bus above the front end, and the LDPC input bus, all on M5 two tracks apart. The LDPC output bus repeats
# the input bus's places on the south edge, so each bit runs straight down the spine.
source $flow_lib/pins.tcl
suppress_message PPL 70
set channel_bottom [expr {$south_y + $bank_height}]
set channel_top $north_y
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]

set read_channel {{rc_valid rc_seg_start rc_data}}
set start [expr {$channel_middle - [pin_row_length M4 west 3 0 $read_channel] / 2.0}]
place_pin_row west M4 $start 3 0 $read_channel

set detector {{det_soft_valid det_soft_data} {det_drain_req det_dec_valid det_dec_data}}
set start [expr {$channel_middle - [pin_row_length M4 east 3 8 $detector] / 2.0}]
place_pin_row east M4 $start 3 8 $detector

# The north and south rows keep 3 um from the banks' corners, where the wires to the pins would
# otherwise crowd against the bank halos.
set register_bus {{ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}}
set clocks {{hclk hresetn rst_n clk}}
set ldpc_in {{ldpc_n_ctrl ldpc_n_data}}
set ldpc_out {{ldpc_s_ctrl ldpc_s_data}}
set scan_pins {scan_en scan_mode}
foreach port [bus_ports scan_in] { lappend scan_pins $port [string map {scan_in scan_out} $port] }
set scan [list $scan_pins]
set next [place_pin_row north M5 [expr {$spine_left + 3.0}] 2 10 [concat $scan $clocks $register_bus]]
set ldpc_start $next
set next [place_pin_row north M5 $ldpc_start 2 10 $ldpc_in]
if {$next > $spine_right - 3.0} { error "floorplan: north pins end at $next, past the spine" }
place_pin_row south M5 $ldpc_start 2 10 $ldpc_out

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
swap_scan_flops scan_en

save_stage 2_floorplan
report_stage 2_floorplan
