source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_metal.tcl]
read_db [setting ECO_START]
set block [ord::get_db_block]

# RELEASED SIGNALS
# The nets of release 1.4's netlist that the fix reads, each with the cell type that drives it, so
# that a changed start is caught here and not in the function. Every net that the fix touches is
# routed again on M1 to M4, so each is taken where it has no wire above M4: the reset at the root
# inverter of its tree, and the abort where it enters the write bus register, already gated by reset.
set signals {
    reset        _03683_  INVx2_ASAP7_75t_R
    abort_sent   _09919_  NOR2x1_ASAP7_75t_R
    write_access _04279_  AND3x2_ASAP7_75t_R
    error_index  _04006_  NOR2x1_ASAP7_75t_R
    write_bit_n  _00402_  SDFHx1_ASAP7_75t_R
    read_hold    _03949_  OR2x2_ASAP7_75t_R
    read_bit     _04098_  AO332x1_ASAP7_75t_R
}
set nets [dict create]
foreach {signal name master} $signals {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name for $signal" }
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "eco: $name ($signal) is not driven by a $master"
    }
    dict set nets $signal $net
}

# The read data register's load term enters its AO21 on B; the new term joins it there.
set read_register [$block findInst {u_host.u_core.read_data[10]$_DFFE_PP_}]
set load_gate [[net_driver [[$read_register findITerm D] getNet]] getInst]
set load_pin [$load_gate findITerm B]
if {[[$load_pin getNet] getName] ne [[dict get $nets read_bit] getName]} {
    error "eco: [$load_gate getName]/B does not take the read multiplexer's bit 10"
}

# FLOP
# The QN-only scan flop stores the inverted bit: D is the next state inverted, held high in reset,
# and QN gives ERROR.ABORT itself.
set flop [$block findInst spare_u_host_u_regs_SDFHx1_1]
set abort [eco_net eco2_abort]
set abort_next_n [eco_net eco2_abort_next_n]
reconnect [$flop findITerm QN] $abort
reconnect [$flop findITerm D] $abort_next_n

# GATES
# abort_next_n = ~abort_sent & (reset | ~abort | (write_access & error_index & ~write_bit_n))
# read term    = read_bit | (~read_hold & error_index & abort)
set gates {
    spare_u_host_u_regs_NAND2x1_0 {A write_access B error_index         Y eco2_error_write_n}
    spare_u_host_u_regs_OR2x2_0   {A write_bit_n  B eco2_error_write_n  Y eco2_clear_n}
    spare_u_host_u_regs_NAND2x1_1 {A eco2_abort   B eco2_clear_n        Y eco2_keep_n}
    spare_u_host_u_regs_NOR2x1_0  {A reset        B eco2_keep_n         Y eco2_hold}
    spare_u_host_u_regs_NOR2x1_1  {A abort_sent   B eco2_hold           Y eco2_abort_next_n}
    spare_u_window_NAND2x1_0      {A error_index  B eco2_abort          Y eco2_read_abort_n}
    spare_u_window_NOR2x1_0       {A read_hold    B eco2_read_abort_n   Y eco2_read_abort}
    spare_u_window_OR2x2_0        {A read_bit     B eco2_read_abort     Y eco2_read_bit}
}
foreach {name pins} $gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "eco: no spare $name" }
    foreach {pin signal} $pins {
        set net [expr {[dict exists $nets $signal] ? [dict get $nets $signal] : [eco_net $signal]}]
        reconnect [$gate findITerm $pin] $net
    }
    lappend used $name
}
reconnect $load_pin [eco_net eco2_read_bit]

# SCAN
# The flop joins the chain link of its own clock leaf that lies nearest, between a flop whose QN goes
# straight to the next flop's SI, and takes that flop's scan enable. Both nets are routed again, so
# neither may have wire above M4.
set leaf [[$flop findITerm CLK] getNet]
set best ""
set best_distance 1e18
foreach term [$leaf getITerms] {
    set previous [$term getInst]
    if {[[$term getMTerm] getName] ne "CLK" || [string match spare_* [$previous getName]]} continue
    set qn [[$previous findITerm QN] getNet]
    if {$qn eq "NULL" || [top_routing_level $qn] > 4} continue
    foreach load [$qn getITerms] {
        if {[[$load getMTerm] getName] ne "SI"} continue
        set next [$load getInst]
        if {[[[$next findITerm CLK] getNet] getName] ne [$leaf getName]} continue
        if {[top_routing_level [[$next findITerm SE] getNet]] > 4} continue
        set distance [expr {[distance $previous $flop] + [distance $next $flop]}]
        if {$distance < $best_distance} {
            set best [list $previous $load]
            set best_distance $distance
        }
    }
}
lassign $best previous next_si
set chain_net [[$previous findITerm QN] getNet]
reconnect [$flop findITerm SI] $chain_net
reconnect [$flop findITerm SE] [[[$next_si getInst] findITerm SE] getNet]
reconnect $next_si $abort
puts "eco: [$flop getName] joins the chain after [$previous getName], before [[$next_si getInst] getName]"
lappend used [$flop getName]

# ROUTES
# A net that lost a pin, and every new net, is routed whole. A released net that only gained pins
# keeps its wire, and the router completes it.
write_route_plan [stage_path 8_abort_edit routes] $used
save_stage 8_abort_edit
