# Karlo-TFM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all test vectors check-vectors model-test bench mutants early signoff

all: vectors

# Reference model and vectors
vectors:
	$(PYTHON) model/make_cases.py

check-vectors:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model

# Function checks of the top level, which also test the lanes where they stand
bench:
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --only mutants --out build/signoff/mutants

# Flow stages of both levels
-include flow/flow.mk
-include flow/karlo_tfm/views.mk
