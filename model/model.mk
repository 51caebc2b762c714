MODEL_PYTHON ?= python3
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_CASES := $(MODEL_DIR)/../tests/cases

.PHONY: cases model-check

cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_CASES)

# The bad case must fail with exit 1, a mismatch. Exit 2 means the check could not run.
model-check:
	$(MODEL_PYTHON) $(MODEL_DIR)/check_model.py
	@$(MODEL_PYTHON) $(MODEL_DIR)/check_model.py --case $(MODEL_CASES)/model_bad; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "model_bad: wrong expectation detected"; \
	else \
		echo "model_bad: not detected (exit $$status)"; \
		exit 1; \
	fi
