# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

THREADS ?= 8

# Hooks hold the layout tool's own commands, which the stage scripts source by name.
PNR_HOOKS := $(CURDIR)/tools/hooks

# SYNTHESIS
# $(call run_synth,design,rtl files,sdc,out dir,macro libs,blackboxes)
define run_synth
	mkdir -p $(4)
	DESIGN=$(1) RTL_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_DIR=$(4) MACRO_LIBS="$(5)" BLACKBOXES="$(6)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) CLOCK_GATING="$(SYNTH_CLOCK_GATING)" \
	POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) ACTIVITY=$(SYNTH_ACTIVITY) ACTIVITY_SCOPE=$(SYNTH_ACTIVITY_SCOPE) \
	$(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
	touch $(4)/$(1).v
	grep -h "FLOW-040" $(4)/synth.log
endef

# PORT ACTIVITY
# $(call run_port_dump,file list,include folder,bench top,dump file,log,plusargs) runs one bench run with
# the dump wrapper on top, one thread and a fixed seed, so that the dump repeats.
define run_port_dump
	mkdir -p $(dir $(4))
	$(FOURSTATE_SIM) sim -f $(1) -I $(2) --top rcb_port_dump --timescale 1ns/1ps --threads 1 --seed 1 \
	  -DDUMP_BENCH=$(3) '-DDUMP_FILE="$(4)"' $(6) > $(5) 2>&1 || (tail -20 $(5); exit 1)
	grep -q '^BENCH PASS' $(5)
endef

# LAYOUT
# $(call run_pnr,script,log,settings) runs one stage script in a session of its own.
define run_pnr
	mkdir -p $(dir $(2))
	$(3) PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || (tail -30 $(2); exit 1)
endef

# EQUIVALENCE
# $(call run_equiv,design,rtl files,netlist,work dir,libs,macro libs,synthesis stages[,black boxes])
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
define run_equiv
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(3) $(4)/in/netlist.v
	cp -r $(7) $(4)/in/stages
	$(SYNTH_TOOL) ref --top $(1) --names slang $(foreach lib,$(5) $(6),--lib $(lib)) $(foreach box,$(8),--blackbox $(box)) --remove-port scan_out \
	  -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(2) > $(4)/ref.log 2>&1 || (tail -20 $(4)/ref.log; exit 1)
	python3 tools/eqcheck_job.py --top $(1) --netlist $(4)/in/netlist.v --ref $(4)/in/ref.v \
	  --findings $(4)/in/findings.txt --libs "$(5) $(6)" --clocks "$(EQUIV_CLOCKS)" --hints $(4)/in/stages \
	  --threads $(THREADS) --job $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; exit $$status
endef
