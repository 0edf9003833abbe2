`verilator_config
// The package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/rcb_pkg.sv"
// The snapshot keeps the record format: guard bits and fraction bits below it are dropped.
lint_off -rule UNUSEDSIGNAL -file "*/rcb_estimate.sv" -match "*'cov1*"
lint_off -rule UNUSEDSIGNAL -file "*/rcb_estimate.sv" -match "*'cov22'*"
// Bit 1 of a square is zero and is not stored.
lint_off -rule UNUSEDSIGNAL -file "*/rcb_est_square.sv" -match "*'low_product'*"
lint_off -rule UNUSEDSIGNAL -file "*/rcb_est_square.sv" -match "*'total'*"
