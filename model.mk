# Reference model: unit tests and test vector cases

MODEL_BUILD ?= build/model
PYTHON ?= python3
MODEL_PYTHON = PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache $(PYTHON)

.PHONY: model-test cases

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_model.py

# The cases are regenerated beside the committed ones and must match them.
cases:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) tests/cases/generate.py --output $(MODEL_BUILD)/cases
	diff -r -x generate.py -x __pycache__ tests/cases $(MODEL_BUILD)/cases
