# GRADE PATHS
# The worst setup slack of each path class on a signed-off layout, with sign-off's SS parasitics, timed
# again at another core period (make grade-paths GRADE_PATHS_FROM=spare GRADE_PATHS_PERIOD=1000).
# GRADE_PATHS_FROM names the build and its sign-off runs: spare (release 1.4), 900 (release 1.2),
# abort (release 1.5's top on release 1.4's bank) or 1000 (release 1.8). Each level's SLVT cells are
# counted by class too.
GRADE_PATHS_FROM ?= spare
GRADE_PATHS_PERIOD ?= 1000
GRADE_PATHS_DIR := build/grade_paths/$(GRADE_PATHS_FROM)_$(GRADE_PATHS_PERIOD)

GRADE_PATHS_BUILD.spare := build/spare
GRADE_PATHS_BUILD.900 := build/grade900
GRADE_PATHS_BUILD.abort := build/spare
GRADE_PATHS_BUILD.1000 := build/grade1000
GRADE_PATHS_TOP.spare := build/spare/top/final/rcb_top
GRADE_PATHS_TOP.900 := build/grade900/top/final/rcb_top
GRADE_PATHS_TOP.abort := build/abort/top/final/rcb_top
GRADE_PATHS_TOP.1000 := build/grade1000/top/final/rcb_top
GRADE_PATHS_RUNS.spare := rcb_bank_spare rcb_top_spare
GRADE_PATHS_RUNS.900 := rcb_bank_900 rcb_top_900
GRADE_PATHS_RUNS.abort := rcb_bank_spare rcb_top_abort
GRADE_PATHS_RUNS.1000 := rcb_bank_1000 rcb_top_1000

# Each path goes to the first class whose start and end patterns both match (name, start, end).
GRADE_BANK_CLASSES := \
  scan_en {^scan_en$$} {.} \
  static_scan_ports {^scan_(mode|in)} {.} \
  covariance_loop {u_estimate} {u_loop[0-9]+\.value} \
  estimate_drive {u_estimate} {u_drive} \
  segment_buffer_to_noise {u_seg_buffer} {u_estimate} \
  inversion {.} {u_invert} \
  sum_read_modify_write {g_sum|u_combine} {g_sum} \
  combine {.} {u_combine} \
  drain_read {.} {u_drain} \
  data_inputs {^[a-z_]+(\[[0-9]+\])?$$} {.} \
  data_outputs {.} {^[a-z_]+(\[[0-9]+\])?$$}
GRADE_TOP_CLASSES := \
  scan_en {^scan_en$$} {.} \
  static_scan_ports {^scan_(mode|in)} {.} \
  ldpc_port_to_north_station {^ldpc_n_} {u_ldpc_north} \
  ldpc_station_to_station {u_ldpc_north} {u_ldpc_south} \
  ldpc_south_station_to_port {u_ldpc_south} {^ldpc_s_} \
  rc_inputs {^rc_} {.} \
  det_inputs {^det_(dec|drain)} {.} \
  det_outputs {.} {^det_soft} \
  write_bus_to_west_banks {u_write_bus} {u_bank[02]} \
  write_bus_to_east_banks {u_write_bus} {u_bank[13]} \
  drain_address_to_banks {u_drain_seq} {u_bank} \
  drain_data_to_return_mux {u_bank} {u_return_mux} \
  reset_to_banks {u_core_reset} {u_bank} \
  banks_to_decision_memory {u_bank} {u_dec_mem} \
  banks_to_record_memory {u_bank} {u_rec_mem} \
  other_into_banks {.} {u_bank} \
  normalizer {.} {u_norm} \
  floor_counter {.} {u_floor_count} \
  host {.} {u_host|u_window}

grade-paths: THREADS := 4

# $(call grade_paths_session,level,odb,spef,libs,classes)
define grade_paths_session
	@printf '%s\n' $(4) > $(GRADE_PATHS_DIR)/$(1).libs
	$(call run_pnr,runs/grade_paths.tcl,$(GRADE_PATHS_DIR)/$(1).log,CORE_PERIOD_PS=$(GRADE_PATHS_PERIOD) \
	  LIBS="$$(cat $(GRADE_PATHS_DIR)/$(1).libs)" ODB=$(abspath $(2)) SPEF=$(abspath $(3)) SDC=$(abspath constraints/rcb_$(1).func.sdc) \
	  CLASSES='$(5)' OUT=$(abspath $(GRADE_PATHS_DIR)/$(1).csv) SLVT_OUT=$(abspath $(GRADE_PATHS_DIR)/$(1)_slvt.csv))
endef

.PHONY: grade-paths
grade-paths:
	$(call need_files,$(GRADE_PATHS_BUILD.$(GRADE_PATHS_FROM))/bank/final/rcb_bank.odb $(GRADE_PATHS_TOP.$(GRADE_PATHS_FROM)).odb,layouts)
	$(call need_files,$(foreach run,$(GRADE_PATHS_RUNS.$(GRADE_PATHS_FROM)),$(SIGNOFF_OUT)/$(run)/parasitics/SS.spef),signoff-all)
	rm -rf $(GRADE_PATHS_DIR) && mkdir -p $(GRADE_PATHS_DIR)
	cp $(GRADE_PATHS_BUILD.$(GRADE_PATHS_FROM))/bank/final/rcb_bank.odb $(GRADE_PATHS_BUILD.$(GRADE_PATHS_FROM))/bank/abstract/rcb_bank_ss.lib $(GRADE_PATHS_DIR)/
	cp $(GRADE_PATHS_TOP.$(GRADE_PATHS_FROM)).odb $(GRADE_PATHS_DIR)/rcb_top.odb
	cp $(SIGNOFF_OUT)/$(word 1,$(GRADE_PATHS_RUNS.$(GRADE_PATHS_FROM)))/parasitics/SS.spef $(GRADE_PATHS_DIR)/rcb_bank.spef
	cp $(SIGNOFF_OUT)/$(word 2,$(GRADE_PATHS_RUNS.$(GRADE_PATHS_FROM)))/parasitics/SS.spef $(GRADE_PATHS_DIR)/rcb_top.spef
	$(call grade_paths_session,bank,$(GRADE_PATHS_DIR)/rcb_bank.odb,$(GRADE_PATHS_DIR)/rcb_bank.spef,$(SLOW_LIBS) $(foreach m,$(BANK_MACROS),$(call macro_lib,$(m))),$(GRADE_BANK_CLASSES))
	$(call grade_paths_session,top,$(GRADE_PATHS_DIR)/rcb_top.odb,$(GRADE_PATHS_DIR)/rcb_top.spef,$(SLOW_LIBS) $(foreach m,$(TOP_MACROS),$(call macro_lib,$(m))) $(abspath $(GRADE_PATHS_DIR)/rcb_bank_ss.lib),$(GRADE_TOP_CLASSES))
	@for level in bank top; do echo "== $$level at $(GRADE_PATHS_PERIOD) ps"; column -s, -t $(GRADE_PATHS_DIR)/$$level.csv | cut -c1-200; \
	  column -s, -t $(GRADE_PATHS_DIR)/$${level}_slvt.csv; done
