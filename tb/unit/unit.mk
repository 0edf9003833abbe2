# ESTIMATE AND INVERSION
ESTIMATE_DIR := build/unit_estimate
ESTIMATE_RTL := rtl/common/rcb_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.sv \
	$(wildcard rtl/bank/rcb_est_*.sv) rtl/bank/rcb_estimate.sv \
	$(wildcard rtl/bank/rcb_inv_*.sv) rtl/bank/rcb_invert.sv
ESTIMATE_TB := tb/unit/estimate
ESTIMATE_VERILATOR := verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style rtl/bank/rcb_est_lint.vlt

.PHONY: unit-estimate
unit-estimate: $(ESTIMATE_DIR)/lanes2/tb_estimate $(ESTIMATE_DIR)/lanes4/tb_estimate $(ESTIMATE_DIR)/lanes2/tb_invert
	for lanes in 2 4; do \
	  python3 $(ESTIMATE_TB)/vectors.py --lanes $$lanes --estimate $(ESTIMATE_DIR)/lanes$$lanes/estimate.txt \
	    --invert $(ESTIMATE_DIR)/lanes$$lanes/invert.txt || exit 1; \
	  $(ESTIMATE_DIR)/lanes$$lanes/tb_estimate +vectors=$(ESTIMATE_DIR)/lanes$$lanes/estimate.txt || exit 1; \
	done
	$(ESTIMATE_DIR)/lanes2/tb_invert +vectors=$(ESTIMATE_DIR)/lanes2/invert.txt

# LANES = 4 builds from a copy of the package with the one value changed.
$(ESTIMATE_DIR)/lanes2/rcb_pkg.sv: rtl/rcb_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 2;/' $< > $@
	grep -q 'localparam int LANES = 2;' $@

$(ESTIMATE_DIR)/lanes4/rcb_pkg.sv: rtl/rcb_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 4;/' $< > $@
	grep -q 'localparam int LANES = 4;' $@

$(ESTIMATE_DIR)/lanes%/tb_estimate: $(ESTIMATE_DIR)/lanes%/rcb_pkg.sv $(ESTIMATE_RTL) $(ESTIMATE_TB)/tb_estimate.sv rtl/bank/rcb_est_lint.vlt
	verilator --lint-only -Wall rtl/bank/rcb_est_lint.vlt $< $(ESTIMATE_RTL) --top-module rcb_estimate
	verilator --lint-only -Wall rtl/bank/rcb_est_lint.vlt $< $(ESTIMATE_RTL) --top-module rcb_invert
	$(ESTIMATE_VERILATOR) --Mdir $(@D)/estimate -o ../tb_estimate --top-module tb_estimate \
	  $< $(ESTIMATE_RTL) $(ESTIMATE_TB)/tb_estimate.sv > $(@D)/estimate.log 2>&1 || (tail -30 $(@D)/estimate.log; exit 1)

$(ESTIMATE_DIR)/lanes2/tb_invert: $(ESTIMATE_DIR)/lanes2/rcb_pkg.sv $(ESTIMATE_RTL) $(ESTIMATE_TB)/tb_invert.sv rtl/bank/rcb_est_lint.vlt
	$(ESTIMATE_VERILATOR) --Mdir $(@D)/invert -o ../tb_invert --top-module tb_invert \
	  $< $(ESTIMATE_RTL) $(ESTIMATE_TB)/tb_invert.sv > $(@D)/invert.log 2>&1 || (tail -30 $(@D)/invert.log; exit 1)
