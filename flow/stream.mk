# GDS
# Each level's final DEF is streamed with the kit's cell layouts. The top takes its four banks from the
# bank's own GDS. The fakeram macros have no layout in the kit, so they stay empty cells, which sign-off
# reads as black boxes with their LEF pins.
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_SCRIPT := flow/stream/stream.py
STREAM_DIR := $(BUILD_ROOT)/gds
STREAM_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream,level,top,lefs,more layouts,black boxes)
define stream
	@echo "== $(1) gds"
	@$(STREAM_PYTHON) $(STREAM_SCRIPT) --def $($(1)_DIR)/final/$(2).def --top $(2) --out $($(1)_DIR)/final/$(2).gds.new \
	  --tech $(STREAM_TECH) --lef $(KIT_LEFS) $(3) --gds $(KIT_GDS) $(4) --black-box $(5) > $($(1)_DIR)/final/$(2).gds.log 2>&1 \
	  || { tail -20 $($(1)_DIR)/final/$(2).gds.log; exit 1; }
	@mv $($(1)_DIR)/final/$(2).gds.new $($(1)_DIR)/final/$(2).gds
endef

# BANK
BANK_GDS := $(BANK_DIR)/final/rcb_bank.gds
BANK_STREAM_LEFS := $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

$(STREAM_DIR)/stamps/bank: $(BANK_DIR)/final/rcb_bank.def FORCE
	$(call stamp,$@,$< $(STREAM_SCRIPT),$(STREAM_TECH) $(KIT_GDS) $(KIT_LEFS) $(BANK_STREAM_LEFS) $(BANK_MACROS))
$(BANK_GDS): $(STREAM_DIR)/stamps/bank
	$(call stream,BANK,rcb_bank,$(BANK_STREAM_LEFS),,$(BANK_MACROS))

# TOP
# The bank's abstract LEF places the four copies. Its GDS then fills them, and brings the bank's macros.
TOP_GDS := $(TOP_DIR)/final/rcb_top.gds
TOP_STREAM_LEFS := $(foreach m,$(TOP_MACROS) $(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(BANK_LEF)

$(STREAM_DIR)/stamps/top: $(TOP_DIR)/final/rcb_top.def $(BANK_GDS) $(BANK_LEF) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(STREAM_SCRIPT),$(STREAM_TECH) $(KIT_GDS) $(KIT_LEFS) $(TOP_STREAM_LEFS) $(TOP_MACROS) $(BANK_MACROS))
$(TOP_GDS): $(STREAM_DIR)/stamps/top
	$(call stream,TOP,rcb_top,$(TOP_STREAM_LEFS),$(BANK_GDS),$(TOP_MACROS) $(BANK_MACROS))

.PHONY: bank-gds top-gds
bank-gds: $(BANK_GDS)
top-gds: $(TOP_GDS)
