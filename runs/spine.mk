# SPINE WIRES
# SPINE_INPUT may name a copy of the build, laid out as build/ (top/final, bank/abstract). SPINE_TOP_DB
# names a top that is not the build's own, such as release 1.5's top after ECO 2 with the spare build's
# bank (make VARIANT=spare ldpc-port-report SPINE_TOP_DB=build/abort/top/final/rcb_top.odb).
SPINE_INPUT ?= $(BUILD_ROOT)
SPINE_TOP_DB ?= $(SPINE_INPUT)/top/final/rcb_top.odb
SPINE_VIEWS := $(foreach corner,ss ff,$(SPINE_INPUT)/bank/abstract/rcb_bank_$(corner).lib)
SPINE_DIR ?= $(BUILD_ROOT)/spine
SPINE_COPIES := $(SPINE_DIR)/inputs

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
	$(call need_files,$(SPINE_TOP_DB) $(SPINE_VIEWS),layouts)
	rm -rf $(SPINE_DIR)
	$(call take_copies,$(SPINE_COPIES),$(SPINE_VIEWS))
	cp $(SPINE_TOP_DB) $(SPINE_COPIES)/rcb_top.odb
	$(call extract_spef,$(SPINE_COPIES),rcb_top)
	$(call spine_session,ss,$(SLOW_LIBS))
	$(call spine_session,ff,$(FAST_LIBS))
	python3 runs/spine.py --rows $(SPINE_DIR) --layout $(SPINE_COPIES)/rcb_top.odb --out $(SPINE_DIR)/spine.txt

# LDPC PORTS
# Worst slack of the LDPC ports against their budgets in the functional constraints, on copies of the
# same inputs as the spine report, in a folder of its own.
LDPC_PORT_DIR ?= $(BUILD_ROOT)/ldpc_ports
LDPC_PORT_COPIES := $(LDPC_PORT_DIR)/inputs

ldpc-port-report: THREADS := 4

# $(call ldpc_port_session,corner,libs)
define ldpc_port_session
	@printf '%s\n' $(2) $(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))) $(abspath $(LDPC_PORT_COPIES)/rcb_bank_$(1).lib) > $(LDPC_PORT_DIR)/$(1).libs
	$(call run_pnr,runs/ldpc_ports.tcl,$(LDPC_PORT_DIR)/$(1).log,LDPC_CORNER=$(1) LDPC_DB=$(abspath $(LDPC_PORT_COPIES)/rcb_top.odb) \
	  LDPC_SPEF=$(abspath $(LDPC_PORT_COPIES)/rcb_top.spef) LDPC_LIB_LIST=$(abspath $(LDPC_PORT_DIR)/$(1).libs) \
	  LDPC_SDC=$(abspath $(TOP_SDC)) LDPC_RESULT=$(abspath $(LDPC_PORT_DIR)/$(1).txt))
endef

.PHONY: ldpc-port-report
ldpc-port-report:
	$(call need_files,$(SPINE_TOP_DB) $(SPINE_VIEWS),layouts)
	rm -rf $(LDPC_PORT_DIR)
	$(call take_copies,$(LDPC_PORT_COPIES),$(SPINE_VIEWS))
	cp $(SPINE_TOP_DB) $(LDPC_PORT_COPIES)/rcb_top.odb
	$(call extract_spef,$(LDPC_PORT_COPIES),rcb_top)
	$(call ldpc_port_session,ss,$(SLOW_LIBS))
	$(call ldpc_port_session,ff,$(FAST_LIBS))
	python3 runs/ldpc_ports.py --results $(LDPC_PORT_DIR) --layout $(LDPC_PORT_COPIES)/rcb_top.odb

# COVARIANCE LOOP
# The loop's setup paths on release 1.4's bank (build/spare) and release 1.7's (build/sram256), each
# final layout with its own sign-off SS parasitics, in a session of the level's own (pnr-script). The
# loop is timed with cells alone, with the wires, and with the routed tree.
LOOP_SLACK_DIR ?= build/loop_slack
LOOP_SLACK_BUILDS := spare sram256
LOOP_SLACK_SETTINGS := LOOP_PREFIX=u_estimate.u_loop LOOP_BROADCAST="u_estimate.leak_select u_estimate.count" \
  LOOP_CLASSES="leak u_estimate.leak_select own u_estimate.u_loop count u_estimate.count drive u_estimate.u_drive"

loop-slack-report: THREADS := 4

.PHONY: loop-slack-report
loop-slack-report:
	$(call need_files,$(foreach build,$(LOOP_SLACK_BUILDS),build/$(build)/bank/final/rcb_bank.odb),layouts)
	$(call need_files,$(foreach build,$(LOOP_SLACK_BUILDS),$(SIGNOFF_OUT)/rcb_bank_$(build)/parasitics/SS.spef),signoff-all)
	rm -rf $(LOOP_SLACK_DIR) && mkdir -p $(LOOP_SLACK_DIR)
	for build in $(LOOP_SLACK_BUILDS); do \
	  $(LOOP_SLACK_SETTINGS) LOOP_SPEF=$(abspath $(SIGNOFF_OUT))/rcb_bank_$$build/parasitics/SS.spef \
	    LOOP_ROWS=$(abspath $(LOOP_SLACK_DIR))/$$build.rows \
	    $(MAKE) --no-print-directory VARIANT=$$build pnr-script LEVEL=BANK SCRIPT=runs/loop_slack.tcl THREADS=$(THREADS) || exit 1; \
	  cp build/$$build/bank/logs/script.log $(LOOP_SLACK_DIR)/$$build.log; \
	done
	python3 runs/loop_slack.py --before $(LOOP_SLACK_DIR)/spare.rows --after $(LOOP_SLACK_DIR)/sram256.rows \
	  --out $(LOOP_SLACK_DIR)/loop_slack.txt
