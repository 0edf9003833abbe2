.DEFAULT_GOAL := help
comma := ,

-include tb/tb.mk
-include model/model.mk
-include tb/bank/bank.mk
-include tb/bank/gate.mk
include tools/tools.mk
include flow/flow.mk
-include flow/stream.mk
include eco/protocol.mk
include checks/checks.mk
include runs/spine.mk
include runs/grade.mk
include runs/close.mk
include eco/eco.mk
include eco/abort.mk
include eco/sram256.mk

.PHONY: help
help:
	@echo "bank-synth bank-floorplan bank-global bank-place bank-cts bank-route bank-abstract"
	@echo "top-synth top-floorplan top-global top-place top-cts top-route"
	@echo "ci-flow ci-floorplan-check"

# Every sign-off run, then every project check, from a clean checkout: the layouts, views and GDS of
# both levels, the ECO'd top, the 900 MHz and 1 GHz grades, the low-power build, the spare build, the narrow
# derivative and the bank with 256 x 256 sum memories are built first. Both halves run, and either failing fails the whole.
SPEED_GRADES := 900 1000
BUILD_VARIANTS := lp spare narrow sram256
.PHONY: signoff grade-layouts variant-layouts
signoff: layouts bank-gds top-gds eco-gds
	for grade in $(SPEED_GRADES); do $(MAKE) GRADE=$$grade grade-layouts || exit 1; done
	for variant in $(BUILD_VARIANTS); do $(MAKE) VARIANT=$$variant variant-layouts || exit 1; done
	@status=0; $(MAKE) signoff-all || status=1; \
	  for grade in $(SPEED_GRADES); do echo "== grade $$grade"; $(MAKE) GRADE=$$grade signoff-all || status=1; done; \
	  for variant in $(BUILD_VARIANTS); do echo "== variant $$variant"; $(MAKE) VARIANT=$$variant signoff-all || status=1; done; \
	  exit $$status

# A variant's layouts, views and GDS (make GRADE=900 grade-layouts, make VARIANT=lp variant-layouts).
# The spare build's include ECO 2's top and the patched synthesis that its sign-off reads.
# The bank with 256 x 256 sum memories is laid out alone; its top is release 1.5's, with the new bank's
# GDS streamed in.
ifeq ($(VARIANT),sram256)
variant-layouts: sram256-src bank-final bank-abstract bank-gds sram256-top
else
grade-layouts variant-layouts: layouts bank-gds top-gds
endif
variant-layouts: $(if $(filter spare,$(VARIANT)),abort-gds abort-synth)
variant-layouts: $(if $(filter narrow,$(VARIANT)),abort-src)
grade-layouts: $(if $(filter 1000,$(GRADE)),abort-src)

# Hand-off views of both levels for the chip's integration: GDS, abstract LEF, Liberty at SS, TT and
# FF, the routed netlist, extracted SPEF and the constraints of both modes. The top's netlist
# instantiates the bank, whose netlist and SPEF go with it. Release 1.1 hands over the top after ECO 1;
# RELEASE=1.0 writes the views of release 1.0 from the same checkout.
HANDOFF_DIR := $(BUILD_ROOT)/handoff
ifeq ($(GRADE),1000)
RELEASE ?= 1.8
else ifneq ($(GRADE),)
RELEASE ?= 1.2
else ifeq ($(VARIANT),lp)
RELEASE ?= 1.3
else ifeq ($(VARIANT),spare)
RELEASE ?= 1.5
else ifeq ($(VARIANT),narrow)
RELEASE ?= 1.6
else ifeq ($(VARIANT),sram256)
RELEASE ?= 1.7
else
RELEASE ?= 1.1
endif
ifeq ($(VARIANT)-$(RELEASE),spare-1.5)
# Release 1.5 is the spare build's top after ECO 2, with release 1.4's bank; RELEASE=1.4 writes
# release 1.4's views from the same checkout.
HANDOFF_TOP_FINAL := $(ABORT_FINAL)
HANDOFF_TOP_VIEWS := $(ABORT_TOP_VIEWS)
else ifneq ($(VARIANT),)
# A variant hands over its own layouts of both levels, under its build folder (build/grade900/handoff,
# build/lp/handoff).
HANDOFF_TOP_FINAL := $(TOP_DIR)/final/rcb_top
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
else ifeq ($(RELEASE),1.0)
HANDOFF_TOP_FINAL := $(TOP_DIR)/final/rcb_top
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
else
HANDOFF_TOP_FINAL := $(ECO_FINAL)
HANDOFF_TOP_VIEWS := $(ECO_TOP_VIEWS)
endif
HANDOFF_TOP_LIBS := $(foreach corner,ss tt ff,$(HANDOFF_TOP_VIEWS)/rcb_top_$(corner).lib)

# A grade's functional constraints are handed over with its period as the default, so that they need no
# environment setting in the chip's flow.
GRADE_NAME = (speed grade $(GRADE) MHz, core period $(CORE_PERIOD_PS) ps)
define GRADE_HANDOFF_SDC
sed -i -e 's/ : 1250}\]$$/ : $(CORE_PERIOD_PS)}]/' -e 's/Without one, the block runs at 800 MHz\./This copy defaults to the $(GRADE) MHz grade./' $(HANDOFF_DIR)/rcb_bank/rcb_bank.func.sdc $(HANDOFF_DIR)/rcb_top/rcb_top.func.sdc
	grep -q ' : $(CORE_PERIOD_PS)}\]$$' $(HANDOFF_DIR)/rcb_bank/rcb_bank.func.sdc
	grep -q ' : $(CORE_PERIOD_PS)}\]$$' $(HANDOFF_DIR)/rcb_top/rcb_top.func.sdc
endef

# The 1 GHz grade drops in for release 1.5, so its pin files and both LEFs' pins must equal release
# 1.5's. Its pin files are written again from the spare and ECO 2 builds to compare, and its LEFs are
# release 1.4's, which ECO 2 kept.
RELEASE_15_TOP := build/abort/top/final/rcb_top
RELEASE_15_BANK := build/spare/bank/final/rcb_bank
define GRADE_1000_COMPARE
env -u CORE_PERIOD_PS $(MAKE) --no-print-directory VARIANT=spare GRADE= build/spare/top/abstract/rcb_top_ss.lib
	rm -rf $(HANDOFF_DIR)/../release-1.5-pins
	python3 flow/handoff/pins.py --top-def $(RELEASE_15_TOP).def --top-netlist $(RELEASE_15_TOP).v \
	  --bank-def $(RELEASE_15_BANK).def --bank-netlist $(RELEASE_15_BANK).v --out $(HANDOFF_DIR)/../release-1.5-pins
	diff -r $(HANDOFF_DIR)/../release-1.5-pins $(HANDOFF_DIR)/pins
	python3 flow/handoff/lef_pins.py build/spare/bank/abstract/rcb_bank.lef $(HANDOFF_DIR)/rcb_bank/rcb_bank.lef
	python3 flow/handoff/lef_pins.py build/spare/top/abstract/rcb_top.lef $(HANDOFF_DIR)/rcb_top/rcb_top.lef
endef

.PHONY: handoff
ifeq ($(VARIANT),sram256)
# Release 1.7 hands over the new bank's views and the assembled top. The bank's LEF pins and the pin
# files must equal release 1.5's, which are written again from the spare and ECO 2 builds to compare.
RELEASE_15_PINS := $(SRAM256_DIR)/release-1.5-pins
handoff: variant-layouts
	rm -rf $(HANDOFF_DIR) $(RELEASE_15_PINS) && mkdir -p $(HANDOFF_DIR)/rcb_bank $(HANDOFF_DIR)/rcb_top
	cp $(BANK_GDS) $(BANK_LEF) $(BANK_VIEW_FILES) $(BANK_VIEWS)/rcb_bank.spef $(BANK_DIR)/final/rcb_bank.v \
	  constraints/rcb_bank.func.sdc constraints/rcb_bank.shift.sdc $(HANDOFF_DIR)/rcb_bank/
	cp $(SRAM256_TOP_FINAL).gds $(HANDOFF_DIR)/rcb_top/
	python3 flow/handoff/budgets.py --constraints constraints --top-ports $(SRAM256_TOP_FINAL).v \
	  --bank-ports $(BANK_DIR)/final/rcb_bank.v --out $(HANDOFF_DIR)/budgets
	python3 flow/handoff/pins.py --top-def $(SRAM256_TOP_FINAL).def --top-netlist $(SRAM256_TOP_FINAL).v \
	  --bank-def $(BANK_DIR)/final/rcb_bank.def --bank-netlist $(BANK_DIR)/final/rcb_bank.v --out $(HANDOFF_DIR)/pins
	python3 flow/handoff/pins.py --top-def $(RELEASED_TOP).def --top-netlist $(RELEASED_TOP).v \
	  --bank-def build/spare/bank/final/rcb_bank.def --bank-netlist build/spare/bank/final/rcb_bank.v --out $(RELEASE_15_PINS)
	diff -r $(RELEASE_15_PINS) $(HANDOFF_DIR)/pins
	python3 flow/handoff/lef_pins.py build/spare/bank/abstract/rcb_bank.lef $(BANK_LEF)
	echo "release $(RELEASE) (release 1.5's function and top, each bank's sum memory in two fakeram7_256x256)" > $(HANDOFF_DIR)/RELEASE
	cd $(HANDOFF_DIR) && sha256sum RELEASE */* > SHA256SUMS && cat SHA256SUMS
else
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
	$(if $(GRADE),$(GRADE_HANDOFF_SDC))
	$(if $(filter 1000,$(GRADE)),$(GRADE_1000_COMPARE))
	echo "release $(RELEASE)$(if $(GRADE), $(GRADE_NAME))$(if $(filter lp,$(VARIANT)), (low-power build at 800 MHz))$(if $(filter spare,$(VARIANT)), (low-power build at 800 MHz with spare cells$(if $(filter 1.5,$(RELEASE)),$(comma) ECO 2: ERROR.ABORT in metal only)))$(if $(filter narrow,$(VARIANT)), (release 1.5's function in the narrow outline for a 285 um slot))$(if $(filter 1000,$(GRADE)), (release 1.5's function))" > $(HANDOFF_DIR)/RELEASE
	cd $(HANDOFF_DIR) && sha256sum RELEASE */* > SHA256SUMS && cat SHA256SUMS
endif

# The README's layout pictures, scaled down from the final layouts' pictures. With GRADE=900 or
# VARIANT=lp, those of the variant, as rcb_top_900.png, rcb_bank_lp.png and so on.
IMAGE_SUFFIX := $(if $(VARIANT),_$(VARIANT))
.PHONY: readme-images
readme-images: pictures
	convert $(TOP_DIR)/final/rcb_top.png -resize 720x720 -strip doc/images/rcb_top$(IMAGE_SUFFIX).png
	convert $(BANK_DIR)/final/rcb_bank.png -resize 480x480 -strip doc/images/rcb_bank$(IMAGE_SUFFIX).png
