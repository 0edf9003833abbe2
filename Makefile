.DEFAULT_GOAL := help

-include tb/tb.mk
-include model/model.mk
include tools/tools.mk
include flow/flow.mk
-include flow/stream.mk
include checks/checks.mk

.PHONY: help
help:
	@echo "bank-synth bank-floorplan bank-global bank-place bank-cts bank-route bank-abstract"
	@echo "top-synth top-floorplan top-global top-place top-cts top-route"
	@echo "ci-flow ci-floorplan-check"

# Both sign-off runs, then every project check, from a clean checkout: the layouts, views and GDS of
# both levels are built first.
.PHONY: signoff
signoff: layouts bank-gds top-gds
	$(MAKE) signoff-all

# The README's layout pictures, scaled down from the final layouts' pictures.
.PHONY: readme-images
readme-images: pictures
	convert build/top/final/rcb_top.png -resize 720x720 -strip doc/images/rcb_top.png
	convert build/bank/final/rcb_bank.png -resize 480x480 -strip doc/images/rcb_bank.png
