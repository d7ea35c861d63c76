# Test cases from the reference model

MODEL_PYTHON ?= python3

.PHONY: cases check-cases model-test unpack-cases

cases:
	$(MODEL_PYTHON) model/gen_cases.py
	$(MAKE) --no-print-directory unpack-cases

check-cases:
	$(MODEL_PYTHON) model/gen_cases.py --check

model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/

# Packed stimuli
# A long case is committed compressed. The testbench reads the plain file, which is written
# beside it whenever its content differs, and which git ignores.
PACKED_STIMULI = $(wildcard tests/cases/*.stim.gz tests/cases/eco/*.stim.gz)

unpack-cases:
	@for packed in $(PACKED_STIMULI); do \
	    gzip -dc $$packed | cmp -s - $${packed%.gz} || gzip -dc $$packed > $${packed%.gz} || exit 1; \
	done
