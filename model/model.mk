MODEL_BUILD := build/model
MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) tests/gen_cases.py --out tests/cases

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_rcb_model.py
