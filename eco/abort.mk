# ECO 2: ERROR.ABORT
# Release 1.4's routed spare top gets the sticky abort bit in metal only. The RTL, bench, model and
# case changes are patches on top of ECO 1's, applied to a copy under build/abort/src.
ABORT_DIR := build/abort
ABORT_SRC := $(ABORT_DIR)/src
ABORT_PATCHES := $(ECO_PATCHES) eco/abort-rtl.patch eco/abort-bench.patch

$(ABORT_DIR)/stamps/src: FORCE
	$(call stamp,$@,$(ECO_BASE) $(ABORT_PATCHES),$(ECO_COPIED))
$(ABORT_SRC)/applied: $(ABORT_DIR)/stamps/src
	rm -rf $(ABORT_SRC) && mkdir -p $(ABORT_SRC)
	cp -r $(ECO_COPIED) $(ABORT_SRC)/
	for file in $(ABORT_PATCHES); do patch -d $(ABORT_SRC) -p1 -F 0 -s --no-backup-if-mismatch < $$file || exit 1; done
	find $(ABORT_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

.PHONY: abort-src abort-bench abort-model-test abort-unit
abort-src: $(ABORT_SRC)/applied

abort-bench: $(ABORT_SRC)/applied
	$(MAKE) --no-print-directory -C $(ABORT_SRC) -f tb/tb.mk bench

abort-model-test: $(ABORT_SRC)/applied
	$(MAKE) --no-print-directory -C $(ABORT_SRC) -f model/model.mk model-test

abort-unit: $(ABORT_SRC)/applied
	$(MAKE) --no-print-directory -C $(ABORT_SRC) -f tb/unit/unit.mk unit-host unit-floor

ifeq ($(VARIANT),spare)
# SYNTHESIS
# The patched top with release 1.4's top settings, for equivalence. The layout does not read it.
ABORT_TOP_RTL = $(subst $(ECO_SRC)/,$(ABORT_SRC)/,$(ECO_TOP_RTL))
ABORT_NETLIST := $(ABORT_DIR)/synth/rcb_top.v

$(ABORT_DIR)/stamps/synth $(ABORT_NETLIST): SYNTH_CLOCK_GATING = $(TOP_CLOCK_GATING)
$(ABORT_DIR)/stamps/synth $(ABORT_NETLIST): SYNTH_POWER_WEIGHT = $(TOP_POWER_WEIGHT)
$(ABORT_DIR)/stamps/synth $(ABORT_NETLIST): SYNTH_ACTIVITY = $(TOP_ACTIVITY)
$(ABORT_DIR)/stamps/synth $(ABORT_NETLIST): SYNTH_ACTIVITY_SCOPE = rcb_port_dump/bench/dut
$(ABORT_DIR)/stamps/synth: $(ABORT_SRC)/applied $(TOP_ACTIVITY) FORCE
	$(call stamp,$@,$(ABORT_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_ACTIVITY),$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(CORE_PERIOD_PS) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING) $(SYNTH_POWER_WEIGHT))
$(ABORT_NETLIST): $(ABORT_DIR)/stamps/synth
	$(call run_synth,rcb_top,$(ABORT_TOP_RTL),$(TOP_SDC),$(ABORT_DIR)/synth,$(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))),rcb_bank)

.PHONY: abort-synth
abort-synth: $(ABORT_NETLIST)

# LAYOUT
# Three sessions and a splice on release 1.4's routed top. The first moves spare pins between nets and
# writes the routing plan; the second, a scratch session, holds every other net as special wire and
# routes the plan's nets on M1 to M4; the splice puts that wiring into the first session's DEF; the
# third reads the result, checks its wiring and writes the stage's database.
ABORT_TOP_DIR := $(ABORT_DIR)/top
ABORT_START := $(TOP_DIR)/7_eco.odb
ABORT_TOP_NETLIST := $(TOP_NETLIST)
ABORT_TOP_SDC := $(TOP_SDC)
ABORT_TOP_FLOW := $(TOP_FLOW) flow/rcb_top/eco_metal.tcl
ABORT_HOOKS := $(sort $(wildcard tools/hooks/metal/*.tcl))

$(eval $(call pnr_stage,ABORT_TOP,8_abort_edit,flow/rcb_top/eco_abort.tcl,$(ABORT_START) $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS) ECO_START=$(abspath $(ABORT_START))))
$(eval $(call pnr_stage,ABORT_TOP,8_abort_route,flow/rcb_top/eco_abort_route.tcl,$(ABORT_TOP_DIR)/8_abort_edit.odb $(ABORT_HOOKS),$(TOP_BANK_VIEWS),$(ABORT_TOP_DIR)/8_abort_route.def))

$(ABORT_TOP_DIR)/stamps/8_abort_spliced: $(ABORT_TOP_DIR)/8_abort_route.def FORCE
	$(call stamp,$@,$(ABORT_TOP_DIR)/8_abort_edit.def $(ABORT_TOP_DIR)/8_abort_edit.routes $(ABORT_TOP_DIR)/8_abort_route.def flow/eco/splice_routes.py,)
$(ABORT_TOP_DIR)/8_abort_spliced.def: $(ABORT_TOP_DIR)/stamps/8_abort_spliced
	python3 flow/eco/splice_routes.py --edit $(ABORT_TOP_DIR)/8_abort_edit.def --routed $(ABORT_TOP_DIR)/8_abort_route.def \
	  --plan $(ABORT_TOP_DIR)/8_abort_edit.routes --out $@

$(eval $(call pnr_stage,ABORT_TOP,8_abort,flow/rcb_top/eco_abort_final.tcl,$(ABORT_TOP_DIR)/8_abort_spliced.def $(ABORT_HOOKS),$(TOP_BANK_VIEWS)))

.PHONY: abort-layout
abort-layout: $(ABORT_TOP_DIR)/8_abort.odb

# The ECO'd top under the names that its sign-off reads, and its GDS. Only the plan's nets may differ
# from release 1.4's routed DEF.
ABORT_FINAL := $(ABORT_TOP_DIR)/final/rcb_top
$(ABORT_FINAL).def: $(ABORT_TOP_DIR)/8_abort.odb
	python3 flow/eco/changed_nets.py --before $(TOP_DIR)/final/rcb_top.def --after $(ABORT_TOP_DIR)/8_abort.def \
	  --plan $(ABORT_TOP_DIR)/8_abort_edit.routes
	mkdir -p $(dir $@)
	for suffix in def odb v; do cp $(ABORT_TOP_DIR)/8_abort.$$suffix $(ABORT_FINAL).$$suffix; done

$(STREAM_DIR)/stamps/abort_top: $(ABORT_FINAL).def $(BANK_GDS) $(BANK_LEF) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(STREAM_SCRIPT),$(STREAM_TECH) $(KIT_GDS) $(KIT_LEFS) $(TOP_STREAM_LEFS) $(TOP_MACROS) $(BANK_MACROS))
$(ABORT_FINAL).gds: $(STREAM_DIR)/stamps/abort_top
	$(call stream,ABORT_TOP,rcb_top,$(TOP_STREAM_LEFS),$(BANK_GDS),$(TOP_MACROS) $(BANK_MACROS))

.PHONY: abort-final abort-gds
abort-final: $(ABORT_FINAL).def
abort-gds: $(ABORT_FINAL).gds

# EQUIVALENCE
# The ECO'd top's netlist against the patched RTL, with scan_en held low, the banks at their pins.
ABORT_EQUIV_DIR := $(ABORT_DIR)/equiv
.PHONY: abort-equiv
abort-equiv: EQUIV_CLOCKS := clk hclk
abort-equiv: $(ABORT_FINAL).def
	$(call run_equiv,rcb_top,$(ABORT_TOP_RTL),$(ABORT_FINAL).v,$(ABORT_EQUIV_DIR),$(SLOW_LIBS),$(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))),$(ABORT_DIR)/synth/stages,rcb_bank)

# SIGN-OFF
# The ECO's own configuration, then every project check again on the ECO'd top with the spare bank,
# the patched RTL for the four-state run, and the spare check told which spares the ECO used. Each
# check writes under build/abort/checks.
ABORT_FOURSTATE_FILES = $(ABORT_SRC)/rtl/rcb_pkg.sv $(sort $(wildcard $(ABORT_SRC)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ABORT_SRC)/rtl/bank/*.sv)) $(sort $(wildcard $(ABORT_SRC)/rtl/top/*.sv)) \
  $(sort $(wildcard sim/models/*.sv)) checks/fourstate_tb.sv
ABORT_CHECK_SETTINGS = TOP_FINAL=$(ABORT_FINAL) CHECKS_DIR=$(ABORT_DIR)/checks TOP_SIGNOFF=$(SIGNOFF_OUT)/rcb_top_abort \
  FOURSTATE_FILES="$(ABORT_FOURSTATE_FILES)" SPARE_USED=$(ABORT_TOP_DIR)/8_abort_edit.used
ABORT_CHECKS := check-scan check-fourstate check-flat-timing check-slvt check-outline check-ir-split check-spares

.PHONY: signoff-abort $(addprefix abort-,$(ABORT_CHECKS))
signoff-abort:
	signoff run signoff/rcb_top_abort.toml $(SIGNOFF_ARGS)

$(addprefix abort-,$(ABORT_CHECKS)): abort-%: $(ABORT_SRC)/applied
	$(MAKE) --no-print-directory $* $(ABORT_CHECK_SETTINGS)

SIGNOFF_ITEMS += signoff-abort $(addprefix abort-,$(ABORT_CHECKS))

# ENDPOINTS
# The worst setup and hold slack in the fan-out of every touched net, before and after the ECO, in both
# modes at SS and FF, one corner a session.
ENDPOINTS_DIR := $(ABORT_DIR)/endpoints
ABORT_TOUCHED = $(shell sed -n 's/^\(full\|keep\) \([^ ]*\).*/\2/p' $(ABORT_TOP_DIR)/8_abort_edit.routes)

# $(call endpoint_session,layout,name,mode,corner)
define endpoint_session
	$(call run_pnr,runs/eco_endpoints.tcl,$(ENDPOINTS_DIR)/$(2)_$(3)_$(4).log,VIEW_CORNER=$(4) $(TOP_BANK_VIEWS) \
	  ENDPOINT_DB=$(abspath $(1)) ENDPOINT_SDC=$(abspath constraints/rcb_top.$(3).sdc) ENDPOINT_NETS="$(ABORT_TOUCHED)" \
	  ENDPOINT_RESULT=$(abspath $(ENDPOINTS_DIR)/$(2)_$(3)_$(4).txt))
endef

.PHONY: abort-endpoint-report
abort-endpoint-report: $(ABORT_TOP_DIR)/8_abort.odb
	rm -rf $(ENDPOINTS_DIR) && mkdir -p $(ENDPOINTS_DIR)
	$(call endpoint_session,$(ABORT_START),release,func,slow)
	$(call endpoint_session,$(ABORT_START),release,func,fast)
	$(call endpoint_session,$(ABORT_START),release,shift,slow)
	$(call endpoint_session,$(ABORT_START),release,shift,fast)
	$(call endpoint_session,$(ABORT_TOP_DIR)/8_abort.odb,eco,func,slow)
	$(call endpoint_session,$(ABORT_TOP_DIR)/8_abort.odb,eco,func,fast)
	$(call endpoint_session,$(ABORT_TOP_DIR)/8_abort.odb,eco,shift,slow)
	$(call endpoint_session,$(ABORT_TOP_DIR)/8_abort.odb,eco,shift,fast)
	python3 runs/eco_endpoints.py --dir $(ENDPOINTS_DIR) | tee $(ENDPOINTS_DIR)/table.txt

# LAYERS
# Which GDS layers release 1.5's top changes against release 1.4's, for the hand-off. A report, not a
# sign-off check.
.PHONY: abort-layer-report
abort-layer-report: $(ABORT_FINAL).gds $(TOP_GDS)
	$(STREAM_PYTHON) flow/eco/layer_diff.py $(TOP_GDS) $(ABORT_FINAL).gds --top rcb_top --threads 4 | tee $(ABORT_DIR)/layers.txt

# PICTURE
# The spine around the register file, with the spares that the fix used ringed in yellow.
ABORT_PICTURE_AREA := 118 168 146 236
.PHONY: abort-picture
abort-picture: $(ABORT_FINAL).def
	LEFS="$(KIT_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(BANK_LEF)" DEF_FILE=$(ABORT_FINAL).def \
	  IMAGE=$(ABORT_TOP_DIR)/final/rcb_top_eco.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_eco.tcl > $(ABORT_TOP_DIR)/logs/picture.log 2>&1
	convert $(ABORT_TOP_DIR)/final/rcb_top_eco.png -fill none -stroke yellow -strokewidth 4 -draw "$$(python3 flow/picture_marks.py \
	  --def $(ABORT_FINAL).def --used $(ABORT_TOP_DIR)/8_abort_edit.used --area $(ABORT_PICTURE_AREA) --resolution 0.035 --radius 0.8 \
	  | paste -sd ' ' -)" -resize 50% -strip doc/images/rcb_top_abort.png

# VIEWS
# The ECO'd top's own views for release 1.5's hand-off, one corner a session.
ABORT_TOP_VIEWS := $(ABORT_TOP_DIR)/abstract
ABORT_VIEW_SETTINGS := $(TOP_BANK_VIEWS) EXTRA_TYPICAL_LIBS=$(abspath $(BANK_VIEWS)/rcb_bank_tt.lib) ABSTRACT_FROM=8_abort
$(eval $(call pnr_stage,ABORT_TOP,abstract_ss,flow/rcb_top/abstract.tcl,$(ABORT_TOP_DIR)/8_abort.odb $(TOP_VIEW_FILES),$(ABORT_VIEW_SETTINGS) VIEW_CORNER=slow,$(ABORT_TOP_VIEWS)/rcb_top_ss.lib))
$(eval $(call pnr_stage,ABORT_TOP,abstract_tt,flow/rcb_top/abstract.tcl,$(ABORT_TOP_DIR)/8_abort.odb $(TOP_VIEW_FILES) $(BANK_VIEWS)/rcb_bank_tt.lib,$(ABORT_VIEW_SETTINGS) VIEW_CORNER=typical,$(ABORT_TOP_VIEWS)/rcb_top_tt.lib))
$(eval $(call pnr_stage,ABORT_TOP,abstract_ff,flow/rcb_top/abstract.tcl,$(ABORT_TOP_DIR)/8_abort.odb $(TOP_VIEW_FILES),$(ABORT_VIEW_SETTINGS) VIEW_CORNER=fast,$(ABORT_TOP_VIEWS)/rcb_top_ff.lib))
$(ABORT_TOP_VIEWS)/rcb_top.lef: $(ABORT_TOP_VIEWS)/rcb_top_ss.lib
endif
