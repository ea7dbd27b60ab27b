PYTHON ?= python3

.PHONY: cases bits test

cases:
	$(PYTHON) gen_cases.py

bits:
	$(PYTHON) gen_cases.py bits

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider test_model.py
