# ECO 1: FLOOR_COUNT
# The released RTL, bench, model and cases stay as they are. The ECO's changes are patches, applied to
# a copy under build/eco/src after the protocol checks' patches, which its synthesis, bench and sign-off
# read.
# A variant's top reads the same copy.
ECO_DIR := $(if $(VARIANT),build,$(BUILD_ROOT))/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(PROTOCOL_PATCHES) eco/floor-count-rtl.patch eco/floor-count-bench.patch eco/floor-count-unit.patch
ECO_BASE := $(sort $(shell find rtl tb model tests sim -type f ! -name '*.pyc'))
ECO_COPIED := rtl tb model tests sim

$(ECO_DIR)/stamps/src: FORCE
	$(call stamp,$@,$(ECO_BASE) $(ECO_PATCHES),$(ECO_COPIED))
$(ECO_SRC)/applied: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -F 0 -s --no-backup-if-mismatch < $$file || exit 1; done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

.PHONY: eco-src eco-bench eco-model-test eco-unit
eco-src: $(ECO_SRC)/applied

# The patched bench and model run inside the copy, with their own build folders there.
eco-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/tb.mk bench

eco-model-test: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk model-test

# The floor counter on its own ports, for the cases that the top's ports cannot reach, and the register
# file's host bench with FLOOR_COUNT at 0x03C.
eco-unit: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/unit/unit.mk unit-floor unit-host

# SYNTHESIS
# The patched top, with the released script and settings. The banks are not touched.
ECO_TOP_RTL = $(ECO_SRC)/rtl/rcb_pkg.sv $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) $(ECO_SRC)/rtl/bank/rcb_bank.sv
ECO_NETLIST := $(ECO_DIR)/synth/rcb_top.v

$(ECO_DIR)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SYNTH_LIBS) $(SYNTH_DONT_USE))
$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	$(call run_synth,rcb_top,$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_DIR)/synth,$(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))),rcb_bank)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# LAYOUT
# One scripted stage on the released routed top: the target netlist comes in, the new cells are placed
# with every other cell locked, the new flops join existing clock leaves and a scan chain, and only the
# changed nets are routed.
ECO_TOP_DIR := $(ECO_DIR)/top
ECO_START := $(TOP_DIR)/7_eco.odb
ECO_TARGET := $(ECO_DIR)/target.v
ECO_TOP_NETLIST := $(ECO_TARGET)
ECO_TOP_SDC := $(TOP_SDC)
ECO_TOP_FLOW := $(TOP_FLOW)

$(ECO_DIR)/stamps/target: $(ECO_NETLIST) $(TOP_DIR)/7_eco.odb FORCE
	$(call stamp,$@,$(ECO_NETLIST) $(TOP_DIR)/7_eco.v flow/eco/target_netlist.py,)
$(ECO_TARGET): $(ECO_DIR)/stamps/target
	python3 flow/eco/target_netlist.py --synth $(ECO_NETLIST) --layout $(TOP_DIR)/7_eco.v --out $@ > $(ECO_DIR)/target.log
	head -1 $(ECO_DIR)/target.log

$(eval $(call pnr_stage,ECO_TOP,8_floor,flow/rcb_top/eco_floor.tcl,$(ECO_TARGET) $(ECO_START) $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS) ECO_START=$(abspath $(ECO_START)) ECO_TARGET=$(abspath $(ECO_TARGET))))

.PHONY: eco-layout
eco-layout: $(ECO_TOP_DIR)/8_floor.odb

# The ECO'd top under the names that its sign-off reads, and its GDS.
ECO_FINAL := $(ECO_TOP_DIR)/final/rcb_top
$(ECO_FINAL).def: $(ECO_TOP_DIR)/8_floor.odb
	mkdir -p $(dir $@)
	for suffix in def odb v; do cp $(ECO_TOP_DIR)/8_floor.$$suffix $(ECO_FINAL).$$suffix; done

$(STREAM_DIR)/stamps/eco_top: $(ECO_FINAL).def $(BANK_GDS) $(BANK_LEF) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(STREAM_SCRIPT),$(STREAM_TECH) $(KIT_GDS) $(KIT_LEFS) $(TOP_STREAM_LEFS) $(TOP_MACROS) $(BANK_MACROS))
$(ECO_FINAL).gds: $(STREAM_DIR)/stamps/eco_top
	$(call stream,ECO_TOP,rcb_top,$(TOP_STREAM_LEFS),$(BANK_GDS),$(TOP_MACROS) $(BANK_MACROS))

.PHONY: eco-final eco-gds
eco-final: $(ECO_FINAL).def
eco-gds: $(ECO_FINAL).gds

# EQUIVALENCE
# The ECO'd top's netlist, scan stitched, against the patched RTL, with scan_en held low. The banks are
# compared at their pins.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_NETLIST := $(ECO_FINAL).v
.PHONY: eco-equiv
eco-equiv: EQUIV_CLOCKS := clk hclk
eco-equiv: $(ECO_FINAL).def
	$(call run_equiv,rcb_top,$(ECO_TOP_RTL),$(ECO_EQUIV_NETLIST),$(ECO_EQUIV_DIR),$(SLOW_LIBS),$(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))),$(ECO_DIR)/synth/stages,rcb_bank)

# SIGN-OFF
# The ECO's own configuration, then every project check again on the ECO'd top, with the patched RTL
# for the four-state run. Each check writes under build/eco/checks.
ECO_FOURSTATE_FILES = $(ECO_SRC)/rtl/rcb_pkg.sv $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/bank/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) \
  $(sort $(wildcard sim/models/*.sv)) checks/fourstate_tb.sv
ECO_CHECK_SETTINGS = TOP_FINAL=$(ECO_FINAL) CHECKS_DIR=$(ECO_DIR)/checks TOP_SIGNOFF=$(SIGNOFF_OUT)/rcb_top_floor \
  FOURSTATE_FILES="$(ECO_FOURSTATE_FILES)"
ECO_CHECKS := check-scan check-fourstate check-flat-timing check-slvt check-outline check-ir-split

.PHONY: signoff-eco $(addprefix eco-,$(ECO_CHECKS))
signoff-eco:
	signoff run signoff/rcb_top_floor.toml $(SIGNOFF_ARGS)

$(addprefix eco-,$(ECO_CHECKS)): eco-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $* $(ECO_CHECK_SETTINGS)

ifeq ($(VARIANT),)
SIGNOFF_ITEMS += signoff-eco $(addprefix eco-,$(ECO_CHECKS))
else ifeq ($(filter narrow 1000,$(VARIANT)),)
# A variant's top has the ECO's function, so its four-state run reads the patched RTL. The narrow
# derivative's and the 1 GHz grade's read ECO 2's copy (checks.mk).
FOURSTATE_FILES = $(ECO_FOURSTATE_FILES)
endif

# VIEWS
# The ECO'd top's own views for release 1.1's hand-off, one corner a session as for the release.
ECO_TOP_VIEWS := $(ECO_TOP_DIR)/abstract
ECO_VIEW_SETTINGS := $(TOP_BANK_VIEWS) EXTRA_TYPICAL_LIBS=$(abspath $(BANK_VIEWS)/rcb_bank_tt.lib) ABSTRACT_FROM=8_floor
$(eval $(call pnr_stage,ECO_TOP,abstract_ss,flow/rcb_top/abstract.tcl,$(ECO_TOP_DIR)/8_floor.odb $(TOP_VIEW_FILES),$(ECO_VIEW_SETTINGS) VIEW_CORNER=slow,$(ECO_TOP_VIEWS)/rcb_top_ss.lib))
$(eval $(call pnr_stage,ECO_TOP,abstract_tt,flow/rcb_top/abstract.tcl,$(ECO_TOP_DIR)/8_floor.odb $(TOP_VIEW_FILES) $(BANK_VIEWS)/rcb_bank_tt.lib,$(ECO_VIEW_SETTINGS) VIEW_CORNER=typical,$(ECO_TOP_VIEWS)/rcb_top_tt.lib))
$(eval $(call pnr_stage,ECO_TOP,abstract_ff,flow/rcb_top/abstract.tcl,$(ECO_TOP_DIR)/8_floor.odb $(TOP_VIEW_FILES),$(ECO_VIEW_SETTINGS) VIEW_CORNER=fast,$(ECO_TOP_VIEWS)/rcb_top_ff.lib))
$(ECO_TOP_VIEWS)/rcb_top.lef: $(ECO_TOP_VIEWS)/rcb_top_ss.lib

# CLOCK LEAVES
# The arrival at the released sinks of every clock leaf that took a new flop, before and after the
# ECO, at SS and FF, one corner a session.
LEAVES_DIR := $(ECO_DIR)/leaves
ECO_LEAVES = $(shell sed -n 's/^eco: .* clocked from \([^ ]*\) .*/\1/p' $(ECO_TOP_DIR)/logs/8_floor.log | sort -u)

# $(call leaves_session,layout,name,corner)
define leaves_session
	$(call run_pnr,runs/eco_leaves.tcl,$(LEAVES_DIR)/$(2)_$(3).log,VIEW_CORNER=$(3) $(TOP_BANK_VIEWS) SDC_FILE=$(abspath $(TOP_SDC)) \
	  LEAVES_DB=$(abspath $(1)) LEAVES_NETS="$(ECO_LEAVES)" LEAVES_RESULT=$(abspath $(LEAVES_DIR)/$(2)_$(3).txt))
endef

.PHONY: eco-leaf-report
eco-leaf-report: $(ECO_TOP_DIR)/8_floor.odb
	rm -rf $(LEAVES_DIR) && mkdir -p $(LEAVES_DIR)
	$(call leaves_session,$(ECO_START),release,slow)
	$(call leaves_session,$(ECO_START),release,fast)
	$(call leaves_session,$(ECO_TOP_DIR)/8_floor.odb,eco,slow)
	$(call leaves_session,$(ECO_TOP_DIR)/8_floor.odb,eco,fast)
	@printf '%-22s %5s %5s %7s %7s %7s %7s\n' leaf pins flops ss_1.0 ss_1.1 ff_1.0 ff_1.1
	@join $(LEAVES_DIR)/release_slow.txt $(LEAVES_DIR)/eco_slow.txt | join - $(LEAVES_DIR)/release_fast.txt | join - $(LEAVES_DIR)/eco_fast.txt \
	  | awk '{printf "%-22s %5s %5s %7s %7s %7s %7s\n", $$1, $$5, $$6, $$4, $$7, $$10, $$13}'
