# SPINE WIRES
# SPINE_INPUT may name a copy of the build, laid out as build/ (top/final, bank/abstract).
SPINE_INPUT ?= $(BUILD_ROOT)
SPINE_DIR ?= $(BUILD_ROOT)/spine
SPINE_COPIES := $(SPINE_DIR)/inputs
SPINE_FILES := $(SPINE_INPUT)/top/final/rcb_top.odb \
  $(foreach corner,ss ff,$(SPINE_INPUT)/bank/abstract/rcb_bank_$(corner).lib)

spine-report: THREADS := 4

# $(call spine_session,corner,libs)
define spine_session
	@printf '%s\n' $(2) $(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))) $(abspath $(SPINE_COPIES)/rcb_bank_$(1).lib) > $(SPINE_DIR)/$(1).libs
	$(call run_pnr,runs/spine.tcl,$(SPINE_DIR)/$(1).log,SPINE_CORNER=$(1) SPINE_DB=$(abspath $(SPINE_COPIES)/rcb_top.odb) \
	  SPINE_SPEF=$(abspath $(SPINE_COPIES)/rcb_top.spef) SPINE_LIB_LIST=$(abspath $(SPINE_DIR)/$(1).libs) \
	  SPINE_SDC=$(abspath $(TOP_SDC)) SPINE_ROWS=$(abspath $(SPINE_DIR)/$(1).rows))
endef

.PHONY: spine-report
spine-report:
	$(call need_files,$(SPINE_FILES),layouts)
	rm -rf $(SPINE_DIR)
	$(call take_copies,$(SPINE_COPIES),$(SPINE_FILES))
	$(call extract_spef,$(SPINE_COPIES),rcb_top)
	$(call spine_session,ss,$(SLOW_LIBS))
	$(call spine_session,ff,$(FAST_LIBS))
	python3 runs/spine.py --rows $(SPINE_DIR) --layout $(SPINE_COPIES)/rcb_top.odb --out $(SPINE_DIR)/spine.txt
