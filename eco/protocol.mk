# PROTOCOL CHECKS
# The estimate unit's two ordering checks, each judged once a reset has been seen, and the benches built
# with assertions enabled, with a unit case for each forbidden order. The released RTL and benches stay
# as they are: the patches are applied to a copy under build/protocol/src, which the released
# configurations' sign-off reads, and first in every ECO's copy.
PROTOCOL_DIR := build/protocol
PROTOCOL_SRC := $(PROTOCOL_DIR)/src
PROTOCOL_PATCHES := eco/protocol-rtl.patch eco/protocol-bench.patch
PROTOCOL_BASE := $(sort $(shell find rtl tb model tests sim -type f ! -name '*.pyc'))
PROTOCOL_COPIED := rtl tb model tests sim

$(PROTOCOL_DIR)/stamps/src: FORCE
	$(call stamp,$@,$(PROTOCOL_BASE) $(PROTOCOL_PATCHES),$(PROTOCOL_COPIED))
$(PROTOCOL_SRC)/applied: $(PROTOCOL_DIR)/stamps/src
	rm -rf $(PROTOCOL_SRC) && mkdir -p $(PROTOCOL_SRC)
	cp -r $(PROTOCOL_COPIED) $(PROTOCOL_SRC)/
	for file in $(PROTOCOL_PATCHES); do patch -d $(PROTOCOL_SRC) -p1 -F 0 -s --no-backup-if-mismatch < $$file || exit 1; done
	find $(PROTOCOL_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

.PHONY: protocol-src protocol-bench protocol-unit
protocol-src: $(PROTOCOL_SRC)/applied

protocol-bench: $(PROTOCOL_SRC)/applied
	$(MAKE) --no-print-directory -C $(PROTOCOL_SRC) -f tb/tb.mk bench

# Every unit bench of the released function, and the two forbidden orders, which must stop on the checks.
protocol-unit: $(PROTOCOL_SRC)/applied
	$(MAKE) --no-print-directory -C $(PROTOCOL_SRC) -f tb/unit/unit.mk unit-estimate unit-estimate-order unit-host \
	  unit-bank unit-top
