# Flow stages of both levels

FLOW_THREADS ?= 4
FLOW_LEVELS ?= fit_lane karlo_tfm $(GRADE_LEVELS)
OPENROAD ?= openroad
ORFS_ARGS ?=

# Sources by level
fit_lane_SOURCES ?= $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
karlo_tfm_SOURCES ?= $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))

# Inputs of every own stage
STAGE_COMMON = flow/scripts/common.tcl flow/scripts/parasitics.tcl

# Views of the hardened blocks that a level places
# The top is placed on the routed lane's abstract and timing views, so a
# new lane rebuilds the top from its floorplan.
karlo_tfm_BLOCK_VIEWS = build/fit_lane/views/fit_lane.lef build/fit_lane/views/fit_lane_slow.lib \
                        build/fit_lane/views/fit_lane_fast.lib

.PHONY: FORCE
FORCE:

# Stage rules of one level
# Each stage depends on a content stamp of its inputs, which scripts/stamp.sh
# rewrites only when a digest moves, so a touched file redoes nothing. A
# build of another grade names its design in NAME_DESIGN, and its settings
# and the variables of its stages in NAME_GRADE_SETTINGS and NAME_STAGE_ENV.
define level_rules
$(1)_DESIGN ?= $(1)
$(1)_THREADS ?= $$(FLOW_THREADS)
$(1)_BUILD := build/$(1)
$(1)_ORFS := $$(CURDIR)/build/$(1)/orfs
$(1)_ORFS_RESULTS := $$($(1)_ORFS)/results/ihp-sg13g2/$$($(1)_DESIGN)/base
$(1)_SETTINGS := flow/$$($(1)_DESIGN)/config.mk flow/$$($(1)_DESIGN)/stages.tcl $$(wildcard flow/$$($(1)_DESIGN)/flow.sdc) \
                 $$(sort $$(wildcard constraints/$$($(1)_DESIGN)/*.sdc)) $$($(1)_GRADE_SETTINGS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-macros $(1)-pins $(1)-pdn $(1)-place $(1)-check

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-macros: build/$(1)/3_macros.odb
$(1)-pins: build/$(1)/4_pins.odb
$(1)-pdn: build/$(1)/5_pdn.odb
$(1)-place: build/$(1)/6_place.odb

build/$(1)/1_synth.hash: FORCE
	@scripts/stamp.sh $$@ $$($(1)_SOURCES) flow/$$($(1)_DESIGN)/config.mk flow/scripts/synth.tcl \
	  $$(sort $$(wildcard constraints/$$($(1)_DESIGN)/*.sdc)) $$($(1)_GRADE_SETTINGS)

build/$(1)/1_synth.v: build/$(1)/1_synth.hash
	@echo "flow: $(1) synthesis"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@rm -rf $$($(1)_ORFS)/results $$($(1)_ORFS)/logs
	@start=$$$$(date +%s); \
	$$($(1)_STAGE_ENV) $$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/flow/$$($(1)_DESIGN)/config.mk \
	  WORK_HOME=$$($(1)_ORFS) PROJECT_ROOT=$$(CURDIR) NUM_CORES=$$($(1)_THREADS) $$(ORFS_ARGS) $$($(1)_SYNTH_ARGS) \
	  do-yosys-canonicalize do-yosys > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 build/$(1)/logs/1_synth.log; exit 1; }; \
	grep "^synth:" build/$(1)/logs/1_synth.log; \
	echo "flow: $(1) synthesis took $$$$(( $$$$(date +%s) - start )) s"
	cp $$($(1)_ORFS)/reports/ihp-sg13g2/$$($(1)_DESIGN)/base/synth_stat.txt build/$(1)/reports/1_synth_stat.txt
	cp $$($(1)_ORFS_RESULTS)/1_2_yosys.v $$@

build/$(1)/2_floorplan.hash: build/$(1)/1_synth.v $$($(1)_BLOCK_VIEWS) FORCE
	@scripts/stamp.sh $$@ build/$(1)/1_synth.v $$($(1)_BLOCK_VIEWS) flow/scripts/floorplan.tcl $$(STAGE_COMMON) $$($(1)_SETTINGS)

build/$(1)/3_macros.hash: build/$(1)/2_floorplan.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/2_floorplan.odb flow/scripts/macro_place.tcl $$(STAGE_COMMON) $$($(1)_SETTINGS)

build/$(1)/4_pins.hash: build/$(1)/3_macros.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/3_macros.odb flow/scripts/pin_place.tcl $$(STAGE_COMMON) $$($(1)_SETTINGS)

build/$(1)/5_pdn.hash: build/$(1)/4_pins.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/4_pins.odb flow/scripts/pdn.tcl $$(wildcard flow/$$($(1)_DESIGN)/grid.tcl flow/$$($(1)_DESIGN)/taps.tcl) \
	  $$(STAGE_COMMON) $$($(1)_SETTINGS)

build/$(1)/6_place.hash: build/$(1)/5_pdn.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/5_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $$(STAGE_COMMON) $$($(1)_SETTINGS)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.hash
	$$(call run_stage,$(1),floorplan,2_floorplan)
build/$(1)/3_macros.odb: build/$(1)/3_macros.hash
	$$(call run_stage,$(1),macro_place,3_macros)
build/$(1)/4_pins.odb: build/$(1)/4_pins.hash
	$$(call run_stage,$(1),pin_place,4_pins)
build/$(1)/5_pdn.odb: build/$(1)/5_pdn.hash
	$$(call run_stage,$(1),pdn,5_pdn)
build/$(1)/6_place.odb: build/$(1)/6_place.hash
	$$(call run_stage,$(1),place,6_place)

$(1)-check: build/$(1)/6_place.odb
	$$($(1)_STAGE_ENV) $$($(1)_CHECK_ENV) FLOW_LEVEL=$$($(1)_DESIGN) CHECK_DB=build/$(1)/6_place.odb $$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

# Run one own stage from the project root
define run_stage
	@echo "flow: $(1) $(2)"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@start=$$(date +%s); \
	$(4) $($(1)_STAGE_ENV) FLOW_LEVEL=$($(1)_DESIGN) FLOW_BUILD=build/$(1) FLOW_THREADS=$($(1)_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $($(1)_THREADS) \
	  flow/scripts/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || { tail -30 build/$(1)/logs/$(3).log; exit 1; }; \
	grep "^flow:\|^$(2):\|^scan:" build/$(1)/logs/$(3).log; \
	echo "flow: $(1) $(2) took $$(( $$(date +%s) - start )) s"
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Back-end stages of one level
# They run for the levels in BACKEND_LEVELS, and the final database and GDS
# keep the names that sign-off reads. A level in ECO_LEVELS gets an ECO
# stage on its routed database, which the finish stage then reads.
BACKEND_LEVELS ?= fit_lane karlo_tfm $(GRADE_LEVELS)
ECO_LEVELS ?= fit_lane karlo_tfm $(GRADE_ECO_LEVELS)
STAGE_BACKEND = flow/scripts/common.tcl flow/scripts/parasitics.tcl flow/scripts/backend.tcl

define backend_rules
$(1)_BACKEND_SETTINGS = $$($(1)_SETTINGS) flow/$$($(1)_DESIGN)/backend.tcl $$(wildcard flow/$$($(1)_DESIGN)/clock_*.tcl) \
                       $$($(1)_GRADE_BACKEND)
$(1)_FINISH_INPUT = $(if $(filter $(1),$(ECO_LEVELS)),9_eco.odb,9_route.odb)

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-finish

$(1)-cts: build/$(1)/7_cts.odb
$(1)-grt: build/$(1)/8_grt.odb
$(1)-route: build/$(1)/9_route.odb
$(1)-eco: build/$(1)/9_eco.odb
$(1)-finish: build/$(1)/6_final.gds

build/$(1)/7_cts.hash: build/$(1)/6_place.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/6_place.odb flow/scripts/cts.tcl $$(STAGE_BACKEND) $$($(1)_BACKEND_SETTINGS)

build/$(1)/8_grt.hash: build/$(1)/7_cts.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/7_cts.odb flow/scripts/global_route.tcl $$(STAGE_BACKEND) $$($(1)_BACKEND_SETTINGS)

build/$(1)/9_route.hash: build/$(1)/8_grt.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/8_grt.odb flow/scripts/detail_route.tcl $$(STAGE_BACKEND) $$($(1)_BACKEND_SETTINGS)

build/$(1)/9_eco.hash: build/$(1)/9_route.odb FORCE
	@scripts/stamp.sh $$@ build/$(1)/9_route.odb flow/scripts/eco.tcl $$(STAGE_BACKEND) $$($(1)_BACKEND_SETTINGS) \
	  $$(wildcard flow/$$($(1)_DESIGN)/eco_settings.tcl flow/$$($(1)_DESIGN)/eco.sdc)

build/$(1)/10_finish.hash: build/$(1)/$$($(1)_FINISH_INPUT) FORCE
	@scripts/stamp.sh $$@ build/$(1)/$$($(1)_FINISH_INPUT) flow/scripts/finish.tcl $$(STAGE_BACKEND) $$($(1)_BACKEND_SETTINGS)

build/$(1)/7_cts.odb: build/$(1)/7_cts.hash
	$$(call run_stage,$(1),cts,7_cts)
build/$(1)/8_grt.odb: build/$(1)/8_grt.hash
	$$(call run_stage,$(1),global_route,8_grt)
build/$(1)/9_route.odb: build/$(1)/9_route.hash
	$$(call run_stage,$(1),detail_route,9_route)
build/$(1)/9_eco.odb: build/$(1)/9_eco.hash
	$$(call run_stage,$(1),eco,9_eco)
build/$(1)/6_final.gds: build/$(1)/10_finish.hash
	$$(call run_stage,$(1),finish,10_finish,FLOW_STAGE_INPUT=$$($(1)_FINISH_INPUT))
build/$(1)/6_final.odb: build/$(1)/6_final.gds
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))
