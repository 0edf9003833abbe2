# SUM MEMORY OF 256 X 256
# Release 1.5's function with each bank's sum memory in two fakeram7_256x256. The wrapper, the bank's
# instances, the macro's model and the benches that reach into the macros are patches on top of ECO 1's
# and ECO 2's, applied to a copy under build/sram256/src.
SRAM256_DIR := build/sram256
SRAM256_SRC := $(SRAM256_DIR)/src
SRAM256_PATCHES := $(ABORT_PATCHES) eco/sram256-rtl.patch eco/sram256-bench.patch
SRAM256_BANK_RTL = $(SRAM256_SRC)/rtl/rcb_pkg.sv $(sort $(wildcard $(SRAM256_SRC)/rtl/common/*.sv)) \
  $(sort $(wildcard $(SRAM256_SRC)/rtl/bank/*.sv))

$(SRAM256_DIR)/stamps/src: FORCE
	$(call stamp,$@,$(ECO_BASE) $(SRAM256_PATCHES),$(ECO_COPIED))
$(SRAM256_SRC)/applied: $(SRAM256_DIR)/stamps/src
	rm -rf $(SRAM256_SRC) && mkdir -p $(SRAM256_SRC)
	cp -r $(ECO_COPIED) $(SRAM256_SRC)/
	for file in $(SRAM256_PATCHES); do patch -d $(SRAM256_SRC) -p1 -F 0 -s --no-backup-if-mismatch < $$file || exit 1; done
	find $(SRAM256_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

.PHONY: sram256-src
sram256-src: $(SRAM256_SRC)/applied

.PHONY: sram256-bench sram256-unit sram256-unit-all
sram256-bench: $(SRAM256_SRC)/applied
	$(MAKE) --no-print-directory -C $(SRAM256_SRC) -f tb/tb.mk bench

# The bank's unit bench at two and four lanes, with the pair rule's checker bound in.
sram256-unit: $(SRAM256_SRC)/applied
	$(MAKE) --no-print-directory -C $(SRAM256_SRC) -f tb/unit/unit.mk unit-bank

# Every unit bench in the copy. The host bench checks the pair's wrapper and macro model, and the top's
# bench binds the pair checker into each bank.
sram256-unit-all: $(SRAM256_SRC)/applied
	$(MAKE) --no-print-directory -C $(SRAM256_SRC) -f tb/unit/unit.mk unit-estimate unit-host unit-bank unit-top unit-floor

ifeq ($(VARIANT),sram256)
# TOP
# Release 1.5's routed top as it is, under the names that the derivative's sign-off and checks read,
# streamed with the new bank's GDS into the assembled top.
RELEASED_TOP := build/abort/top/final/rcb_top
SRAM256_TOP_DIR := $(SRAM256_DIR)/assembled
SRAM256_TOP_FINAL := $(SRAM256_TOP_DIR)/final/rcb_top

$(RELEASED_TOP).def:
	$(MAKE) --no-print-directory VARIANT=spare abort-final

$(SRAM256_TOP_FINAL).def: $(RELEASED_TOP).def
	mkdir -p $(dir $@)
	for suffix in def odb v; do cp $(RELEASED_TOP).$$suffix $(SRAM256_TOP_FINAL).$$suffix || exit 1; done

$(STREAM_DIR)/stamps/sram256_top: $(SRAM256_TOP_FINAL).def $(BANK_GDS) $(BANK_LEF) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(STREAM_SCRIPT),$(STREAM_TECH) $(KIT_GDS) $(KIT_LEFS) $(TOP_STREAM_LEFS) $(TOP_MACROS) $(BANK_MACROS))
$(SRAM256_TOP_FINAL).gds: $(STREAM_DIR)/stamps/sram256_top
	$(call stream,SRAM256_TOP,rcb_top,$(TOP_STREAM_LEFS),$(BANK_GDS),$(TOP_MACROS) $(BANK_MACROS))

.PHONY: sram256-top
sram256-top: $(SRAM256_TOP_FINAL).gds

# CHECKS
# The top's spares are release 1.5's: its placement is release 1.4's, and ECO 2 used some of them.
TOP_FINAL := $(SRAM256_TOP_FINAL)
TOP_PLACED := build/spare/top/4_1_global.def
SPARE_USED := build/abort/top/8_abort_edit.used

# Sign-off holds the top's netlist to release 1.5's. Its placement, pins, outline and every layer are
# held here: the DEF must be release 1.5's byte for byte, as its clean-checkout run recorded it.
RELEASED_TOP_DEF_SHA256 := a2a51fb51a07555efc653fc718e7a15895f5ce0a494708a0461ad3ee4bb54a78

.PHONY: check-released-top
check-released-top:
	$(call need_files,$(TOP_FINAL).def,sram256-top)
	@found=$$(sha256sum < $(TOP_FINAL).def | cut -d' ' -f1); \
	if [ "$$found" = "$(RELEASED_TOP_DEF_SHA256)" ]; then \
	  echo "RESULT released top: pass, the top's DEF is release 1.5's ($${found})"; \
	else \
	  echo "RESULT released top: FAIL, the top's DEF is $${found}, not release 1.5's $(RELEASED_TOP_DEF_SHA256)"; exit 1; \
	fi

SIGNOFF_ITEMS += check-released-top

# PICTURE
# The new bank, with its spare clusters ringed; the top is release 1.5's picture.
.PHONY: sram256-picture
sram256-picture: $(BANK_DIR)/final/rcb_bank.def
	LEFS="$(KIT_LEFS) $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" DEF_FILE=$(BANK_DIR)/final/rcb_bank.def \
	  IMAGE=$(BANK_DIR)/final/rcb_bank.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PICTURE_SCRIPT) > $(BANK_DIR)/logs/picture.log 2>&1
	$(call mark_spares,$(BANK_DIR)/final/rcb_bank.png,$(BANK_DIR)/final/rcb_bank.def)
	convert $(BANK_DIR)/final/rcb_bank.png -resize 480x480 -strip doc/images/rcb_bank_sram256.png
endif
