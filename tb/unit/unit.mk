# ESTIMATE AND INVERSION
ESTIMATE_DIR := build/unit_estimate
ESTIMATE_RTL := rtl/common/rcb_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.sv \
	$(wildcard rtl/bank/rcb_est_*.sv) rtl/bank/rcb_estimate.sv \
	$(wildcard rtl/bank/rcb_inv_*.sv) rtl/bank/rcb_invert.sv
ESTIMATE_TB := tb/unit/estimate
ESTIMATE_VERILATOR := verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique \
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

# REGISTER HOST
HOST_DIR := build/unit_host
HOST_RTL := rtl/rcb_pkg.sv rtl/common/rcb_sync.sv rtl/common/rcb_reset_sync.sv rtl/common/rcb_clock_gate.sv \
	rtl/common/rcb_ram_seg.sv rtl/common/rcb_ram_sum.sv rtl/common/rcb_ram_dec.sv rtl/common/rcb_ram_rec.sv \
	rtl/top/rcb_host.sv rtl/top/rcb_ahb_front.sv rtl/top/rcb_ahb_core.sv rtl/top/rcb_regs.sv rtl/top/rcb_ldpc_station.sv
HOST_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/AO22x1_ASAP7_75t_R.sv sim/models/INVx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram_256x128.sv \
	sim/models/fakeram7_2048x39.sv sim/models/fakeram_256x64.sv
HOST_TB := tb/unit/host/tb_common.sv tb/unit/host/tb_host.sv
HOST_SEEDS := 1 2 3

.PHONY: unit-host
unit-host: $(HOST_DIR)/tb_host
	for seed in $(HOST_SEEDS); do \
	  $(HOST_DIR)/tb_host +verilator+seed+$$seed +verilator+rand+reset+2 > $(HOST_DIR)/seed$$seed.log 2>&1; \
	  status=$$?; grep -v '^-' $(HOST_DIR)/seed$$seed.log; [ $$status -eq 0 ] || exit 1; \
	done

$(HOST_DIR)/tb_host: $(HOST_RTL) $(HOST_MODELS) $(HOST_TB) rtl/top/rcb_host.vlt
	mkdir -p $(HOST_DIR)
	for top in rcb_host rcb_ldpc_station rcb_clock_gate rcb_reset_sync rcb_sync \
	  rcb_ram_seg rcb_ram_sum rcb_ram_dec rcb_ram_rec; do \
	  verilator --lint-only -Wall --top-module $$top rtl/top/rcb_host.vlt $(HOST_RTL) $(HOST_MODELS) || exit 1; \
	done
	verilator --binary --timing -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -CFLAGS -O1 --Mdir $(HOST_DIR)/obj -o ../tb_host \
	  --top-module tb_host rtl/top/rcb_host.vlt $(HOST_RTL) $(HOST_MODELS) $(HOST_TB) \
	  > $(HOST_DIR)/build.log 2>&1 || (tail -30 $(HOST_DIR)/build.log; exit 1)

# BANK
# Smoke test of one bank against simple models of the top's decision and record memories, bit exact
# against the reference model, at two and four lanes, at line rate and with segments back to back.
UNIT_BANK_DIR := build/unit_bank
UNIT_BANK_RTL := rtl/common/rcb_clock_gate.sv rtl/common/rcb_ram_seg.sv rtl/common/rcb_ram_sum.sv \
	$(sort $(wildcard rtl/bank/*.sv))
UNIT_BANK_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram_256x128.sv
UNIT_BANK_LINT := $(sort $(wildcard rtl/bank/*.vlt))
UNIT_BANK_TB := tb/unit/bank
UNIT_BANK_RUNS := gap=512,dec_latency=8,rec_latency=8 gap=512,dec_latency=24,rec_latency=24 \
	gap=128,dec_latency=24,rec_latency=24

.PHONY: unit-bank
unit-bank: $(UNIT_BANK_DIR)/lanes2/tb_bank $(UNIT_BANK_DIR)/lanes4/tb_bank
	for lanes in 2 4; do \
	  python3 $(UNIT_BANK_TB)/bank_cases.py --lanes $$lanes --out $(UNIT_BANK_DIR)/lanes$$lanes/cases \
	    > $(UNIT_BANK_DIR)/lanes$$lanes/cases.log || exit 1; \
	  for run in $(UNIT_BANK_RUNS); do \
	    echo "lanes $$lanes, $$run"; \
	    $(UNIT_BANK_DIR)/lanes$$lanes/tb_bank +cases=$(UNIT_BANK_DIR)/lanes$$lanes/cases $$(echo +$$run | sed 's/,/ +/g') \
	      > $(UNIT_BANK_DIR)/lanes$$lanes/run.log 2>&1; \
	    status=$$?; grep -v '^-' $(UNIT_BANK_DIR)/lanes$$lanes/run.log; [ $$status -eq 0 ] || exit 1; \
	  done; \
	done

.PRECIOUS: $(UNIT_BANK_DIR)/lanes%/rcb_pkg.sv
$(UNIT_BANK_DIR)/lanes%/rcb_pkg.sv: rtl/rcb_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

$(UNIT_BANK_DIR)/lanes%/tb_bank: $(UNIT_BANK_DIR)/lanes%/rcb_pkg.sv $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS) \
	  $(UNIT_BANK_LINT) $(UNIT_BANK_TB)/tb_bank.sv
	verilator --lint-only -Wall --top-module rcb_bank $(UNIT_BANK_LINT) $< $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --Mdir $(@D)/obj -o ../tb_bank --top-module tb_bank \
	  $(UNIT_BANK_LINT) $< $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS) $(UNIT_BANK_TB)/tb_bank.sv \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# TOP LEVEL
# Smoke test of rcb_top with the real banks, built and run at two and four lanes.
UNIT_TOP_DIR := build/unit_top
UNIT_TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
UNIT_TOP_MODELS := $(sort $(wildcard sim/models/*.sv))
UNIT_TOP_LINT := $(sort $(wildcard rtl/top/*.vlt rtl/bank/*.vlt))
UNIT_TOP_TB := tb/unit/top/tb_top.sv

.PHONY: unit-top
unit-top: $(UNIT_TOP_DIR)/lanes2/tb_top $(UNIT_TOP_DIR)/lanes4/tb_top
	for lanes in 2 4; do \
	  $(UNIT_TOP_DIR)/lanes$$lanes/tb_top +verilator+seed+$$lanes +verilator+rand+reset+2 \
	    > $(UNIT_TOP_DIR)/lanes$$lanes/run.log 2>&1; \
	  status=$$?; grep -v '^-' $(UNIT_TOP_DIR)/lanes$$lanes/run.log; [ $$status -eq 0 ] || exit 1; \
	done

.PRECIOUS: $(UNIT_TOP_DIR)/lanes%/rcb_pkg.sv
$(UNIT_TOP_DIR)/lanes%/rcb_pkg.sv: rtl/rcb_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

$(UNIT_TOP_DIR)/lanes%/tb_top: $(UNIT_TOP_DIR)/lanes%/rcb_pkg.sv $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_LINT) $(UNIT_TOP_TB)
	verilator --lint-only -Wall --top-module rcb_top $(UNIT_TOP_LINT) $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS)
	verilator --binary --timing -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --Mdir $(@D)/obj -o ../tb_top --top-module tb_top \
	  $(UNIT_TOP_LINT) $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_TB) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# Depth estimate of the estimate and inversion units at the slow corner: yosys, no wires.
# make -f tb/unit/unit.mk unit-estimate-depth DEPTH_VT=SLVT for the fastest cells.
DEPTH_VT ?= LVT
DEPTH_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DEPTH_LIB_DIR := $(ESTIMATE_DIR)/lib_$(DEPTH_VT)
DEPTH_LIBS := $(DEPTH_LIB_DIR)/SIMPLE.lib $(DEPTH_LIB_DIR)/AO.lib $(DEPTH_LIB_DIR)/OA.lib $(DEPTH_LIB_DIR)/INVBUF.lib

.PHONY: unit-estimate-depth
unit-estimate-depth: $(ESTIMATE_DIR)/lanes2/rcb_pkg.sv $(ESTIMATE_DIR)/lanes4/rcb_pkg.sv
	mkdir -p $(DEPTH_LIB_DIR)
	for kind in SIMPLE AO OA; do \
	  zcat $(DEPTH_KIT)/asap7sc7p5t_$${kind}_$(DEPTH_VT)_SS_nldm_211120.lib.gz > $(DEPTH_LIB_DIR)/$$kind.lib || exit 1; \
	done
	zcat $(DEPTH_KIT)/asap7sc7p5t_INVBUF_$(DEPTH_VT)_SS_nldm_220122.lib.gz > $(DEPTH_LIB_DIR)/INVBUF.lib
	for lanes in 2 4; do for top in rcb_est_loop rcb_est_drive rcb_estimate rcb_invert; do \
	  log=$(ESTIMATE_DIR)/depth_$${top}_$${lanes}_$(DEPTH_VT).log; \
	  DEPTH_TOP=$$top DEPTH_PACKAGE=$(ESTIMATE_DIR)/lanes$$lanes/rcb_pkg.sv DEPTH_LIBS="$(DEPTH_LIBS)" \
	  DEPTH_FLOPS=$(DEPTH_KIT)/asap7sc7p5t_SEQ_$(DEPTH_VT)_SS_nldm_220123.lib \
	    yosys -q -l $$log -c $(ESTIMATE_TB)/depth.tcl > /dev/null || exit 1; \
	  printf '%-13s LANES=%s %s: %4d cells deep, %s, %s cells\n' $$top $$lanes $(DEPTH_VT) \
	    $$(( $$(grep -c 'ABC: Path' $$log) - 1 )) "$$(grep -o 'Delay = *[0-9.]* ps' $$log | tail -1)" \
	    "$$(grep -E '^ +[0-9]+ +cells$$' $$log | tail -1 | awk '{print $$1}')"; \
	done; done
