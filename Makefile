# Karlo-TFM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
# A release run passes --record, so that sign-off writes runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: views-copy all test tap-currents power-window liberty-case vectors check-vectors model-test bench faults coverage mutants early signoff pictures reset-x-rtl apb-reset-rtl scan-shift-placed sram-enables-rtl

all: vectors

# Checks of every landing
# The 150 MHz grade's checks run beside the release checks, with their log
# in build/test_grade.log.
TEST_RELEASE = model-test check-vectors bench faults coverage mutants fit_lane-check early \
               reset-x-rtl apb-reset-rtl scan-shift-placed sram-enables-rtl
TEST_GRADE = grade-bench grade-faults fit_lane_150-check grade-early
.PHONY: test-release test-grade
test:
	@mkdir -p build
	@$(MAKE) --no-print-directory grade-src
	@{ $(MAKE) --no-print-directory test-grade > build/test_grade.log 2>&1; echo $$? > build/test_grade.rc; } & \
	grade=$$!; \
	$(MAKE) --no-print-directory test-release; release=$$?; \
	wait $$grade; echo "test: grade checks"; cat build/test_grade.log; \
	if [ $$release -ne 0 ] || [ "$$(cat build/test_grade.rc)" != 0 ]; then echo "test: failed"; exit 1; fi
	@echo "test: every check passed"

test-release: $(TEST_RELEASE)
test-grade: $(TEST_GRADE)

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

# Planted faults, each of which the bench must catch
faults:
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --only faults --out build/signoff/faults

coverage:
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --only coverage --out build/signoff/coverage

mutants:
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --only mutants --out build/signoff/mutants

# Constraints and taps of both levels before routing
early: build/fit_lane/6_place.odb build/karlo_tfm/1_synth.v
	$(SIGNOFF) run signoff/fit_lane.toml -j $(JOBS) --early build/fit_lane/6_place.odb --out build/signoff/early-fit_lane
	$(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) --early build/karlo_tfm/1_synth.v --out build/signoff/early-karlo_tfm

# Four-state reset simulation of both RTL levels
reset-x-rtl:
	$(PYTHON) scripts/reset_x.py --level rtl

# APB reset around the core's copy of a held access, each path into the core
# delayed on its own
apb-reset-rtl:
	$(PYTHON) scripts/apb_reset.py

# SRAM enables in every testbench run on the RTL
sram-enables-rtl:
	$(PYTHON) scripts/sram_enables.py

# Scan shift through the placed lane's chains
scan-shift-placed: build/fit_lane/6_place.odb
	$(PYTHON) scripts/scan_shift.py --level fit_lane --lane build/fit_lane/6_place.odb

# Flow stages of both levels and of the 150 MHz grade
-include grade/levels.mk
-include flow/flow.mk
-include flow/views.mk
-include grade/grade.mk

# Own checks of the final databases
# Sign-off writes each level's parasitics at both corners, and the flat
# checks read them.
FLAT_PARASITICS = FLAT_TOP_SPEF=build/signoff/karlo_tfm/parasitics/CORNER.spef \
                  FLAT_LANE_SPEF=build/signoff/fit_lane/parasitics/CORNER.spef
OWN_CHECKS = scan-shift reset-x mbist-netlist lane-timing flat-timing clock-spread pass-through workload-power sram-enables clock-gates ir-budget

.PHONY: $(OWN_CHECKS) own-checks

scan-shift: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(PYTHON) scripts/scan_shift.py --lane build/fit_lane/6_final.odb --top build/karlo_tfm/6_final.odb

reset-x: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(PYTHON) scripts/reset_x.py --lane-netlist build/fit_lane/6_final.odb --top-netlist build/karlo_tfm/6_final.odb

# Memory BIST on every SRAM of both final netlists
mbist-netlist: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(PYTHON) scripts/mbist_netlist.py --lane build/fit_lane/6_final.odb --top build/karlo_tfm/6_final.odb

flat-timing: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(FLAT_PARASITICS) sta -no_init -no_splash -exit scripts/flat_timing.tcl

clock-spread: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(FLAT_PARASITICS) sta -no_init -no_splash -exit scripts/clock_spread.tcl

pass-through: build/fit_lane/6_final.odb
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pass_through.tcl

# Power of the full, partial and idle workloads from the final netlists
workload-power: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(PYTHON) scripts/workload_power.py --threads 3

# SRAM enables on the final netlists
# The gate-level harness is shared with the power run, and whichever runs
# second reuses it when the netlists are the same.
sram-enables: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(PYTHON) scripts/sram_enables.py --gate --threads 3

clock-gates: build/fit_lane/6_final.odb build/karlo_tfm/6_final.odb
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/clock_gate_share.tcl

# Static IR drop of both levels and the lane straps added at 1.25 times
# full load, from the sign-off reports and the pass-through estimate
ir-budget: build/fit_lane/6_final.odb
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/ir_budget.py

# Load and delay of one small case with the PDK's standard-cell Liberty and
# with the flow platform's copy, which sign-off reads
liberty-case:
	LIBERTY_CASE_LABEL=pdk LIBERTY_CASE_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
	  sta -no_init -no_splash -exit scripts/liberty_case/case.tcl 2>&1 | grep "^liberty_case:"
	LIBERTY_CASE_LABEL=platform LIBERTY_CASE_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  sta -no_init -no_splash -exit scripts/liberty_case/case.tcl 2>&1 | grep "^liberty_case:"

# Lane timing in each mode at each corner on the flow's own extraction
LANE_TIMING_BUILD ?= build/fit_lane
lane-timing: $(LANE_TIMING_BUILD)/6_final.odb
	@mkdir -p $(LANE_TIMING_BUILD)/logs; failed=""; \
	for mode in func mbist shift; do \
	  for corner in slow fast; do \
	    log=$(LANE_TIMING_BUILD)/logs/lane_timing_$${mode}_$$corner.log; \
	    FLOW_LEVEL=fit_lane FLOW_BUILD=$(LANE_TIMING_BUILD) FLOW_THREADS=$(FLOW_THREADS) LANE_MODE=$$mode LANE_CORNER=$$corner \
	      $(OPENROAD) -no_init -no_splash -exit scripts/lane_timing.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep "^lane_timing:" $$log || failed="$$failed $$mode/$$corner(no figures)"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "lane_timing: FAIL$$failed"; exit 1; fi; \
	echo "lane_timing: PASS"

# Sustained windows of the workload run
# Copy them into [power] of both sign-off configurations whenever the RTL,
# the testbench or the vectors change.
power-window:
	$(PYTHON) scripts/power_window.py --design karlo_tfm --top-config signoff/karlo_tfm.toml \
	  --lane-config signoff/fit_lane.toml --threads 3 --out build/own/power_window

# Current of each supply tap of the top, from its sign-off IR drop run
tap-currents:
	$(PYTHON) scripts/tap_currents.py --lef build/karlo_tfm/views/karlo_tfm.lef --ir build/signoff/karlo_tfm/ir

# Every own check, each run even when one before it fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Sign-off of both levels
# Both levels are built to GDS with their hand-off views, sign-off runs on
# each, and the own checks follow. Every part runs, and the target fails if
# any part failed. The flow itself runs one stage at a time; the lane's
# sign-off runs beside the top's flow, and the top's sign-off beside the own
# checks that read only the final databases. The checks that read sign-off's
# parasitics or drop figures run last.
SIGNOFF_FREE_CHECKS = scan-shift reset-x mbist-netlist lane-timing workload-power sram-enables clock-gates
SIGNOFF_READ_CHECKS = $(filter-out $(SIGNOFF_FREE_CHECKS),$(OWN_CHECKS))
.PHONY: release-signoff
release-signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed
	$(MAKE) --no-print-directory fit_lane-views build/fit_lane/6_final.gds
	@{ $(SIGNOFF) run signoff/fit_lane.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/fit_lane \
	  > build/signoff/fit_lane.log 2>&1 || echo fit_lane >> build/signoff/failed; } & \
	lane=$$!; \
	$(MAKE) --no-print-directory handoff || echo handoff >> build/signoff/failed; \
	wait $$lane; tail -3 build/signoff/fit_lane.log
	@if grep -qsx handoff build/signoff/failed; then echo "signoff: failed: handoff"; exit 1; fi
	@{ $(SIGNOFF) run signoff/karlo_tfm.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/karlo_tfm \
	  > build/signoff/karlo_tfm.log 2>&1 || echo karlo_tfm >> build/signoff/failed; } & \
	top=$$!; \
	for check in $(SIGNOFF_FREE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> build/signoff/failed; \
	done; \
	wait $$top; tail -3 build/signoff/karlo_tfm.log
	@for check in $(SIGNOFF_READ_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> build/signoff/failed; \
	done
	@if [ -s build/signoff/failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < build/signoff/failed)"; exit 1; fi
	@echo "signoff: both levels and the own checks ran without a failure"

# Sign-off of every release
# The 150 MHz grade is built and signed off beside release 1.2, with its
# log in build/signoff/grade.log. Its patched copy of the sources is made
# first.
signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed build/signoff/grade_failed
	@$(MAKE) --no-print-directory grade-src
	@{ $(MAKE) --no-print-directory grade-signoff > build/signoff/grade.log 2>&1 || echo grade-signoff >> build/signoff/grade_failed; } & \
	grade=$$!; \
	$(MAKE) --no-print-directory release-signoff; release=$$?; \
	wait $$grade; tail -5 build/signoff/grade.log; \
	if [ $$release -ne 0 ] || [ -s build/signoff/grade_failed ]; then \
	  echo "signoff: failed: $$(cat build/signoff/failed build/signoff/grade_failed 2>/dev/null | sort -u | tr '\n' ' ')"; exit 1; \
	fi
	@echo "signoff: releases 1.2 and 2.0 and every own check ran without a failure"

# Committed copies of the hand-off views
# Sign-off's rebuilt check compares them with the views of each build. Copy
# them from the release run's build.
VIEW_COPIES = .lef _slow.lib _typ.lib _fast.lib _pins.csv .sdc
views-copy:
	@for level in fit_lane karlo_tfm; do \
	  mkdir -p views/$$level; \
	  for suffix in $(VIEW_COPIES); do cp build/$$level/views/$$level$$suffix views/$$level/ || exit 1; done; \
	done
	cp build/handoff/manifest.csv views/
	@ls -l views/*

# Layout pictures of the run records, made from the final GDS
pictures: build/fit_lane/6_final.gds build/karlo_tfm/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds_file=build/fit_lane/6_final.gds -rd png_file=runs/fit_lane_final.png -rd width_px=900
	klayout -zz -r scripts/layout_picture.py -rd gds_file=build/karlo_tfm/6_final.gds -rd png_file=runs/karlo_tfm_final.png -rd width_px=1200
