# Reference model cases

PYTHON ?= python3

.PHONY: cases model-test

# regenerate the directed cases
cases:
	$(PYTHON) model/make_cases.py tests/cases

# run the model self-test
model-test:
	$(PYTHON) model/test_model.py
