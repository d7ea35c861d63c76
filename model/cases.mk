# Test cases from the reference model

MODEL_PYTHON ?= python3

.PHONY: cases check-cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py

check-cases:
	$(MODEL_PYTHON) model/gen_cases.py --check

model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/
