# CLOSE SCHEDULE
# The close after a read's last beat, the give-back of whole segments and the abort state's length,
# measured at the ports of the released RTL at two and four lanes (runs/close-01.rst, close-02.rst).
# The close runs report reads in which no segment waited apart from the rest. The trace run
# prints bank 3's hand-overs for the read with three one-beat segments and for a well-formed read.
CLOSE_DIR := build/close_schedule
CLOSE_LANES := 2 4
CLOSE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard sim/models/*.sv))

.PRECIOUS: $(CLOSE_DIR)/lanes%/rcb_pkg.sv
$(CLOSE_DIR)/lanes%/rcb_pkg.sv: rtl/rcb_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

$(CLOSE_DIR)/lanes%/close_schedule: $(CLOSE_DIR)/lanes%/rcb_pkg.sv $(CLOSE_RTL) runs/close_schedule.sv
	verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -CFLAGS -O1 --Mdir $(@D)/obj -o ../close_schedule --top-module close_schedule \
	  $< $(CLOSE_RTL) runs/close_schedule.sv > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

.PHONY: close-schedule
close-schedule: $(foreach lanes,$(CLOSE_LANES),$(CLOSE_DIR)/lanes$(lanes)/close_schedule)
	for lanes in $(CLOSE_LANES); do \
	  run=$(CLOSE_DIR)/lanes$$lanes/close_schedule; \
	  $$run +mode=trace +trace > $(CLOSE_DIR)/lanes$$lanes/trace.log 2>&1 || exit 1; \
	  $$run +mode=close > $(CLOSE_DIR)/lanes$$lanes/close.log 2>&1 || exit 1; \
	  $$run +mode=close +floor=2000000000 > $(CLOSE_DIR)/lanes$$lanes/close_floor.log 2>&1 || exit 1; \
	  $$run +mode=abort > $(CLOSE_DIR)/lanes$$lanes/abort.log 2>&1 || exit 1; \
	  grep -h '^RESULT' $(CLOSE_DIR)/lanes$$lanes/close.log $(CLOSE_DIR)/lanes$$lanes/close_floor.log \
	    $(CLOSE_DIR)/lanes$$lanes/abort.log || exit 1; \
	done
