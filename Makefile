# Karlo-TFM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all test vectors check-vectors model-test bench coverage mutants early signoff

all: vectors

# Checks of every landing
test: model-test check-vectors bench coverage mutants fit_lane-check early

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

coverage:
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --only coverage --out build/signoff/coverage

mutants:
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --only mutants --out build/signoff/mutants

# Constraints and taps of both levels before routing
early: build/fit_lane/6_place.odb build/karlo_tfm/1_synth.v
	$(SIGNOFF) run signoff/fit_lane.toml -j $(JOBS) --early build/fit_lane/6_place.odb --out build/signoff/early-fit_lane
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --early build/karlo_tfm/1_synth.v --out build/signoff/early-karlo_tfm

# Flow stages of both levels
-include flow/flow.mk
-include flow/views.mk
