# CLOCK GATE BENCH
# The partition bench with the clock-gate checker bound in, built as sign-off builds an extra bench and
# run from zeros and again from a random start. The checker prints its summary after the simulator's
# $finish line, so a run's verdict is the last line before that one.
GATE_BUILD := build/tb/gate
GATE_BENCH := $(GATE_BUILD)/obj/bench
GATE_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram_256x128.sv
GATE_FILES := tb/bank/rcb_bank_tb.sv tb/bank/rcb_gate_check.sv
GATE_PERIOD_NS := 1.25
GATE_RTL := python3 -c "import json; print(' '.join(json.load(open('designs/rcb_bank.json'))['files']))"

$(GATE_BENCH): designs/rcb_bank.json $(wildcard rtl/*.sv rtl/common/*.sv rtl/bank/*.sv) $(GATE_MODELS) $(GATE_FILES) tb/bank/gate.mk
	rm -rf $(GATE_BUILD) && mkdir -p $(GATE_BUILD)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(GATE_BUILD)/obj --cc --main --exe --prefix Vbench \
	  --top-module rcb_bank_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Itb/bank -Irtl -Irtl/common -Irtl/bank -I. $(GATE_MODELS) $$($(GATE_RTL)) $(GATE_FILES) \
	  > $(GATE_BUILD)/build.log 2>&1 || (grep -m 20 "%Error" $(GATE_BUILD)/build.log; exit 1)
	MAKEFLAGS= $(MAKE) -s -C $(GATE_BUILD)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(GATE_BUILD)/compile.log 2>&1 || (tail -20 $(GATE_BUILD)/compile.log; exit 1)

.PHONY: gate-bench
gate-bench: $(GATE_BENCH)
	python3 -c "import json; print('\n'.join(json.load(open('designs/rcb_bank.json'))['bench']['plusargs']))" \
	  > $(GATE_BUILD)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  for start in zeros random; do \
	    log=$(GATE_BUILD)/$$(echo "$$plusargs" | tr -d + | tr ' ' ,).$$start.log; \
	    init=; [ $$start = random ] && init=+verilator+rand+reset+1; \
	    $(GATE_BENCH) +verilator+seed+1 $$init $$plusargs +period_ns=$(GATE_PERIOD_NS) > $$log 2>&1; code=$$?; \
	    last=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | grep -v '^FIGURE ' | grep . | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	      echo "PASS  $$plusargs ($$start)  $$(grep -m 1 '^gate edges' $$log)"; \
	    else \
	      echo "FAIL  $$plusargs ($$start)  $$(grep -m 1 '%Error\|BENCH FAIL' $$log || echo "last line: $$last")"; \
	      failed=1; \
	    fi; \
	  done; \
	done < $(GATE_BUILD)/runs.txt; \
	exit $$failed
