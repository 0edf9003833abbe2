`verilator_config

// Port names come from the interface specification.
lint_off -rule SYMRSVDWORD -file "*/rcb_bank*.sv" -match "*'abort'*"
lint_off -rule SYMRSVDWORD -file "*/rcb_seg_buffer.sv" -match "*'abort'*"
lint_off -rule SYMRSVDWORD -file "*/rcb_record_port.sv" -match "*'abort'*"
lint_off -rule SYMRSVDWORD -file "*/rcb_combine.sv" -match "*'abort'*"

// Scan chains are stitched in layout, so scan_in has no RTL load.
lint_off -rule UNUSEDSIGNAL -file "*/rcb_bank.sv" -match "*'scan_in'*"

// Bits 127:120 of a sum word are written as zero and never read.
lint_off -rule UNUSEDSIGNAL -file "*/rcb_bank.sv" -match "*'rdata'*"
