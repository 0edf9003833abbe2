# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# $(call cell_libs,corner,vts)
cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Synthesis maps to RVT and LVT. SLVT is left to timing repair in the layout.
SYNTH_LIBS := $(call cell_libs,SS,RVT LVT)
SLOW_LIBS := $(call cell_libs,SS,RVT LVT SLVT)
FAST_LIBS := $(call cell_libs,FF,RVT LVT SLVT)
TYPICAL_LIBS := $(call cell_libs,TT,RVT LVT SLVT)

# Cells kept out: the platform's small drives (congestion), flops without a scan twin or with the other
# edge, latches, and the DC variants of the clock gate. Scan flops come in by swap only.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC* SDFL*
SYNTH_DONT_USE := $(DONT_USE_COMMON) SDFH*
PNR_DONT_USE := $(DONT_USE_COMMON)

macro_lib = $(LIB_DIR)/$(1).lib

export PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS
export DONT_USE := $(PNR_DONT_USE)

# STAMPS
# A stamp holds a hash of its inputs' content and settings. It is rewritten only when the hash changes,
# so a stage runs again only when something it reads has changed.
# $(call stamp,stamp file,input files,settings)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(strip $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl)
HOOK_FILES := $(wildcard tools/hooks/*.tcl)

.PHONY: FORCE
FORCE:

# LANES
# make LANES=4 ... builds both levels from a copy of the package with that lane count, under build/lanes/.
LANES_DIR := build/lanes
ifneq ($(LANES),)
PACKAGE := $(LANES_DIR)/$(LANES)/rcb_pkg.sv
BUILD_ROOT := $(LANES_DIR)/$(LANES)
else
PACKAGE := rtl/rcb_pkg.sv
BUILD_ROOT := build
endif

# VARIANTS
# A variant builds both levels again from the released RTL (the top from the ECO 1 copy, so that it has
# release 1.1's function) under a build folder of its own, with the settings below. make GRADE=900 is
# the 900 MHz speed grade; make VARIANT=lp is the 800 MHz low-power build.
VARIANT ?= $(GRADE)

# make GRADE=900 ... builds at that grade's core period, under build/grade900/. The constraints read the
# period from CORE_PERIOD_PS.
GRADE_PERIOD_PS.900 := 1111
GRADE_PERIOD_PS.1000 := 1000
ifneq ($(GRADE),)
ifeq ($(GRADE_PERIOD_PS.$(GRADE)),)
$(error no core period for speed grade $(GRADE))
endif
BUILD_ROOT := build/grade$(GRADE)
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS.$(GRADE))
SYNTH_EFFORT := high
# Flat timing read the bank's loop 9 ps worse than the bank alone, so the bank keeps that margin.
BANK_VARIANT_SETTINGS := SETUP_MARGIN=10
endif

# The 1 GHz grade is release 1.5's function (the top from the ECO 2 copy) with release 1.3's clock gating
# and release 1.4's spare cells, laid out again in release 1.0's outline (Speed grade 1 GHz in the plan).
ifeq ($(GRADE),1000)
BANK_CLOCK_GATING := 16
TOP_POWER_WEIGHT := 10
BANK_VARIANT_SETTINGS := SETUP_MARGIN=10 BANK_OUTLINE_UM="123.12 153.36"
endif

# make VARIANT=lp ... builds at 800 MHz under build/lp/, in release 1.0's outline, for less power.
# make VARIANT=spare ... is the same build under build/spare/ with spare cells at both levels.
ifneq ($(filter lp spare,$(VARIANT)),)
BUILD_ROOT := build/$(VARIANT)
BANK_CLOCK_GATING := 16
TOP_POWER_WEIGHT := 10
BANK_VARIANT_SETTINGS := SETUP_MARGIN=10 BANK_OUTLINE_UM="123.12 153.36"
endif

# make VARIANT=narrow ... is the derivative for a slot at most 285 um wide: release 1.5's function (the
# top from the ECO 2 copy) laid out again under build/narrow/ with the spare build's settings, in a
# narrower and taller outline (Narrow outline in the plan).
ifeq ($(VARIANT),narrow)
BUILD_ROOT := build/narrow
BANK_CLOCK_GATING := 16
TOP_POWER_WEIGHT := 10
BANK_VARIANT_SETTINGS := SETUP_MARGIN=10 BANK_OUTLINE_UM="114.48 162.00"
endif

# make VARIANT=sram256 ... is the derivative for a chip whose memory set has the 256 x 256 macro and no
# 256 x 128: release 1.5's function with each bank's sum memory in two wide macros (the patched copy
# under build/sram256/src), the bank laid out again under build/sram256/ in release 1.4's outline with
# the spare build's settings, and release 1.5's routed top around it (Sum memory of 256 x 256 in the
# plan).
ifeq ($(VARIANT),sram256)
BUILD_ROOT := build/sram256
BANK_CLOCK_GATING := 16
TOP_POWER_WEIGHT := 10
SUM_MACRO := fakeram7_256x256
BANK_VARIANT_SETTINGS := SETUP_MARGIN=10 BANK_OUTLINE_UM="123.12 153.36" SUM_MACRO=$(SUM_MACRO)
BANK_RTL = $(SRAM256_BANK_RTL)
BANK_RTL_INPUTS = build/sram256/src/applied
endif

# SPARE CELLS
# The kit of a cluster, the tiles that get one, and the control units that get one more each.
SPARE_KIT := flow/spare_kit.txt
BANK_SPARE_UNITS := u_ctrl u_drain u_prefetch
TOP_SPARE_UNITS := u_host.u_regs u_window u_drain_seq u_host.u_front
TOP_SPARE_CLOCKS := u_host.u_front=hclk
BANK_SPARES := SPARE_KIT=$(abspath $(SPARE_KIT)) SPARE_TILE_UM="30 30" SPARE_CONTROL_UNITS="$(BANK_SPARE_UNITS)"
TOP_SPARES := SPARE_KIT=$(abspath $(SPARE_KIT)) SPARE_TILE_UM="26 48" SPARE_CONTROL_UNITS="$(TOP_SPARE_UNITS)" \
  SPARE_CONTROL_CLOCKS="$(TOP_SPARE_CLOCKS)" SPARE_BETWEEN=rcb_bank
ifneq ($(filter spare narrow sram256 1000,$(VARIANT)),)
SPARE_FILES := $(SPARE_KIT)
BANK_VARIANT_SETTINGS += $(BANK_SPARES)
TOP_VARIANT_SETTINGS := $(TOP_SPARES)
endif
# In the narrow top the front end runs about 95 um along the strip beside the decision memory, so it gets
# two hclk clusters, one for each half (Narrow outline in the plan).
ifeq ($(VARIANT),narrow)
TOP_VARIANT_SETTINGS += SPARE_CONTROL_SPLIT=u_host.u_front
endif

$(LANES_DIR)/%/rcb_pkg.sv: rtl/rcb_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$*;/' $< > $@
	grep -q "LANES = $*;" $@

# LAYOUT STAGES
# $(call pnr_stage,level,stage,script,inputs,settings[,target])
define pnr_stage
$$($(1)_DIR)/stamps/$(2): $(4) FORCE
	$$(call stamp,$$@,$(3) $(4) $$($(1)_FLOW) $$(FLOW_LIB) $$(HOOK_FILES) $$($(1)_SDC) $$(SPARE_FILES),$(5) $$($(1)_VARIANT_SETTINGS) $$(DONT_USE) $$(SLOW_LIBS) $$(FAST_LIBS) $$(CORE_PERIOD_PS))
$(if $(6),$(6),$$($(1)_DIR)/$(2).odb): $$($(1)_DIR)/stamps/$(2)
	@echo "== $(1) $(2)"
	$$(call run_pnr,$(3),$$($(1)_DIR)/logs/$(2).log,BUILD_DIR=$$(abspath $$($(1)_DIR)) NETLIST=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) $(5) $$($(1)_VARIANT_SETTINGS))
	touch $$@
endef

# BANK
BANK_DIR := $(BUILD_ROOT)/bank
BANK_RTL ?= $(PACKAGE) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
BANK_RTL_INPUTS ?= $(BANK_RTL)
BANK_SDC := constraints/rcb_bank.func.sdc
SUM_MACRO ?= fakeram_256x128
BANK_MACROS := $(SUM_MACRO) fakeram7_128x64
BANK_NETLIST := $(BANK_DIR)/synth/rcb_bank.v
BANK_FLOW := flow/rcb_bank/setup.tcl

$(BANK_DIR)/stamps/synth $(BANK_NETLIST): SYNTH_CLOCK_GATING = $(BANK_CLOCK_GATING)
$(BANK_DIR)/stamps/synth: $(BANK_RTL_INPUTS) FORCE
	$(call stamp,$@,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(CORE_PERIOD_PS) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING))
$(BANK_NETLIST): $(BANK_DIR)/stamps/synth
	$(call run_synth,rcb_bank,$(BANK_RTL),$(BANK_SDC),$(BANK_DIR)/synth,$(foreach m,$(BANK_MACROS),$(call macro_lib,$(m))),)

$(eval $(call pnr_stage,BANK,2_floorplan,flow/rcb_bank/floorplan.tcl,$(BANK_NETLIST)))
$(eval $(call pnr_stage,BANK,3_pdn,flow/rcb_bank/pdn.tcl,$(BANK_DIR)/2_floorplan.odb))
$(eval $(call pnr_stage,BANK,4_1_global,flow/rcb_bank/place.tcl,$(BANK_DIR)/3_pdn.odb,PLACE_STEP=global))
$(eval $(call pnr_stage,BANK,4_place,flow/rcb_bank/place.tcl,$(BANK_DIR)/4_1_global.odb,PLACE_STEP=detail))
$(eval $(call pnr_stage,BANK,5_cts,flow/rcb_bank/cts.tcl,$(BANK_DIR)/4_place.odb))
$(eval $(call pnr_stage,BANK,6_route,flow/rcb_bank/route.tcl,$(BANK_DIR)/5_cts.odb))
$(eval $(call pnr_stage,BANK,7_eco,flow/rcb_bank/eco.tcl,$(BANK_DIR)/6_route.odb))

# The top is built on the bank's hand-off views, written from the routed bank with extracted parasitics,
# one corner a session. BANK_ABSTRACT_FROM=5_cts starts the top before the bank is routed, on placement
# estimates (runs/views-01.rst: those put the clock latency 23 ps high and the port setup up to 107 ps low).
BANK_ABSTRACT_FROM ?= 7_eco
BANK_VIEWS := $(BANK_DIR)/abstract
BANK_VIEW_FILES := $(foreach corner,ss tt ff,$(BANK_VIEWS)/rcb_bank_$(corner).lib)
$(eval $(call pnr_stage,BANK,abstract_ss,flow/rcb_bank/abstract.tcl,$(BANK_DIR)/$(BANK_ABSTRACT_FROM).odb,ABSTRACT_FROM=$(BANK_ABSTRACT_FROM) VIEW_CORNER=slow,$(BANK_VIEWS)/rcb_bank_ss.lib))
$(eval $(call pnr_stage,BANK,abstract_tt,flow/rcb_bank/abstract.tcl,$(BANK_DIR)/$(BANK_ABSTRACT_FROM).odb,ABSTRACT_FROM=$(BANK_ABSTRACT_FROM) VIEW_CORNER=typical,$(BANK_VIEWS)/rcb_bank_tt.lib))
$(eval $(call pnr_stage,BANK,abstract_ff,flow/rcb_bank/abstract.tcl,$(BANK_DIR)/$(BANK_ABSTRACT_FROM).odb,ABSTRACT_FROM=$(BANK_ABSTRACT_FROM) VIEW_CORNER=fast,$(BANK_VIEWS)/rcb_bank_ff.lib))

# The last stage is the level's final layout, under the names that sign-off reads.
$(BANK_DIR)/final/rcb_bank.def: $(BANK_DIR)/7_eco.odb
	mkdir -p $(dir $@)
	for suffix in def odb v; do cp $(BANK_DIR)/7_eco.$$suffix $(BANK_DIR)/final/rcb_bank.$$suffix; done

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco bank-abstract bank-final
bank-synth: $(BANK_NETLIST)
bank-floorplan: $(BANK_DIR)/3_pdn.odb
bank-global: $(BANK_DIR)/4_1_global.odb
bank-place: $(BANK_DIR)/4_place.odb
bank-cts: $(BANK_DIR)/5_cts.odb
bank-route: $(BANK_DIR)/6_route.odb
bank-eco: $(BANK_DIR)/7_eco.odb
bank-final: $(BANK_DIR)/final/rcb_bank.def
bank-abstract: $(BANK_VIEW_FILES)

# TOP
TOP_DIR := $(BUILD_ROOT)/top
ifneq ($(filter narrow 1000,$(VARIANT)),)
TOP_RTL = $(subst build/eco/src/,build/abort/src/,$(ECO_TOP_RTL))
TOP_RTL_INPUTS = build/abort/src/applied
ACTIVITY_SRC := build/abort/src
else ifneq ($(VARIANT),)
TOP_RTL = $(ECO_TOP_RTL)
TOP_RTL_INPUTS = build/eco/src/applied
endif
ACTIVITY_SRC ?= build/eco/src
TOP_RTL ?= $(PACKAGE) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/bank/rcb_bank.sv
TOP_RTL_INPUTS ?= $(TOP_RTL)
TOP_SDC := constraints/rcb_top.func.sdc
TOP_MACROS := fakeram7_2048x39 fakeram_256x64
TOP_NETLIST := $(TOP_DIR)/synth/rcb_top.v
TOP_FLOW := flow/rcb_top/setup.tcl
BANK_LEF := $(BANK_VIEWS)/rcb_bank.lef
BANK_SLOW_LIB := $(BANK_VIEWS)/rcb_bank_ss.lib
BANK_FAST_LIB := $(BANK_VIEWS)/rcb_bank_ff.lib

# PORT ACTIVITY
# With a power weight, the top's synthesis reads the ports of the top bench's workload run, the run whose
# activity gives sign-off's power.
TOP_ACTIVITY := $(if $(TOP_POWER_WEIGHT),$(TOP_DIR)/activity/rcb_top.vcd)
ACTIVITY_DESIGN := $(if $(filter narrow 1000,$(VARIANT)),designs/rcb_top_abort.json,designs/rcb_top_floor.json)
TOP_ACTIVITY_RUN := +test=workload +cases=$(ACTIVITY_SRC)/tests/cases +period_ns=1.25
$(TOP_DIR)/activity/rcb_top.vcd: $(ACTIVITY_SRC)/applied flow/power/port_dump.sv $(ACTIVITY_DESIGN) tools/tools.mk
	mkdir -p $(dir $@)
	python3 -c "import json, sys; d = json.load(open('$(ACTIVITY_DESIGN)')); print('\n'.join(d['files'] + d['bench']['files'] + sys.argv[1:]))" \
	  $(sort $(wildcard sim/models/*.sv)) flow/power/port_dump.sv > $(dir $@)rcb_top.f
	$(call run_port_dump,$(dir $@)rcb_top.f,$(ACTIVITY_SRC)/tb,rcb_tb,$@,$(dir $@)rcb_top.log,$(TOP_ACTIVITY_RUN))

$(TOP_DIR)/stamps/synth $(TOP_NETLIST): SYNTH_CLOCK_GATING = $(TOP_CLOCK_GATING)
$(TOP_DIR)/stamps/synth $(TOP_NETLIST): SYNTH_POWER_WEIGHT = $(TOP_POWER_WEIGHT)
$(TOP_DIR)/stamps/synth $(TOP_NETLIST): SYNTH_ACTIVITY = $(TOP_ACTIVITY)
$(TOP_DIR)/stamps/synth $(TOP_NETLIST): SYNTH_ACTIVITY_SCOPE = rcb_port_dump/bench/dut
$(TOP_DIR)/stamps/synth: $(TOP_RTL_INPUTS) $(TOP_ACTIVITY) FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_ACTIVITY),$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(CORE_PERIOD_PS) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING) $(SYNTH_POWER_WEIGHT))
$(TOP_NETLIST): $(TOP_DIR)/stamps/synth
	$(call run_synth,rcb_top,$(TOP_RTL),$(TOP_SDC),$(TOP_DIR)/synth,$(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))),rcb_bank)

# Every top stage reads the bank's views, so each is redone when their content changes.
TOP_VIEW_FILES := $(BANK_LEF) $(BANK_SLOW_LIB) $(BANK_FAST_LIB)
TOP_BANK_VIEWS := EXTRA_LEFS=$(abspath $(BANK_LEF)) EXTRA_SLOW_LIBS=$(abspath $(BANK_SLOW_LIB)) EXTRA_FAST_LIBS=$(abspath $(BANK_FAST_LIB))
$(eval $(call pnr_stage,TOP,2_floorplan,flow/rcb_top/floorplan.tcl,$(TOP_NETLIST) $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS)))
$(eval $(call pnr_stage,TOP,3_pdn,flow/rcb_top/pdn.tcl,$(TOP_DIR)/2_floorplan.odb $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS)))
$(eval $(call pnr_stage,TOP,4_1_global,flow/rcb_top/place.tcl,$(TOP_DIR)/3_pdn.odb $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS) PLACE_STEP=global))
$(eval $(call pnr_stage,TOP,4_place,flow/rcb_top/place.tcl,$(TOP_DIR)/4_1_global.odb $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS) PLACE_STEP=detail))
$(eval $(call pnr_stage,TOP,5_cts,flow/rcb_top/cts.tcl,$(TOP_DIR)/4_place.odb $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS)))
$(eval $(call pnr_stage,TOP,6_route,flow/rcb_top/route.tcl,$(TOP_DIR)/5_cts.odb $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS)))
$(eval $(call pnr_stage,TOP,7_eco,flow/rcb_top/eco.tcl,$(TOP_DIR)/6_route.odb $(TOP_VIEW_FILES),$(TOP_BANK_VIEWS)))

# The slow session writes the LEF too.
$(BANK_LEF): $(BANK_SLOW_LIB)

# The top's own views, for the chip's integration, from its routed layout.
TOP_VIEWS := $(TOP_DIR)/abstract
TOP_VIEW_SETTINGS := $(TOP_BANK_VIEWS) EXTRA_TYPICAL_LIBS=$(abspath $(BANK_VIEWS)/rcb_bank_tt.lib) ABSTRACT_FROM=7_eco
$(eval $(call pnr_stage,TOP,abstract_ss,flow/rcb_top/abstract.tcl,$(TOP_DIR)/7_eco.odb $(TOP_VIEW_FILES),$(TOP_VIEW_SETTINGS) VIEW_CORNER=slow,$(TOP_VIEWS)/rcb_top_ss.lib))
$(eval $(call pnr_stage,TOP,abstract_tt,flow/rcb_top/abstract.tcl,$(TOP_DIR)/7_eco.odb $(TOP_VIEW_FILES) $(BANK_VIEWS)/rcb_bank_tt.lib,$(TOP_VIEW_SETTINGS) VIEW_CORNER=typical,$(TOP_VIEWS)/rcb_top_tt.lib))
$(eval $(call pnr_stage,TOP,abstract_ff,flow/rcb_top/abstract.tcl,$(TOP_DIR)/7_eco.odb $(TOP_VIEW_FILES),$(TOP_VIEW_SETTINGS) VIEW_CORNER=fast,$(TOP_VIEWS)/rcb_top_ff.lib))
TOP_VIEW_LIBS := $(foreach corner,ss tt ff,$(TOP_VIEWS)/rcb_top_$(corner).lib)

$(TOP_DIR)/final/rcb_top.def: $(TOP_DIR)/7_eco.odb
	mkdir -p $(dir $@)
	for suffix in def odb v; do cp $(TOP_DIR)/7_eco.$$suffix $(TOP_DIR)/final/rcb_top.$$suffix; done

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final layouts
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/3_pdn.odb
top-global: $(TOP_DIR)/4_1_global.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/7_eco.odb
top-final: $(TOP_DIR)/final/rcb_top.def

# Both levels' final layouts and the bank's views, which sign-off reads.
layouts: bank-final bank-abstract top-final

# EQUIVALENCE
# The placed netlist, with its scan chains, against the RTL, with scan_en held low.
BANK_EQUIV_DIR := $(BANK_DIR)/equiv
EQUIV_CLOCKS := clk
.PHONY: bank-equiv
bank-equiv: $(BANK_DIR)/4_1_global.odb
	$(call run_equiv,rcb_bank,$(BANK_RTL),$(BANK_DIR)/4_1_global.v,$(BANK_EQUIV_DIR),$(SLOW_LIBS),$(foreach m,$(BANK_MACROS),$(call macro_lib,$(m))),$(BANK_DIR)/synth/stages)

# LANE COUNT
# The first synthesis of each level at both lane counts.
.PHONY: lanes-count
lanes-count:
	for lanes in 2 4; do $(MAKE) --no-print-directory LANES=$$lanes bank-synth top-synth > /dev/null || exit 1; done
	@for lanes in 2 4; do for level in bank top; do \
	  printf "LANES=%s %-4s " $$lanes $$level; grep -ho "FLOW-040\] [0-9]* cells" $(LANES_DIR)/$$lanes/$$level/synth/synth.log; \
	done; done

# A script of one's own in a layout session with a level's settings: make pnr-script LEVEL=BANK SCRIPT=file
.PHONY: pnr-script
pnr-script:
	$(call run_pnr,$(SCRIPT),$($(LEVEL)_DIR)/logs/script.log,BUILD_DIR=$(abspath $($(LEVEL)_DIR)) NETLIST=$(abspath $($(LEVEL)_NETLIST)) SDC_FILE=$(abspath $($(LEVEL)_SDC)) $(if $(filter TOP,$(LEVEL)),$(TOP_BANK_VIEWS)))

# CI
# The bank through global placement, held to its constraints in both modes, macro rules and supplies,
# then the placed netlist against the RTL.
# $(call flow_check,level,mode,sdc)
define flow_check
	$(call run_pnr,flow/rcb_$(1)/check.tcl,build/$(1)/logs/flow_check_$(2).log,BUILD_DIR=$(abspath build/$(1)) SDC_FILE=$(abspath $(3)) CHECK_MODE=$(2) $(if $(filter top,$(1)),$(TOP_BANK_VIEWS)))
	cat build/$(1)/reports/flow_check_$(2).rpt
endef

.PHONY: ci-flow bank-flow-check top-flow-check
bank-flow-check: $(BANK_DIR)/4_1_global.odb
	$(call flow_check,bank,func,$(BANK_SDC))
	$(call flow_check,bank,shift,constraints/rcb_bank.shift.sdc)

top-flow-check: $(TOP_DIR)/4_1_global.odb
	$(call flow_check,top,func,$(TOP_SDC))
	$(call flow_check,top,shift,constraints/rcb_top.shift.sdc)

ci-flow: bank-flow-check bank-equiv

# The legal placements of both levels against the floorplan, pin order and scan targets. The top is
# placed on the views of the routed bank.
FLOORPLAN_CHECK := python3 checks/floorplan_check.py --platform $(PLATFORM_DIR)

# The plan's spare clusters (grid, control), their reach and the registers that it covers.
BANK_SPARE_CLUSTERS := 18 3
TOP_SPARE_CLUSTERS := 14 4

# The narrow bank's 4 x 5 tiles are 28.1 x 32.0 um, and the four tiles on the west and middle sum pairs
# get none. Tiles g2_3 and g2_4 are exactly a quarter free, so moving the east sum pair by 0.05 um
# changes the count. The top keeps its 2 x 7 tiles over the spine.
ifeq ($(VARIANT),narrow)
BANK_SPARE_CLUSTERS := 16 3
TOP_SPARE_CLUSTERS := 14 5
endif

# The bank with 256 x 256 sum memories keeps the 4 x 5 tiles of 30.2 um. The three tiles on the west
# macro's pin edge get none (18, 0 and 0% free). The top is release 1.5's.
ifeq ($(VARIANT),sram256)
BANK_SPARE_CLUSTERS := 17 3
endif

SPARE_CHECK := python3 checks/spare_check.py --kit $(SPARE_KIT) --platform $(PLATFORM_DIR) --reach 25
BANK_SPARE_PLAN := --level bank --clusters $(BANK_SPARE_CLUSTERS) --control-units $(BANK_SPARE_UNITS) --control-registers $(BANK_SPARE_UNITS) u_record
TOP_SPARE_PLAN := --level top --clusters $(TOP_SPARE_CLUSTERS) --control-units $(TOP_SPARE_UNITS) --control-clocks $(TOP_SPARE_CLOCKS) \
  --clock-reach 60 --control-registers u_host u_window u_drain_seq u_floor_count --between rcb_bank
.PHONY: ci-floorplan-check floorplan-check-bank floorplan-check-top
ci-floorplan-check: floorplan-check-bank floorplan-check-top

floorplan-check-bank: $(BANK_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) --level bank --def $(BANK_DIR)/4_place.def --flow flow/rcb_bank --settings '$(BANK_VARIANT_SETTINGS)'
	$(if $(filter spare narrow sram256 1000,$(VARIANT)),$(SPARE_CHECK) $(BANK_SPARE_PLAN) --def $(BANK_DIR)/4_place.def --placed $(BANK_DIR)/4_1_global.def)

floorplan-check-top: $(TOP_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) --level top --def $(TOP_DIR)/4_place.def --flow flow/rcb_top --lef $(BANK_LEF)

# PICTURES
# Each level's final layout drawn by OpenROAD from its DEF. The spare build's pictures cover the die
# exactly and ring each spare cluster in yellow.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_SCRIPT := $(if $(filter spare narrow sram256 1000,$(VARIANT)),flow/picture_die.tcl,flow/lib/picture.tcl)
# $(call mark_spares,picture,def)
mark_spares = $(if $(filter spare narrow sram256 1000,$(VARIANT)),convert $(1) -fill none -stroke yellow -strokewidth 10 \
  -draw "$$(python3 flow/picture_marks.py --def $(2) | paste -sd ' ' -)" $(1))

.PHONY: pictures
pictures: $(BANK_DIR)/final/rcb_bank.def $(TOP_DIR)/final/rcb_top.def
	LEFS="$(KIT_LEFS) $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" DEF_FILE=$(BANK_DIR)/final/rcb_bank.def \
	  IMAGE=$(BANK_DIR)/final/rcb_bank.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PICTURE_SCRIPT) > $(BANK_DIR)/logs/picture.log 2>&1
	$(call mark_spares,$(BANK_DIR)/final/rcb_bank.png,$(BANK_DIR)/final/rcb_bank.def)
	LEFS="$(KIT_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(BANK_LEF)" DEF_FILE=$(TOP_DIR)/final/rcb_top.def \
	  IMAGE=$(TOP_DIR)/final/rcb_top.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PICTURE_SCRIPT) > $(TOP_DIR)/logs/picture.log 2>&1
	$(call mark_spares,$(TOP_DIR)/final/rcb_top.png,$(TOP_DIR)/final/rcb_top.def)
	ls -la $(BANK_DIR)/final/rcb_bank.png $(TOP_DIR)/final/rcb_top.png

# RUN RECORDS
# make record LEVEL=bank STAGE=6_route adds the stage's figures to runs/runs.csv (with LANES=4, those
# of the four-lane build, and with a variant those of the variant).
.PHONY: record
record:
	python3 runs/record.py --level $(LEVEL) --build $(BUILD_ROOT)/$(LEVEL) --stage $(STAGE) $(if $(LANES),--prefix $(LEVEL)-lanes$(LANES))$(if $(VARIANT),--prefix $(LEVEL)-$(VARIANT))
