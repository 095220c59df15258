# Lane views for the top level

LANE_VIEWS_DIR = build/fit_lane/views
# The latest lane database is used: the finished lane, else the routed one,
# else the one with its clock tree, else the placed one. A lane without its
# clock tree gives views with a meaningless clock latency.
LANE_ODB = $(firstword $(wildcard build/fit_lane/6_final.odb build/fit_lane/9_route.odb \
             build/fit_lane/8_grt.odb build/fit_lane/7_cts.odb) build/fit_lane/6_place.odb)
LANE_VIEW_INPUTS = $(LANE_ODB) flow/karlo_tfm/lane_views.tcl $(wildcard constraints/fit_lane/*.sdc)

.PHONY: lane-views lane-estimate

# Abstract and one Liberty view a corner, each corner in its own session
lane-views: $(LANE_VIEWS_DIR)/fit_lane.lef $(foreach corner,slow typ fast,$(LANE_VIEWS_DIR)/fit_lane_$(corner).lib)

# The lane database is taken as it stands, so that asking for its views
# never reruns the lane's own stages.
$(LANE_VIEWS_DIR)/views.hash: FORCE
	@scripts/stamp.sh $@ $(LANE_VIEW_INPUTS)

$(LANE_VIEWS_DIR)/fit_lane.lef: $(LANE_VIEWS_DIR)/views.hash
	$(call lane_view,lef)

$(LANE_VIEWS_DIR)/fit_lane_%.lib: $(LANE_VIEWS_DIR)/views.hash
	$(call lane_view,$*)

define lane_view
	@echo "flow: fit_lane $(1) view"
	@mkdir -p $(LANE_VIEWS_DIR) build/fit_lane/logs
	VIEW_CORNER=$(1) LANE_VIEWS_DIR=$(LANE_VIEWS_DIR) LANE_ODB=$(LANE_ODB) \
	  LANE_SDC=constraints/fit_lane/func.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/karlo_tfm/lane_views.tcl \
	  > build/fit_lane/logs/views_$(1).log 2>&1 || { tail -20 build/fit_lane/logs/views_$(1).log; exit 1; }
	@grep "^lane_views:" build/fit_lane/logs/views_$(1).log
endef

# Estimated lane abstract
# The top starts from the lane's RTL ports on an estimated outline, and the
# placed lane's abstract replaces it once lane-views has run.
LANE_ESTIMATE_WIDTH ?= 1350
LANE_ESTIMATE_HEIGHT ?= 700
LANE_CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
lane-estimate: build/karlo_tfm/fit_lane_estimate.lef

build/karlo_tfm/fit_lane_estimate.hash: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/lane/*.sv rtl/common/*.sv)) flow/karlo_tfm/lane_estimate.tcl flow/karlo_tfm/views.mk

build/karlo_tfm/fit_lane_estimate.lef: build/karlo_tfm/fit_lane_estimate.hash
	@echo "flow: fit_lane estimated abstract"
	@mkdir -p build/karlo_tfm/logs
	yosys -q -p "read_liberty -lib $(LANE_CELL_LIBS); read_slang --top fit_lane $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)); \
	  blackbox fit_lane; select =fit_lane; write_verilog -blackboxes -selected build/karlo_tfm/fit_lane_ports.v" \
	  > build/karlo_tfm/logs/fit_lane_ports.log 2>&1 || { tail -20 build/karlo_tfm/logs/fit_lane_ports.log; exit 1; }
	LANE_WIDTH=$(LANE_ESTIMATE_WIDTH) LANE_HEIGHT=$(LANE_ESTIMATE_HEIGHT) LANE_PORTS=build/karlo_tfm/fit_lane_ports.v \
	  LANE_LEF=$@ TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(OPENROAD) -no_init -no_splash -exit flow/karlo_tfm/lane_estimate.tcl \
	  > build/karlo_tfm/logs/fit_lane_estimate.log 2>&1 || { tail -20 build/karlo_tfm/logs/fit_lane_estimate.log; exit 1; }
	@grep "^lane_estimate:" build/karlo_tfm/logs/fit_lane_estimate.log

# Redo the top's stages when the lane's abstract changes
KARLO_LANE_LEF = $(if $(wildcard $(LANE_VIEWS_DIR)/fit_lane.lef),$(LANE_VIEWS_DIR)/fit_lane.lef,build/karlo_tfm/fit_lane_estimate.lef)
karlo_tfm_SETTINGS += $(KARLO_LANE_LEF)
build/karlo_tfm/2_floorplan.hash: $(KARLO_LANE_LEF)
