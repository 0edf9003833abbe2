`verilator_config

// The package holds constants for every unit, so most are unused in any one of them.
lint_off -rule UNUSEDPARAM -file "*rtl/rcb_pkg.sv"

// The block is selected by ahb_hsel and decodes haddr[11:2] only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rcb_ahb_front.sv" -match "*'ahb_haddr'*"

// SEQ and NONSEQ are handled alike, so htrans[0] is not needed.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rcb_ahb_front.sv" -match "*'ahb_htrans'*"

// ERROR bits 7:6 are not defined, so their event inputs are left open.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rcb_regs.sv" -match "*'err_set'*"
