# REFERENCE MODEL AND BENCH CASES
PYTHON    ?= python3
MODEL_DIR := model
CASES_DIR := tests/cases

.PHONY: cases check-cases model-test model-study

cases:
	rm -rf $(CASES_DIR)/*/
	$(PYTHON) $(MODEL_DIR)/cases.py --out $(CASES_DIR)

# The committed cases must match a fresh run of the model bit for bit.
check-cases:
	@set -e; scratch=$$(mktemp -d /tmp/model-cases.XXXXXX); \
	trap 'rm -rf $$scratch' EXIT; \
	$(PYTHON) $(MODEL_DIR)/cases.py --out $$scratch; \
	test -n "$$(ls $(CASES_DIR))"; \
	diff -r -q $(CASES_DIR) $$scratch && echo "cases match the model"

model-test:
	$(PYTHON) -m unittest discover -s $(MODEL_DIR) -t $(MODEL_DIR) -v

model-study:
	$(PYTHON) $(MODEL_DIR)/study.py
