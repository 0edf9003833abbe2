# BANK BENCH CASES
BANK_PYTHON ?= python3

.PHONY: bank-cases

bank-cases:
	$(BANK_PYTHON) tests/bank/gen_bank_cases.py --out tests/bank
