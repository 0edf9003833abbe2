.DEFAULT_GOAL := help

-include tb/tb.mk
-include model/model.mk
-include tb/bank/bank.mk
include tools/tools.mk
include flow/flow.mk
-include flow/stream.mk
include checks/checks.mk
include runs/spine.mk
include eco/eco.mk

.PHONY: help
help:
	@echo "bank-synth bank-floorplan bank-global bank-place bank-cts bank-route bank-abstract"
	@echo "top-synth top-floorplan top-global top-place top-cts top-route"
	@echo "ci-flow ci-floorplan-check"

# Both sign-off runs, then every project check, from a clean checkout: the layouts, views and GDS of
# both levels are built first.
.PHONY: signoff
signoff: layouts bank-gds top-gds eco-gds
	$(MAKE) signoff-all

# Hand-off views of both levels for the chip's integration: GDS, abstract LEF, Liberty at SS, TT and
# FF, the routed netlist, extracted SPEF and the constraints of both modes. The top's netlist
# instantiates the bank, whose netlist and SPEF go with it. Release 1.1 hands over the top after ECO 1;
# RELEASE=1.0 writes the views of release 1.0 from the same checkout.
HANDOFF_DIR := build/handoff
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
HANDOFF_TOP_FINAL := $(TOP_DIR)/final/rcb_top
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
else
HANDOFF_TOP_FINAL := $(ECO_FINAL)
HANDOFF_TOP_VIEWS := $(ECO_TOP_VIEWS)
endif
HANDOFF_TOP_LIBS := $(foreach corner,ss tt ff,$(HANDOFF_TOP_VIEWS)/rcb_top_$(corner).lib)

.PHONY: handoff
handoff: layouts bank-gds $(HANDOFF_TOP_FINAL).gds $(HANDOFF_TOP_LIBS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/rcb_bank $(HANDOFF_DIR)/rcb_top
	cp $(BANK_GDS) $(BANK_LEF) $(BANK_VIEW_FILES) $(BANK_VIEWS)/rcb_bank.spef $(BANK_DIR)/final/rcb_bank.v \
	  constraints/rcb_bank.func.sdc constraints/rcb_bank.shift.sdc $(HANDOFF_DIR)/rcb_bank/
	cp $(HANDOFF_TOP_FINAL).gds $(HANDOFF_TOP_VIEWS)/rcb_top.lef $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_VIEWS)/rcb_top.spef \
	  $(HANDOFF_TOP_FINAL).v constraints/rcb_top.func.sdc constraints/rcb_top.shift.sdc $(HANDOFF_DIR)/rcb_top/
	cp $(HANDOFF_DIR)/rcb_bank/rcb_bank.v $(HANDOFF_DIR)/rcb_bank/rcb_bank.spef $(HANDOFF_DIR)/rcb_top/
	python3 flow/handoff/budgets.py --constraints constraints --top-ports $(HANDOFF_TOP_FINAL).v \
	  --bank-ports $(BANK_DIR)/final/rcb_bank.v --out $(HANDOFF_DIR)/budgets
	python3 flow/handoff/pins.py --top-def $(HANDOFF_TOP_FINAL).def --top-netlist $(HANDOFF_TOP_FINAL).v \
	  --bank-def $(BANK_DIR)/final/rcb_bank.def --bank-netlist $(BANK_DIR)/final/rcb_bank.v --out $(HANDOFF_DIR)/pins
	echo "release $(RELEASE)" > $(HANDOFF_DIR)/RELEASE
	cd $(HANDOFF_DIR) && sha256sum RELEASE */* > SHA256SUMS && cat SHA256SUMS

# The README's layout pictures, scaled down from the final layouts' pictures.
.PHONY: readme-images
readme-images: pictures
	convert build/top/final/rcb_top.png -resize 720x720 -strip doc/images/rcb_top.png
	convert build/bank/final/rcb_bank.png -resize 480x480 -strip doc/images/rcb_bank.png
