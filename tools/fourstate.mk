# FOUR-STATE SIMULATION
FOURSTATE_SIM := poppy
FOURSTATE_NETLIST_OPTIONS := -nospecify      # kit cell models without their timing blocks

# One thread and a fixed seed, so that runs repeat.
# $(call run_fourstate,file list,include folder,top,log,options)
define run_fourstate
	mkdir -p $(dir $(4))
	$(FOURSTATE_SIM) sim -f $(1) -I $(2) --top $(3) --threads 1 --seed 1 $(5) > $(4) 2>&1 \
	  || (tail -20 $(4); exit 1)
endef
