# TESTBENCH
# Every run is one entry of plusargs, commas between them. The bench builds once and runs each entry
# from the project root, with +period_ns added last as sign-off does.
TB_BUILD := build/tb
TB_RUNS := \
  test=workload \
  test=quiet \
  test=sectors \
  test=abort \
  test=refusals \
  test=segments4 \
  test=erasure \
  test=resets \
  test=resets,hclk_ns=3.3,hclk_phase_ns=1.7,seed=2 \
  test=crossing,hclk_ns=2.437,hclk_phase_ns=0.31 \
  test=crossing,hclk_ns=2.5,hclk_phase_ns=1.05,seed=3 \
  test=ldpc
TB_PERIOD_NS := 1.25

TB_RTL := rtl/rcb_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard sim/models/*.sv))
TB_LINT := $(sort $(wildcard rtl/top/*.vlt rtl/bank/*.vlt))
TB_FILES := tb/rcb_tb.sv
TB_HEADERS := $(wildcard tb/*.svh)
TB_BINARY := $(TB_BUILD)/obj/Vrcb_tb

$(TB_BINARY): $(TB_LINT) $(TB_RTL) $(TB_FILES) $(TB_HEADERS) tb/tb.mk
	mkdir -p $(TB_BUILD)/obj
	verilator --binary --timing --threads 1 -j 3 -Wno-fatal -Wno-lint -Wno-style --quiet-stats \
	  --top-module rcb_tb -Itb -Mdir $(TB_BUILD)/obj -o Vrcb_tb \
	  $(TB_LINT) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/obj/build.log 2>&1 \
	  || (grep -m 20 "%Error" $(TB_BUILD)/obj/build.log; exit 1)

.PHONY: bench bench-one
bench: $(TB_BINARY)
	python3 tb/run_bench.py --binary $(TB_BINARY) --period-ns $(TB_PERIOD_NS) --logs $(TB_BUILD)/logs $(TB_RUNS)

bench-one: $(TB_BINARY)
	python3 tb/run_bench.py --binary $(TB_BINARY) --period-ns $(TB_PERIOD_NS) --logs $(TB_BUILD)/logs \
	  --only $(TEST) $(TB_RUNS)
