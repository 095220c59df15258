# Release 1.1 by functional ECO

# The thin-wall count is added to the routed release 1.0 top. The RTL and
# testbench changes are patches, applied here to a copy of the sources.
ECO_BUILD := build/karlo_tfm_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))

.PHONY: eco-src eco-bench eco-coverage eco-mutants

# Patch a copy of the RTL and testbench
eco-src: $(ECO_SRC)/patched
$(ECO_BUILD)/src.hash: FORCE
	@scripts/stamp.sh $@ $(ECO_RTL) tb/karlo_tfm_tb.sv $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_BUILD)/src.hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Function checks of the ECO top
eco-bench: eco-src
	$(SIGNOFF) run signoff/karlo_tfm_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco-bench

eco-coverage: eco-src
	$(SIGNOFF) run signoff/karlo_tfm_eco.toml -j $(JOBS) --only coverage --out build/signoff/eco-coverage

eco-mutants: eco-src
	$(SIGNOFF) run signoff/karlo_tfm_eco.toml -j $(JOBS) --only mutants --out build/signoff/eco-mutants

# Synthesize the patched top
# The flow's synthesis runs on the patched copy with the release 1.0
# settings, so that its netlist differs from release 1.0's only where the
# patch changes the function. Sign-off's equiv proves the ECO top against it.
ECO_SYNTH_SOURCES = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

$(ECO_BUILD)/1_synth.hash: $(ECO_SRC)/patched FORCE
	@scripts/stamp.sh $@ $(ECO_RTL) $(ECO_PATCHES) flow/karlo_tfm/config.mk flow/scripts/synth.tcl \
	  $(sort $(wildcard constraints/karlo_tfm/*.sdc)) $(KARLO_LANE_VIEWS)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	@echo "flow: karlo_tfm_eco synthesis"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -rf $(ECO_BUILD)/orfs/results $(ECO_BUILD)/orfs/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/karlo_tfm/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs PROJECT_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_SYNTH_SOURCES))" \
	  do-yosys-canonicalize do-yosys > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }; \
	grep "^synth:" $(ECO_BUILD)/logs/1_synth.log; \
	echo "flow: karlo_tfm_eco synthesis took $$(( $$(date +%s) - start )) s"
	cp $(ECO_BUILD)/orfs/reports/ihp-sg13g2/karlo_tfm/base/synth_stat.txt $(ECO_BUILD)/reports/1_synth_stat.txt
	cp $(ECO_BUILD)/orfs/results/ihp-sg13g2/karlo_tfm/base/1_2_yosys.v $@

# Start from the release 1.0 top
# Its database, GDS and views must be the ones that the release 1.0
# manifest names.
$(ECO_BUILD)/start.odb: build/karlo_tfm/6_final.odb build/karlo_tfm/6_final.gds build/karlo_tfm/views/karlo_tfm.lef \
    $(foreach corner,slow typ fast,build/karlo_tfm/views/karlo_tfm_$(corner).lib) build/karlo_tfm/views/karlo_tfm.sdc \
    build/karlo_tfm/views/karlo_tfm.v views/manifest.csv eco/check_start.py eco/release_1_0_gds.txt
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) eco/check_start.py --manifest views/manifest.csv
	cp $< $@

# Find the cones that the patch changes
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(foreach sram,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
           build/fit_lane/views/fit_lane.lef
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_BUILD)/patch.hash: $(ECO_BUILD)/1_synth.v build/karlo_tfm/1_synth.v FORCE
	@scripts/stamp.sh $@ $(ECO_BUILD)/1_synth.v build/karlo_tfm/1_synth.v eco/cones.py $(ECO_LEFS) $(ECO_LIBERTY)

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.hash
	@echo "flow: karlo_tfm_eco cones"
	@rm -rf $(ECO_BUILD)/proof
	$(PYTHON) eco/cones.py --old build/karlo_tfm/1_synth.v --new $(ECO_BUILD)/1_synth.v --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --proof $(ECO_BUILD)/proof --jobs $(FLOW_THREADS) --out $@

# Patch the routed top
# The patch session also routes the patch in detail, with antenna diodes,
# and leaves what it could not clear to the timing rounds.
ECO_STAGE_INPUTS = flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/backend.tcl \
                   $(karlo_tfm_BACKEND_SETTINGS)

$(ECO_BUILD)/9_thin_routed.hash: $(ECO_BUILD)/start.odb $(ECO_BUILD)/patch.tcl FORCE
	@scripts/stamp.sh $@ $(ECO_BUILD)/start.odb $(ECO_BUILD)/patch.tcl eco/thin_patch.tcl eco/routing.tcl $(ECO_STAGE_INPUTS)

$(ECO_BUILD)/9_thin_routed.odb: $(ECO_BUILD)/9_thin_routed.hash
	$(call eco_stage,patch,thin_patch,9_thin_patch,ECO_PATCH=$(ECO_BUILD)/patch.tcl)

# Run one ECO session from the project root
define eco_stage
	@echo "flow: karlo_tfm_eco $(1)"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@start=$$(date +%s); \
	$(4) FLOW_LEVEL=karlo_tfm FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) eco/$(2).tcl \
	  > $(ECO_BUILD)/logs/$(3).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(3).log; exit 1; }; \
	grep "^eco:\|^flow:" $(ECO_BUILD)/logs/$(3).log; \
	echo "flow: karlo_tfm_eco $(1) took $$(( $$(date +%s) - start )) s"
endef

# Repair timing in rounds until a round gains nothing
ECO_ROUNDS ?= 3
$(ECO_BUILD)/9_thin.hash: $(ECO_BUILD)/9_thin_routed.odb FORCE
	@scripts/stamp.sh $@ $(ECO_BUILD)/9_thin_routed.odb eco/thin_round.tcl eco/routing.tcl eco/rounds.py $(ECO_STAGE_INPUTS)

$(ECO_BUILD)/9_thin.odb: $(ECO_BUILD)/9_thin.hash
	@echo "flow: karlo_tfm_eco timing rounds"
	@start=$$(date +%s); \
	$(PYTHON) eco/rounds.py --build $(ECO_BUILD) --rounds $(ECO_ROUNDS) --threads $(FLOW_THREADS) --openroad $(OPENROAD) \
	  || { echo "flow: karlo_tfm_eco timing rounds failed"; exit 1; }; \
	echo "flow: karlo_tfm_eco timing rounds took $$(( $$(date +%s) - start )) s"

# Fill and stream out with the release's finish stage
$(ECO_BUILD)/10_finish.hash: $(ECO_BUILD)/9_thin.odb build/fit_lane/6_final.gds FORCE
	@scripts/stamp.sh $@ $(ECO_BUILD)/9_thin.odb build/fit_lane/6_final.gds flow/scripts/finish.tcl $(ECO_STAGE_INPUTS)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/10_finish.hash
	@echo "flow: karlo_tfm_eco finish"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@start=$$(date +%s); \
	FLOW_LEVEL=karlo_tfm FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_STAGE_INPUT=9_thin.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/finish.tcl \
	  > $(ECO_BUILD)/logs/10_finish.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/10_finish.log; exit 1; }; \
	grep "^flow:\|^finish:" $(ECO_BUILD)/logs/10_finish.log; \
	echo "flow: karlo_tfm_eco finish took $$(( $$(date +%s) - start )) s"
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.gds

.PHONY: eco eco-views
eco: $(ECO_BUILD)/6_final.gds

# Hand-off views of the ECO top
# They are written as the release's are, one session a view, into the
# ECO build.
ECO_VIEWS = $(ECO_BUILD)/views
eco-views: $(ECO_VIEWS)/karlo_tfm.lef $(foreach corner,slow typ fast,$(ECO_VIEWS)/karlo_tfm_$(corner).lib) \
           $(ECO_VIEWS)/karlo_tfm.sdc $(ECO_VIEWS)/karlo_tfm.v

$(ECO_VIEWS)/views.hash: $(ECO_BUILD)/6_final.odb $(karlo_tfm_VIEW_INPUTS) FORCE
	@scripts/stamp.sh $@ $(ECO_BUILD)/6_final.odb flow/scripts/views.tcl flow/scripts/parasitics.tcl \
	  $(wildcard constraints/karlo_tfm/*.sdc) $(karlo_tfm_VIEW_INPUTS)

define eco_view
	@echo "flow: karlo_tfm_eco $(1) view"
	@mkdir -p $(ECO_VIEWS) $(ECO_BUILD)/logs
	$(karlo_tfm_VIEW_ENV) VIEW_LEVEL=karlo_tfm VIEW_KIND=$(1) VIEW_DIR=$(ECO_VIEWS) VIEW_ODB=$(ECO_BUILD)/6_final.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/views.tcl \
	  > $(ECO_BUILD)/logs/views_$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views_$(1).log; exit 1; }
	@grep "^views:" $(ECO_BUILD)/logs/views_$(1).log
endef

$(ECO_VIEWS)/karlo_tfm.lef: $(ECO_VIEWS)/views.hash
	$(call eco_view,lef)
$(ECO_VIEWS)/karlo_tfm_%.lib: $(ECO_VIEWS)/views.hash
	$(call eco_view,$*)
$(ECO_VIEWS)/karlo_tfm.sdc: $(ECO_VIEWS)/views.hash
	$(call eco_view,sdc)
$(ECO_VIEWS)/karlo_tfm.v: $(ECO_VIEWS)/views.hash
	$(call eco_view,netlist)

# Hand-off of the ECO top
# The release's hand-off rules run on the ECO top's database and views, in
# a folder of their own.
ECO_HANDOFF_ROOT = $(ECO_BUILD)/handoff_root
.PHONY: eco-handoff eco-views-copy eco-signoff
eco-handoff: eco-views $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory HANDOFF_ROOT=$(ECO_HANDOFF_ROOT) HANDOFF_LEVELS=karlo_tfm \
	  karlo_tfm_HANDOFF_ODB=$(ECO_BUILD)/6_final.odb karlo_tfm_HANDOFF_GDS=$(ECO_BUILD)/6_final.gds \
	  karlo_tfm_HANDOFF_VIEWS=$(ECO_VIEWS) karlo_tfm_HANDOFF_RUNS=$(ECO_BUILD)/logs \
	  $(ECO_HANDOFF_ROOT)/handoff/manifest.csv

# Committed copies of the ECO top's views
eco-views-copy:
	@mkdir -p views/karlo_tfm_eco
	@for suffix in $(VIEW_COPIES); do cp $(ECO_VIEWS)/karlo_tfm$$suffix views/karlo_tfm_eco/ || exit 1; done
	cp $(ECO_HANDOFF_ROOT)/handoff/manifest.csv views/manifest_karlo_tfm_eco.csv
	@ls -l views/karlo_tfm_eco

# The frozen table's except list against the patch
# It must name the release cells that the patch removed; write it with
# eco/frozen_except.py without --check after a change to the patch.
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_BUILD)/9_thin_routed.odb
	$(PYTHON) eco/frozen_except.py --report $(ECO_BUILD)/reports/9_thin_patch.txt --config signoff/karlo_tfm_eco.toml --check

# Sign-off of the ECO top
# The ECO is built on the release 1.0 top and signed off beside its own
# checks, as the release levels are. Failures are added to the release's
# list.
ECO_FREE_CHECKS = eco-scan-shift eco-reset-x eco-mbist-netlist eco-workload-power eco-sram-enables eco-clock-gates
ECO_READ_CHECKS = eco-flat-timing eco-clock-spread eco-ir-budget
eco-signoff:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory eco eco-views eco-handoff || { echo eco >> build/signoff/failed; exit 1; }
	@$(MAKE) --no-print-directory eco-frozen-except || echo eco-frozen-except >> build/signoff/failed
	@{ $(SIGNOFF) run signoff/karlo_tfm_eco.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/karlo_tfm_eco \
	  > build/signoff/karlo_tfm_eco.log 2>&1 || echo karlo_tfm_eco >> build/signoff/failed; } & \
	top=$$!; \
	for check in $(ECO_FREE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> build/signoff/failed; \
	done; \
	wait $$top; tail -3 build/signoff/karlo_tfm_eco.log
	@for check in $(ECO_READ_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> build/signoff/failed; \
	done

-include eco/checks.mk

# Name the patched synthesis as the layout names its registers
# Sign-off's equiv pairs registers by name, and the patched synthesis
# numbers its cells anew. Against the unnamed netlist even the unchanged
# release top differed in 1,068 of 1,080 registers, against the named one
# in the 96 registers that the patch changes and the 33 it adds.
$(ECO_BUILD)/1_synth_named.v: $(ECO_BUILD)/1_synth.v build/karlo_tfm/1_synth.v eco/name_synth.py eco/cones.py
	$(PYTHON) eco/name_synth.py --old build/karlo_tfm/1_synth.v --new $(ECO_BUILD)/1_synth.v --lef $(ECO_LEFS) --out $@

eco: $(ECO_BUILD)/1_synth_named.v
