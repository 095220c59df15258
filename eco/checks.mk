# Own checks of the release 1.1 top

# The ECO top is checked with the release 1.0 lanes, and every check writes
# under build/own/eco so that the release checks' results stay beside them.
# lane-timing and pass-through look at the lane alone, which the ECO does not
# change, so they are not repeated here.
ECO_TOP_DB := $(ECO_BUILD)/6_final.odb
ECO_LANE_DB := build/fit_lane/6_final.odb
ECO_OWN := build/own/eco
ECO_SIGNOFF := build/signoff/karlo_tfm_eco
ECO_OWN_CHECKS = eco-scan-shift eco-reset-x eco-mbist-netlist eco-flat-timing eco-clock-spread eco-workload-power \
                 eco-sram-enables eco-clock-gates eco-ir-budget

# Share of the top's own flops behind clock gates in release 1.0
ECO_TOP_SHARE_MIN ?= 89.23

ECO_FLAT = FLAT_BUILD=$(ECO_OWN)/timing FLAT_TOP_ODB=$(ECO_TOP_DB) FLAT_LANE_ODB=$(ECO_LANE_DB) \
           FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
           FLAT_LANE_SPEF=build/signoff/fit_lane/parasitics/CORNER.spef

.PHONY: $(ECO_OWN_CHECKS) eco-own-checks

# Scan shift through every chain, lengths beside release 1.0
# The lane's chains are shifted inside the top only, since the release run
# already shifts the same lane netlist alone.
eco-scan-shift: $(ECO_TOP_DB) $(ECO_LANE_DB) build/karlo_tfm/6_final.odb
	$(PYTHON) scripts/scan_shift.py --level karlo_tfm --lane $(ECO_LANE_DB) --top $(ECO_TOP_DB) \
	  --compare-top build/karlo_tfm/6_final.odb --out $(ECO_OWN)/scan

# Four-state reset of the patched RTL and the ECO netlist
eco-reset-x: eco-src $(ECO_TOP_DB) $(ECO_LANE_DB)
	$(PYTHON) scripts/reset_x.py --top-design karlo_tfm_eco --read-thin \
	  --lane-netlist $(ECO_LANE_DB) --top-netlist $(ECO_TOP_DB) --out $(ECO_OWN)/reset

eco-mbist-netlist: $(ECO_TOP_DB) $(ECO_LANE_DB)
	$(PYTHON) scripts/mbist_netlist.py --lane $(ECO_LANE_DB) --top $(ECO_TOP_DB) --out $(ECO_OWN)/mbist

eco-flat-timing: $(ECO_TOP_DB) $(ECO_LANE_DB)
	$(ECO_FLAT) sta -no_init -no_splash -exit scripts/flat_timing.tcl

eco-clock-spread: $(ECO_TOP_DB) $(ECO_LANE_DB)
	$(ECO_FLAT) sta -no_init -no_splash -exit scripts/clock_spread.tcl

# Power and SRAM enables with the patched testbench
# Its runs write THIN_LIMIT and check THIN_COUNT, so they need the release
# 1.1 vectors and fail on a top without the count.
eco-workload-power: eco-src $(ECO_TOP_DB) $(ECO_LANE_DB)
	ACTIVITY_DESIGN=karlo_tfm_eco $(PYTHON) scripts/workload_power.py --threads 3 \
	  --lane-db $(ECO_LANE_DB) --top-db $(ECO_TOP_DB) --top-spef $(ECO_BUILD)/6_final.spef \
	  --out $(ECO_OWN)/power/workload --gate-build $(ECO_OWN)/power/gate

eco-sram-enables: eco-src $(ECO_TOP_DB) $(ECO_LANE_DB)
	ACTIVITY_DESIGN=karlo_tfm_eco $(PYTHON) scripts/sram_enables.py --gate --threads 3 \
	  --lane-db $(ECO_LANE_DB) --top-db $(ECO_TOP_DB) \
	  --out $(ECO_OWN)/power/sram --gate-build $(ECO_OWN)/power/gate

# Clock gates, flat and the top's own share
eco-clock-gates: $(ECO_TOP_DB) $(ECO_LANE_DB)
	LANE_DB=$(ECO_LANE_DB) TOP_DB=$(ECO_TOP_DB) TOP_SHARE_MIN=$(ECO_TOP_SHARE_MIN) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/clock_gate_share.tcl

# Static IR drop from the ECO top's sign-off report
eco-ir-budget: $(ECO_LANE_DB)
	IR_TOP_REPORT=$(ECO_SIGNOFF)/report.json IR_TOP_CONFIG=signoff/karlo_tfm_eco.toml OPENROAD=$(OPENROAD) \
	  $(PYTHON) scripts/ir_budget.py --out $(ECO_OWN)/ir_budget

# Every own check of the ECO top, each run even when one before it fails
eco-own-checks:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)"
