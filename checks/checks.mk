include tools/fourstate.mk

# INPUTS
CHECKS_DIR := $(BUILD_ROOT)/checks
CHECK_THREADS := 4
BANK_FINAL := $(BANK_DIR)/final/rcb_bank
TOP_FINAL := $(TOP_DIR)/final/rcb_top
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(BANK_MACROS) $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(BANK_MACROS) $(TOP_MACROS),$(call macro_lib,$(m)))

check-flat-timing check-ir-split: THREADS := $(CHECK_THREADS)

# The final files are not prerequisites, since make would then start the layout flow to refresh them.
# A missing one fails the check and names the target that writes it.
# $(call need_files,files,target that writes them)
define need_files
	@for file in $(1); do \
	  if [ ! -s $$file ]; then echo "FAIL  $$file is missing (make $(2))"; exit 1; fi; \
	done
endef

# Each check works on copies taken at its start, so that a layout written meanwhile cannot mix into a run.
# $(call take_copies,folder,files)
define take_copies
	rm -rf $(1) && mkdir -p $(1)
	cp $(2) $(1)/
endef

# The flow writes no SPEF yet, so the checks extract their own from the copies of the routed databases.
# $(call extract_spef,folder,level)
define extract_spef
	$(call run_pnr,checks/flat_timing.tcl,$(1)/extract_$(2).log,FLAT_EXTRACT=$(abspath $(1)/$(2).odb) FLAT_SPEF=$(abspath $(1)/$(2).spef))
endef

# SCAN SHIFT
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CHECK := python3 checks/scan_check.py

.PHONY: check-scan
check-scan:
	$(call need_files,$(BANK_FINAL).v,bank-final)
	$(call need_files,$(TOP_FINAL).v,top-final)
	$(call take_copies,$(SCAN_DIR)/inputs,$(BANK_FINAL).v $(TOP_FINAL).v)
	$(SCAN_CHECK) prepare --top rcb_bank --netlist $(SCAN_DIR)/inputs/rcb_bank.v --platform $(PLATFORM_DIR) \
	  --out $(SCAN_DIR)/bank --clock clk --high rst_n $(SCAN_MODELS)
	$(call run_fourstate,$(SCAN_DIR)/bank/files.f,$(SCAN_DIR)/bank,scan_shift_tb,$(SCAN_DIR)/bank/sim.log,$(FOURSTATE_NETLIST_OPTIONS))
	$(SCAN_CHECK) judge --top rcb_bank --out $(SCAN_DIR)/bank
	$(SCAN_CHECK) prepare --top rcb_top --netlist $(SCAN_DIR)/inputs/rcb_top.v \
	  --block rcb_bank=$(SCAN_DIR)/inputs/rcb_bank.v --platform $(PLATFORM_DIR) \
	  --out $(SCAN_DIR)/top --clock clk --clock hclk --high rst_n --high hresetn $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(SCAN_MODELS)
	$(call run_fourstate,$(SCAN_DIR)/top/files.f,$(SCAN_DIR)/top,scan_shift_tb,$(SCAN_DIR)/top/sim.log,$(FOURSTATE_NETLIST_OPTIONS))
	$(SCAN_CHECK) judge --top rcb_top --out $(SCAN_DIR)/top

# The derivative with 256 x 256 sum memories has its macro's model in the patched copy.
SCAN_MODELS := $(if $(filter sram256,$(VARIANT)),--models build/sram256/src/sim/models)

# FOUR-STATE RUN
FOURSTATE_DIR := $(CHECKS_DIR)/fourstate
FOURSTATE_FILES := $(PACKAGE) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard sim/models/*.sv)) checks/fourstate_tb.sv

# The narrow derivative and the 1 GHz grade have release 1.5's function, so their run reads ECO 2's
# patched copy.
ifneq ($(filter narrow 1000,$(VARIANT)),)
FOURSTATE_FILES = build/abort/src/rtl/rcb_pkg.sv $(sort $(wildcard build/abort/src/rtl/common/*.sv)) \
  $(sort $(wildcard build/abort/src/rtl/bank/*.sv)) $(sort $(wildcard build/abort/src/rtl/top/*.sv)) \
  $(sort $(wildcard sim/models/*.sv)) checks/fourstate_tb.sv
check-fourstate: build/abort/src/applied
endif

# The derivative with 256 x 256 sum memories reads its own patched copy, models included.
ifeq ($(VARIANT),sram256)
FOURSTATE_FILES = build/sram256/src/rtl/rcb_pkg.sv $(sort $(wildcard build/sram256/src/rtl/common/*.sv)) \
  $(sort $(wildcard build/sram256/src/rtl/bank/*.sv)) $(sort $(wildcard build/sram256/src/rtl/top/*.sv)) \
  $(sort $(wildcard build/sram256/src/sim/models/*.sv)) checks/fourstate_tb.sv
check-fourstate: build/sram256/src/applied
endif

.PHONY: check-fourstate
check-fourstate:
	rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(abspath $(FOURSTATE_FILES)) > $(FOURSTATE_DIR)/files.f
	$(call run_fourstate,$(FOURSTATE_DIR)/files.f,checks,fourstate_tb,$(FOURSTATE_DIR)/sim.log,)
	@grep -q '^fourstate pass$$' $(FOURSTATE_DIR)/sim.log || { tail -20 $(FOURSTATE_DIR)/sim.log; exit 1; }
	@sed -n 's/^fourstate: /RESULT four-state: /p' $(FOURSTATE_DIR)/sim.log

# FLAT TIMING
# The top's routed netlist with the four banks' routed netlists linked in, each level's SPEF, and the
# top's committed constraints. Setup at SS, hold at SS and FF, one corner a session.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_CONSTRAINTS := constraints

# $(call flat_session,mode,corner,libs)
define flat_session
	@printf '%s\n' $(3) $(MACRO_LIBS) > $(FLAT_DIR)/$(2).libs
	$(call run_pnr,checks/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log,FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  FLAT_LIB_LIST=$(abspath $(FLAT_DIR)/$(2).libs) FLAT_SDC=$(abspath $(FLAT_CONSTRAINTS)/rcb_top.$(1).sdc) \
	  FLAT_BANK_NETLIST=$(abspath $(FLAT_INPUTS)/rcb_bank.v) FLAT_TOP_NETLIST=$(abspath $(FLAT_INPUTS)/rcb_top.v) \
	  FLAT_BANK_SPEF=$(abspath $(FLAT_INPUTS)/rcb_bank.spef) FLAT_TOP_SPEF=$(abspath $(FLAT_INPUTS)/rcb_top.spef) \
	  FLAT_RESULT=$(abspath $(FLAT_DIR)/$(1)_$(2).txt))
endef

.PHONY: check-flat-timing
check-flat-timing:
	$(call need_files,$(BANK_FINAL).v $(BANK_FINAL).odb,bank-final)
	$(call need_files,$(TOP_FINAL).v $(TOP_FINAL).odb,top-final)
	rm -rf $(FLAT_DIR)
	$(call take_copies,$(FLAT_INPUTS),$(BANK_FINAL).v $(BANK_FINAL).odb $(TOP_FINAL).v $(TOP_FINAL).odb)
	$(call extract_spef,$(FLAT_INPUTS),rcb_bank)
	$(call extract_spef,$(FLAT_INPUTS),rcb_top)
	$(call flat_session,func,ss,$(SLOW_LIBS))
	$(call flat_session,func,ff,$(FAST_LIBS))
	$(call flat_session,shift,ss,$(SLOW_LIBS))
	$(call flat_session,shift,ff,$(FAST_LIBS))
	python3 checks/flat_timing.py --results $(FLAT_DIR)

# SLVT SHARE
SLVT_DIR := $(CHECKS_DIR)/slvt

.PHONY: check-slvt
check-slvt:
	$(call need_files,$(BANK_FINAL).v,bank-final)
	$(call need_files,$(TOP_FINAL).v,top-final)
	$(call take_copies,$(SLVT_DIR),$(BANK_FINAL).v $(TOP_FINAL).v)
	python3 checks/slvt_share.py --level rcb_bank=$(SLVT_DIR)/rcb_bank.v --level rcb_top=$(SLVT_DIR)/rcb_top.v

# OUTLINE AND LAYERS
OUTLINE_DIR := $(CHECKS_DIR)/outline
OUTLINE_LIMITS :=

# The narrow build's slot width, aspect and die areas, as its limits give them.
ifeq ($(VARIANT),narrow)
OUTLINE_LIMITS := --max-width 285.0 --aspect 1.0 1.3 --max-area 103500 --bank-area 18500 18900
endif
ifeq ($(VARIANT),sram256)
OUTLINE_LIMITS := --bank-area 18500 18900
endif

.PHONY: check-outline
check-outline:
	$(call need_files,$(BANK_FINAL).def $(BANK_LEF),bank-final bank-abstract)
	$(call need_files,$(BANK_NETLIST),bank-synth)
	$(call need_files,$(TOP_FINAL).def,top-final)
	$(call take_copies,$(OUTLINE_DIR),$(BANK_FINAL).def $(TOP_FINAL).def $(BANK_LEF) $(BANK_NETLIST))
	python3 checks/outline_check.py --bank-def $(OUTLINE_DIR)/rcb_bank.def --top-def $(OUTLINE_DIR)/rcb_top.def \
	  --bank-synth $(OUTLINE_DIR)/$(notdir $(BANK_NETLIST)) $(OUTLINE_LIMITS) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS) $(OUTLINE_DIR)/$(notdir $(BANK_LEF)),--lef $(lef))

# IR SPLIT
# Sign-off's ir figures where its run read the layout that exists now, else an own vectorless estimate
# at the typical corner with each level fed at its own supply pins.
IR_DIR := $(CHECKS_DIR)/ir
IR_INPUTS := $(IR_DIR)/inputs
SIGNOFF_OUT := build/signoff
TOP_SIGNOFF := $(SIGNOFF_OUT)/rcb_top
BANK_SIGNOFF := $(SIGNOFF_OUT)/rcb_bank
IR_BANKS_AS_BLOCKS = IR_BLOCK_MASTER=rcb_bank IR_BLOCK_RESULT=$(abspath $(IR_DIR)/rcb_bank.txt)

# Each level's share of the 3% and the SRAM powers for IR, as the limits give them.
IR_BANK_SHARE := 1.0
IR_TOP_SHARE := 2.0
IR_BANK_MACRO_MW := fakeram_256x128 3.0 fakeram7_128x64 1.5
IR_TOP_MACRO_MW := fakeram7_2048x39 4.0 fakeram_256x64 2.0
ifeq ($(VARIANT),sram256)
IR_BANK_MACRO_MW := fakeram7_256x256 6.0 fakeram7_128x64 1.5
endif

# A speed grade's own sign-off runs, share and SRAM powers (scaled by 900/800).
ifeq ($(GRADE),900)
BANK_SIGNOFF := $(SIGNOFF_OUT)/rcb_bank_900
TOP_SIGNOFF := $(SIGNOFF_OUT)/rcb_top_900
IR_BANK_SHARE := 0.75
IR_TOP_SHARE := 2.25
IR_BANK_MACRO_MW := fakeram_256x128 3.375 fakeram7_128x64 1.6875
IR_TOP_MACRO_MW := fakeram7_2048x39 4.5 fakeram_256x64 2.25
endif

# The 1 GHz grade's shares and SRAM powers (scaled by 1000/800).
ifeq ($(GRADE),1000)
BANK_SIGNOFF := $(SIGNOFF_OUT)/rcb_bank_1000
TOP_SIGNOFF := $(SIGNOFF_OUT)/rcb_top_1000
IR_BANK_SHARE := 0.7
IR_TOP_SHARE := 2.3
IR_BANK_MACRO_MW := fakeram_256x128 3.75 fakeram7_128x64 1.875
IR_TOP_MACRO_MW := fakeram7_2048x39 5.0 fakeram_256x64 2.5
endif

# The low-power build, with or without spares, keeps the 800 MHz shares and powers.
ifneq ($(filter lp spare narrow sram256,$(VARIANT)),)
BANK_SIGNOFF := $(SIGNOFF_OUT)/rcb_bank_$(VARIANT)
TOP_SIGNOFF := $(SIGNOFF_OUT)/rcb_top_$(VARIANT)
endif

# $(call ir_session,level,sdc,fixed powers,settings)
define ir_session
	@printf '%s\n' $(TYPICAL_LIBS) $(MACRO_LIBS) > $(IR_DIR)/typical.libs
	$(call run_pnr,checks/ir_drop.tcl,$(IR_DIR)/$(1).log,IR_LIB_LIST=$(abspath $(IR_DIR)/typical.libs) \
	  IR_DB=$(abspath $(IR_INPUTS)/$(1).odb) IR_SPEF=$(abspath $(IR_INPUTS)/$(1).spef) IR_SDC=$(abspath $(2)) \
	  IR_FIXED_MW="$(3)" IR_RESULT=$(abspath $(IR_DIR)/$(1).txt) $(4))
endef

.PHONY: check-ir-split
check-ir-split:
	$(call need_files,$(BANK_FINAL).odb $(BANK_FINAL).def,bank-final)
	$(call need_files,$(TOP_FINAL).odb $(TOP_FINAL).def,top-final)
	rm -rf $(IR_DIR)
	$(call take_copies,$(IR_INPUTS),$(BANK_FINAL).odb $(TOP_FINAL).odb)
	$(call extract_spef,$(IR_INPUTS),rcb_bank)
	$(call extract_spef,$(IR_INPUTS),rcb_top)
	$(call ir_session,rcb_bank,$(BANK_SDC),$(IR_BANK_MACRO_MW),)
	$(call ir_session,rcb_top,$(TOP_SDC),$(IR_TOP_MACRO_MW),$(IR_BANKS_AS_BLOCKS))
	python3 checks/ir_split.py \
	  --rcb_bank-own $(IR_DIR)/rcb_bank.txt --rcb_bank-signoff $(BANK_SIGNOFF)/report.json --rcb_bank-def $(BANK_FINAL).def \
	  --rcb_bank-share $(IR_BANK_SHARE) \
	  --rcb_top-own $(IR_DIR)/rcb_top.txt --rcb_top-signoff $(TOP_SIGNOFF)/report.json --rcb_top-def $(TOP_FINAL).def \
	  --rcb_top-share $(IR_TOP_SHARE)

# SPARE CELLS
# Each routed level's spares against the kit, the count made at global placement, and the plan's
# clusters and reach (Spare cells in the plan). After a metal-only fix, SPARE_USED names the file that
# lists the top's spares it used.
SPARES_DIR := $(CHECKS_DIR)/spares
TOP_PLACED := $(TOP_DIR)/4_1_global.def

.PHONY: check-spares
check-spares:
	$(call need_files,$(BANK_FINAL).def $(BANK_DIR)/4_1_global.def $(BANK_LEF),bank-final bank-abstract)
	$(call need_files,$(TOP_FINAL).def $(TOP_PLACED),top-final)
	$(call take_copies,$(SPARES_DIR),$(BANK_FINAL).def $(TOP_FINAL).def $(BANK_LEF))
	cp $(BANK_DIR)/4_1_global.def $(SPARES_DIR)/rcb_bank_placed.def
	cp $(TOP_PLACED) $(SPARES_DIR)/rcb_top_placed.def
	$(SPARE_CHECK) $(BANK_SPARE_PLAN) --def $(SPARES_DIR)/rcb_bank.def --placed $(SPARES_DIR)/rcb_bank_placed.def
	$(SPARE_CHECK) $(TOP_SPARE_PLAN) --def $(SPARES_DIR)/rcb_top.def --placed $(SPARES_DIR)/rcb_top_placed.def \
	  --lef $(SPARES_DIR)/rcb_bank.lef $(if $(SPARE_USED),--used $(SPARE_USED))

# SIGN-OFF
# Both levels' sign-off runs, then every check above, each item to its own log and one line each.
SIGNOFF_ITEMS := signoff-bank signoff-top check-scan check-fourstate check-flat-timing check-slvt check-outline check-ir-split \
  $(if $(filter spare narrow sram256 1000,$(VARIANT)),check-spares)

.PHONY: signoff-bank signoff-top signoff-all
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv. The released configurations read
# the RTL with the protocol checks from its copy.
SIGNOFF_ARGS ?=
signoff-bank: $(PROTOCOL_SRC)/applied
	signoff run signoff/rcb_bank$(if $(VARIANT),_$(VARIANT)).toml $(SIGNOFF_ARGS)

signoff-top: $(PROTOCOL_SRC)/applied
	signoff run signoff/rcb_top$(if $(VARIANT),_$(VARIANT)).toml $(SIGNOFF_ARGS)

signoff-all:
	@mkdir -p $(CHECKS_DIR)/logs
	@status=0; for item in $(SIGNOFF_ITEMS); do \
	  log=$(CHECKS_DIR)/logs/$$item.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$item > $$log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  summary=$$(grep -E '^(RESULT|SIGNOFF) ' $$log | sed 's/^RESULT //' | paste -sd ';' - | sed 's/;/; /g'); \
	  case "$$summary" in "SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) result=open; status=1 ;; esac; \
	  printf '%-18s %-5s %s\n' $$item $$result "$${summary:-see $$log}"; \
	done; exit $$status
