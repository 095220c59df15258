# Release 2.0, the 150 MHz grade

GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

.PHONY: grade-src

# Patch a copy of the release sources
GRADE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
grade-src: $(GRADE_SRC)/patched
build/grade/src.hash: FORCE
	@mkdir -p build/grade
	@scripts/stamp.sh $@ $(GRADE_RTL) tb/karlo_tfm_tb.sv $(GRADE_PATCHES)

$(GRADE_SRC)/patched: build/grade/src.hash
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Record the stage variables of each grade level
# They are inputs of every stage, so each level's values are written to a
# file that the stage stamps read, and which is rewritten only when they
# change.
GRADE_STAMPS = 1_synth 2_floorplan 3_macros 4_pins 5_pdn 6_place 7_cts 8_grt 9_route 9_eco 10_finish views/views
define grade_settings_rules
build/$(1)/grade_settings.txt: FORCE
	@mkdir -p build/$(1)
	@printf '%s\n' 'design $$($(1)_DESIGN)' 'threads $$($(1)_THREADS)' 'stages $$($(1)_STAGE_ENV)' \
	  'synthesis $$($(1)_SYNTH_ARGS)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "grade: $$@ changed"; fi
$(foreach stage,$(GRADE_STAMPS),build/$(1)/$(stage).hash): build/$(1)/grade_settings.txt
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_settings_rules,$(level))))

# Synthesize the grade from the patched copy
build/fit_lane_150/1_synth.hash: $(GRADE_SRC)/patched
build/karlo_tfm_150/1_synth.hash: $(GRADE_SRC)/patched

# Redo the top's stages when the lane's views or GDS change
karlo_tfm_150_SETTINGS += $(GRADE_LANE_VIEWS)
build/karlo_tfm_150/10_finish.hash: build/fit_lane_150/6_final.gds

.PHONY: grade-bench grade-faults grade-coverage grade-mutants grade-early grade-handoff grade-views-copy grade-lef-compare grade-signoff

# Function checks of the grade at its period
grade-bench: grade-src
	$(SIGNOFF) run signoff/karlo_tfm_150.toml -j $(JOBS) --only lock,design,bench --out build/signoff/grade-bench

grade-faults: grade-src
	$(SIGNOFF) run signoff/karlo_tfm_150.toml -j $(JOBS) --only faults --out build/signoff/grade-faults

grade-coverage: grade-src
	$(SIGNOFF) run signoff/karlo_tfm_150.toml -j $(JOBS) --only coverage --out build/signoff/grade-coverage

grade-mutants: grade-src
	$(SIGNOFF) run signoff/karlo_tfm_150.toml -j $(JOBS) --only mutants --out build/signoff/grade-mutants

# Constraints and taps of both grade levels before routing
# The top is synthesized against the lane's RTL ports when the grade's lane
# has no views yet.
grade-early: build/fit_lane_150/6_place.odb build/karlo_tfm_150/1_synth.v
	$(SIGNOFF) run signoff/fit_lane_150.toml -j $(JOBS) --early build/fit_lane_150/6_place.odb --out build/signoff/early-fit_lane_150
	$(SIGNOFF) run signoff/karlo_tfm_150.toml -j $(JOBS) --early build/karlo_tfm_150/1_synth.v --out build/signoff/early-karlo_tfm_150

# Hand-off views of both grade levels and their manifest
GRADE_HANDOFF_MANIFEST = build/grade/handoff/manifest.csv
grade-handoff: $(GRADE_HANDOFF_MANIFEST)

$(GRADE_HANDOFF_MANIFEST): $(foreach level,$(GRADE_LEVELS),$($(level)_HANDOFF_FILES)) scripts/manifest.py FORCE
	$(PYTHON) scripts/manifest.py --out build/grade/handoff \
	  $(foreach level,$(GRADE_LEVELS),--level $(level) $($(level)_HANDOFF) $($(level)_HANDOFF_ODB) $($(level)_HANDOFF_RUNS) \
	    $($(level)_HANDOFF_LOGS) --design $(level) $($(level)_DESIGN))

# Committed copies of the grade's views
grade-views-copy:
	@for level in $(GRADE_LEVELS); do \
	  mkdir -p views/$$level; \
	  design=$${level%_150}; \
	  for suffix in $(VIEW_COPIES); do cp build/$$level/views/$$design$$suffix views/$$level/ || exit 1; done; \
	done
	cp $(GRADE_HANDOFF_MANIFEST) views/manifest_150.csv
	@ls -l views/*_150 views/manifest_150.csv

# Outline and pins of the grade's abstracts against release 1.0
grade-lef-compare: build/fit_lane_150/views/fit_lane.lef build/karlo_tfm_150/views/karlo_tfm.lef
	$(PYTHON) scripts/lef_compare.py views/fit_lane/fit_lane.lef build/fit_lane_150/views/fit_lane.lef
	$(PYTHON) scripts/lef_compare.py views/karlo_tfm/karlo_tfm.lef build/karlo_tfm_150/views/karlo_tfm.lef

-include grade/checks.mk

# Sign-off of the grade
# The lane is built and its floorplan compared with release 1.0, then its
# sign-off runs beside the top's flow. The top's sign-off runs beside the
# own checks that read only the final databases, and the checks that read
# sign-off's parasitics or drop figures run last. Every part runs, and the
# target fails if any part failed.
GRADE_FREE_CHECKS = grade-scan-shift grade-reset-x grade-mbist-netlist grade-lane-timing grade-workload-power \
                    grade-sram-enables grade-clock-gates grade-periods
GRADE_READ_CHECKS = grade-flat-timing grade-clock-spread grade-pass-through grade-ir-budget
grade-signoff:
	@mkdir -p build/signoff; rm -f build/signoff/grade_failed
	$(MAKE) --no-print-directory fit_lane_150-views build/fit_lane_150/6_final.gds
	@$(MAKE) --no-print-directory fit_lane_150-check || echo fit_lane_150-check >> build/signoff/grade_failed
	@{ $(SIGNOFF) run signoff/fit_lane_150.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/fit_lane_150 \
	  > build/signoff/fit_lane_150.log 2>&1 || echo fit_lane_150 >> build/signoff/grade_failed; } & \
	lane=$$!; \
	$(MAKE) --no-print-directory grade-handoff || echo grade-handoff >> build/signoff/grade_failed; \
	wait $$lane; tail -3 build/signoff/fit_lane_150.log
	@if grep -qsx grade-handoff build/signoff/grade_failed; then echo "grade-signoff: failed: grade-handoff"; exit 1; fi
	@$(MAKE) --no-print-directory karlo_tfm_150-check || echo karlo_tfm_150-check >> build/signoff/grade_failed
	@$(MAKE) --no-print-directory grade-lef-compare || echo grade-lef-compare >> build/signoff/grade_failed
	@{ $(SIGNOFF) run signoff/karlo_tfm_150.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/karlo_tfm_150 \
	  > build/signoff/karlo_tfm_150.log 2>&1 || echo karlo_tfm_150 >> build/signoff/grade_failed; } & \
	top=$$!; \
	for check in $(GRADE_FREE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> build/signoff/grade_failed; \
	done; \
	wait $$top; tail -3 build/signoff/karlo_tfm_150.log
	@for check in $(GRADE_READ_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> build/signoff/grade_failed; \
	done
	@if [ -s build/signoff/grade_failed ]; then echo "grade-signoff: failed: $$(tr '\n' ' ' < build/signoff/grade_failed)"; exit 1; fi
	@echo "grade-signoff: both grade levels and their own checks ran without a failure"
