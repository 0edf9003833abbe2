`verilator_config

// The top's own four scan chains are stitched in the layout, so scan_in[19:16] has no RTL load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rcb_top.sv" -match "*'scan_in'[19:16]*"

// Bits 38:36 of a decision word are not used.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rcb_dec_mem.sv" -match "*'ram_rdata'[38:36]*"

// The normalizer reads only W from record word 2s+1.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rcb_norm.sv" -match "*'rec_rdata'*"

// SEGMENTS takes only multiples of four, so the window stores bits 6:2.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rcb_window.sv" -match "*'cfg_segments'[1:0]*"
