# Own checks of the 150 MHz grade

# The release checks run on the grade's final databases, sign-off reports
# and design descriptions, and write under build/own/grade. Every run of the
# testbench takes the core period from the clk entry of the grade's design
# description, and every timing session gets it in KARLO_CLK_PERIOD_NS, which
# the constraints read.
GRADE_DESIGN ?= karlo_tfm_150
GRADE_LANE_DESIGN ?= fit_lane_150
GRADE_LANE_BUILD ?= build/fit_lane_150
GRADE_TOP_BUILD ?= build/karlo_tfm_150
GRADE_LANE_DB = $(GRADE_LANE_BUILD)/6_final.odb
GRADE_TOP_DB = $(GRADE_TOP_BUILD)/6_final.odb
GRADE_LANE_SIGNOFF ?= build/signoff/fit_lane_150
GRADE_TOP_SIGNOFF ?= build/signoff/karlo_tfm_150
GRADE_LANE_CONFIG ?= signoff/fit_lane_150.toml
GRADE_TOP_CONFIG ?= signoff/karlo_tfm_150.toml
GRADE_TOP_LIMITS ?= signoff/karlo_tfm_150.limits.toml
GRADE_OWN ?= build/own/grade

# Databases that make builds before a check
# Set both empty to check databases that make must not rebuild here, such
# as the release ones.
GRADE_LANE_DEPS ?= $(GRADE_LANE_DB)
GRADE_TOP_DEPS ?= $(GRADE_TOP_DB)

# Core period of the grade's design description
GRADE_CLOCK_NS = $(shell $(PYTHON) -c 'import json; print(*[clock["period_ns"] for clock in json.load(open("designs/$(GRADE_DESIGN).json"))["clocks"] if clock["port"] == "clk"])')
GRADE_STA_ENV = KARLO_CLK_PERIOD_NS=$(GRADE_CLOCK_NS)

GRADE_FLAT = $(GRADE_STA_ENV) FLAT_BUILD=$(GRADE_OWN)/timing FLAT_TOP_ODB=$(GRADE_TOP_DB) FLAT_LANE_ODB=$(GRADE_LANE_DB) \
             FLAT_TOP_SPEF=$(GRADE_TOP_SIGNOFF)/parasitics/CORNER.spef \
             FLAT_LANE_SPEF=$(GRADE_LANE_SIGNOFF)/parasitics/CORNER.spef
GRADE_PASS = PASS_LANE_ODB=$(GRADE_LANE_DB) PASS_LANE_REPORT=$(GRADE_LANE_SIGNOFF)/report.json \
             PASS_TOP_REPORT=$(GRADE_TOP_SIGNOFF)/report.json PASS_TOP_LIMITS=$(GRADE_TOP_LIMITS)

GRADE_OWN_CHECKS = grade-scan-shift grade-reset-x grade-mbist-netlist grade-lane-timing grade-flat-timing \
                   grade-clock-spread grade-pass-through grade-workload-power grade-sram-enables grade-clock-gates \
                   grade-ir-budget grade-periods

.PHONY: $(GRADE_OWN_CHECKS) grade-own-checks grade-power-window

grade-scan-shift: $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	$(PYTHON) scripts/scan_shift.py --lane $(GRADE_LANE_DB) --top $(GRADE_TOP_DB) --out $(GRADE_OWN)/scan

# Four-state reset of the grade's RTL and final netlists
grade-reset-x: grade-src $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	$(PYTHON) scripts/reset_x.py --top-design $(GRADE_DESIGN) --lane-design $(GRADE_LANE_DESIGN) --read-thin \
	  --lane-netlist $(GRADE_LANE_DB) --top-netlist $(GRADE_TOP_DB) --out $(GRADE_OWN)/reset

grade-mbist-netlist: $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	$(PYTHON) scripts/mbist_netlist.py --design $(GRADE_DESIGN) --lane $(GRADE_LANE_DB) --top $(GRADE_TOP_DB) \
	  --out $(GRADE_OWN)/mbist

# Lane timing in each mode at each corner on the flow's own extraction
grade-lane-timing: $(GRADE_LANE_DEPS)
	@echo "lane_timing: $(GRADE_LANE_DB), clk $(GRADE_CLOCK_NS) ns"
	$(GRADE_STA_ENV) $(MAKE) --no-print-directory lane-timing LANE_TIMING_BUILD=$(GRADE_LANE_BUILD)

grade-flat-timing: $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	$(GRADE_FLAT) sta -no_init -no_splash -exit scripts/flat_timing.tcl

grade-clock-spread: $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	$(GRADE_FLAT) sta -no_init -no_splash -exit scripts/clock_spread.tcl

grade-pass-through: $(GRADE_LANE_DEPS)
	$(GRADE_STA_ENV) $(GRADE_PASS) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/pass_through.tcl

# Power and SRAM enables at the grade's period
# Both share one gate-level harness, built from the grade's netlists.
grade-workload-power: grade-src $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	ACTIVITY_DESIGN=$(GRADE_DESIGN) $(PYTHON) scripts/workload_power.py --threads 3 \
	  --lane-db $(GRADE_LANE_DB) --top-db $(GRADE_TOP_DB) \
	  --lane-spef $(GRADE_LANE_BUILD)/6_final.spef --top-spef $(GRADE_TOP_BUILD)/6_final.spef \
	  --out $(GRADE_OWN)/power/workload --gate-build $(GRADE_OWN)/power/gate

grade-sram-enables: grade-src $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	ACTIVITY_DESIGN=$(GRADE_DESIGN) $(PYTHON) scripts/sram_enables.py --gate --threads 3 \
	  --lane-db $(GRADE_LANE_DB) --top-db $(GRADE_TOP_DB) \
	  --out $(GRADE_OWN)/power/sram --gate-build $(GRADE_OWN)/power/gate

grade-clock-gates: $(GRADE_LANE_DEPS) $(GRADE_TOP_DEPS)
	LANE_DB=$(GRADE_LANE_DB) TOP_DB=$(GRADE_TOP_DB) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/clock_gate_share.tcl

# Static IR drop of both levels from the grade's sign-off reports
grade-ir-budget: $(GRADE_LANE_DEPS)
	IR_LANE_REPORT=$(GRADE_LANE_SIGNOFF)/report.json IR_TOP_REPORT=$(GRADE_TOP_SIGNOFF)/report.json \
	  IR_LANE_CONFIG=$(GRADE_LANE_CONFIG) IR_TOP_CONFIG=$(GRADE_TOP_CONFIG) $(GRADE_STA_ENV) $(GRADE_PASS) \
	  OPENROAD=$(OPENROAD) $(PYTHON) scripts/ir_budget.py --out $(GRADE_OWN)/ir_budget

# Reset and register runs of the grade's RTL on and off the 3:1 clock ratio
# At 6.66 ns three core periods are within 0.02 ns of one pclk period, so
# these runs also go at 7.35 ns and 6.9 ns.
grade-periods: grade-src
	$(PYTHON) scripts/bench_periods.py --design $(GRADE_DESIGN) --periods 7.35 6.9 $(GRADE_CLOCK_NS) --threads 3 \
	  --out $(GRADE_OWN)/periods

# Sustained windows of the workload run at the grade's period
# Copy them into [power] of both sign-off configurations whenever the RTL,
# the testbench or the vectors change.
grade-power-window: grade-src
	$(PYTHON) scripts/power_window.py --design $(GRADE_DESIGN) --top-config $(GRADE_TOP_CONFIG) \
	  --lane-config $(GRADE_LANE_CONFIG) --threads 3 --out $(GRADE_OWN)/power_window

# Every own check of the grade, each run even when one before it fails
grade-own-checks:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(GRADE_OWN_CHECKS)"
