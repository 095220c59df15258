# Hand-off views

# Each view is written in a session of its own from the level's final
# database, so that every Liberty view holds the delays of one corner only.
VIEW_KINDS = lef slow typ fast sdc netlist
fit_lane_VIEW_ENV = VIEW_STRAP_LAYER=TopMetal1 VIEW_SDC=constraints/fit_lane/func.sdc
fit_lane_VIEW_INPUTS =
karlo_tfm_VIEW_ENV = VIEW_TAP_LAYER=TopMetal2 VIEW_SDC=constraints/karlo_tfm/func.sdc VIEW_BLOCK_LIBS=build/fit_lane/views/fit_lane_CORNER.lib
karlo_tfm_VIEW_INPUTS = $(foreach corner,slow typ fast,build/fit_lane/views/fit_lane_$(corner).lib)

.PHONY: handoff lane-views lane-estimate

handoff: $(foreach level,fit_lane karlo_tfm,$(level)-views build/$(level)/6_final.gds)
lane-views: fit_lane-views

define view_rules
.PHONY: $(1)-views
$(1)-views: build/$(1)/views/$$($(1)_DESIGN).lef $(foreach corner,slow typ fast,build/$(1)/views/$$($(1)_DESIGN)_$(corner).lib) \
            build/$(1)/views/$$($(1)_DESIGN).sdc build/$(1)/views/$$($(1)_DESIGN).v

build/$(1)/views/views.hash: build/$(1)/6_final.odb $$($(1)_VIEW_INPUTS) FORCE
	@scripts/stamp.sh $$@ build/$(1)/6_final.odb flow/scripts/views.tcl flow/scripts/parasitics.tcl \
	  $$(wildcard constraints/$$($(1)_DESIGN)/*.sdc) $$($(1)_VIEW_INPUTS) $$($(1)_GRADE_SETTINGS)

build/$(1)/views/$$($(1)_DESIGN).lef: build/$(1)/views/views.hash
	$$(call write_view,$(1),lef)
build/$(1)/views/$$($(1)_DESIGN)_%.lib: build/$(1)/views/views.hash
	$$(call write_view,$(1),$$*)
build/$(1)/views/$$($(1)_DESIGN).sdc: build/$(1)/views/views.hash
	$$(call write_view,$(1),sdc)
build/$(1)/views/$$($(1)_DESIGN).v: build/$(1)/views/views.hash
	$$(call write_view,$(1),netlist)
endef

define write_view
	@echo "flow: $(1) $(2) view"
	@mkdir -p build/$(1)/views build/$(1)/logs
	$($(1)_VIEW_ENV) $($(1)_STAGE_ENV) VIEW_LEVEL=$($(1)_DESIGN) VIEW_KIND=$(2) VIEW_DIR=build/$(1)/views VIEW_ODB=build/$(1)/6_final.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $($(1)_THREADS) flow/scripts/views.tcl \
	  > build/$(1)/logs/views_$(2).log 2>&1 || { tail -20 build/$(1)/logs/views_$(2).log; exit 1; }
	@grep "^views:" build/$(1)/logs/views_$(2).log
endef

$(foreach level,fit_lane karlo_tfm $(GRADE_LEVELS),$(eval $(call view_rules,$(level))))

# Estimated lane abstract
# The top starts from the lane's RTL ports on an estimated outline, and the
# placed lane's abstract replaces it once lane-views has run.
LANE_ESTIMATE_WIDTH ?= 1350
LANE_ESTIMATE_HEIGHT ?= 700
LANE_CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
lane-estimate: build/karlo_tfm/fit_lane_estimate.lef

build/karlo_tfm/fit_lane_estimate.hash: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/lane/*.sv rtl/common/*.sv)) flow/karlo_tfm/lane_estimate.tcl flow/views.mk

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

# Redo the top's stages when the lane's views or GDS change
KARLO_LANE_VIEWS = build/fit_lane/views/fit_lane.lef build/fit_lane/views/fit_lane_slow.lib build/fit_lane/views/fit_lane_fast.lib
karlo_tfm_SETTINGS += $(KARLO_LANE_VIEWS)
build/karlo_tfm/2_floorplan.hash: $(KARLO_LANE_VIEWS)
build/karlo_tfm/10_finish.hash: build/fit_lane/6_final.gds

# Hand-off of both levels
# Each level's handoff folder gets its views, the parasitics of every RC
# corner, the constraints of every mode and a summary of its abstract, and
# the manifest names the database, log and commit of each file. The inputs
# of a level can be pointed at another copy of its database and views.
HANDOFF_LEVELS = fit_lane karlo_tfm
HANDOFF_ROOT ?= build
HANDOFF_THREADS ?= 2
HANDOFF_MODES = mbist shift
karlo_tfm_HANDOFF_SUPPLY = --supply TopMetal2:north:5

define handoff_rules
$(1)_HANDOFF_ODB ?= build/$(1)/6_final.odb
$(1)_HANDOFF_GDS ?= build/$(1)/6_final.gds
$(1)_HANDOFF_VIEWS ?= build/$(1)/views
$(1)_HANDOFF_RUNS ?= build/$(1)/logs
$(1)_HANDOFF_BLOCK_LIBS ?= $$($(1)_VIEW_INPUTS)
$(1)_HANDOFF := $(HANDOFF_ROOT)/$(1)/handoff
$(1)_HANDOFF_LOGS := $(HANDOFF_ROOT)/$(1)/logs
$(1)_HANDOFF_MODES := $(HANDOFF_ROOT)/$(1)/handoff_modes
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$$($(1)_DESIGN),.gds .lef _lef.txt _slow.lib _typ.lib _fast.lib .v _pins.csv \
                        _rcmax.spef _rcnom.spef _rcmin.spef _func.sdc $$(foreach mode,$(HANDOFF_MODES),_$$(mode).sdc))

$$($(1)_HANDOFF) $$($(1)_HANDOFF_LOGS):
	mkdir -p $$@

# Copy the written views
$$($(1)_HANDOFF)/$$($(1)_DESIGN).gds: $$($(1)_HANDOFF_GDS) | $$($(1)_HANDOFF)
	cp $$< $$@
$$($(1)_HANDOFF)/$$($(1)_DESIGN).lef: $$($(1)_HANDOFF_VIEWS)/$$($(1)_DESIGN).lef | $$($(1)_HANDOFF)
	cp $$< $$@
$$($(1)_HANDOFF)/$$($(1)_DESIGN)_%.lib: $$($(1)_HANDOFF_VIEWS)/$$($(1)_DESIGN)_%.lib | $$($(1)_HANDOFF)
	cp $$< $$@
$$($(1)_HANDOFF)/$$($(1)_DESIGN).v: $$($(1)_HANDOFF_VIEWS)/$$($(1)_DESIGN).v | $$($(1)_HANDOFF)
	cp $$< $$@
$$($(1)_HANDOFF)/$$($(1)_DESIGN)_pins.csv: $$($(1)_HANDOFF_VIEWS)/$$($(1)_DESIGN).v | $$($(1)_HANDOFF)
	cp $$($(1)_HANDOFF_VIEWS)/$$($(1)_DESIGN)_pins.csv $$@
$$($(1)_HANDOFF)/$$($(1)_DESIGN)_func.sdc: $$($(1)_HANDOFF_VIEWS)/$$($(1)_DESIGN).sdc | $$($(1)_HANDOFF)
	cp $$< $$@

# Summarize the abstract
$$($(1)_HANDOFF)/$$($(1)_DESIGN)_lef.txt: $$($(1)_HANDOFF)/$$($(1)_DESIGN).lef scripts/lef_summary.py | $$($(1)_HANDOFF_LOGS)
	$$(PYTHON) scripts/lef_summary.py $$< --out $$@ $$($(1)_HANDOFF_SUPPLY) > $$($(1)_HANDOFF_LOGS)/handoff_lef.log 2>&1 \
	  || { cat $$($(1)_HANDOFF_LOGS)/handoff_lef.log; exit 1; }
	@cat $$($(1)_HANDOFF_LOGS)/handoff_lef.log

# Extract the parasitics of every RC corner
$$(foreach rc,rcmax rcnom rcmin,$$($(1)_HANDOFF)/$$($(1)_DESIGN)_$$(rc).spef) &: $$($(1)_HANDOFF_ODB) flow/scripts/handoff.tcl flow/scripts/parasitics.tcl \
    | $$($(1)_HANDOFF) $$($(1)_HANDOFF_LOGS)
	@echo "flow: $(1) hand-off parasitics"
	$$($(1)_STAGE_ENV) HANDOFF_LEVEL=$$($(1)_DESIGN) HANDOFF_ODB=$$($(1)_HANDOFF_ODB) HANDOFF_DIR=$$($(1)_HANDOFF) \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $$(HANDOFF_THREADS) flow/scripts/handoff.tcl \
	  > $$($(1)_HANDOFF_LOGS)/handoff_spef.log 2>&1 || { tail -20 $$($(1)_HANDOFF_LOGS)/handoff_spef.log; exit 1; }
	@grep "^handoff:" $$($(1)_HANDOFF_LOGS)/handoff_spef.log

# Write the constraints of the test modes as the tree leaves them
# The view script writes one SDC under the level's name, so each mode gets
# a folder of its own.
$$(foreach mode,$(HANDOFF_MODES),$$($(1)_HANDOFF)/$$($(1)_DESIGN)_$$(mode).sdc): $$($(1)_HANDOFF)/$$($(1)_DESIGN)_%.sdc: \
    $$($(1)_HANDOFF_ODB) $$(wildcard constraints/$$($(1)_DESIGN)/*.sdc) $$($(1)_GRADE_SETTINGS) flow/scripts/views.tcl flow/scripts/parasitics.tcl $$($(1)_HANDOFF_BLOCK_LIBS) \
    | $$($(1)_HANDOFF) $$($(1)_HANDOFF_LOGS)
	@echo "flow: $(1) $$* constraints"
	@mkdir -p $$($(1)_HANDOFF_MODES)/$$*
	$$($(1)_VIEW_ENV) $$($(1)_STAGE_ENV) VIEW_SDC=constraints/$$($(1)_DESIGN)/$$*.sdc VIEW_LEVEL=$$($(1)_DESIGN) VIEW_KIND=sdc VIEW_DIR=$$($(1)_HANDOFF_MODES)/$$* \
	  VIEW_ODB=$$($(1)_HANDOFF_ODB) $$(OPENROAD) -no_init -no_splash -exit -threads $$(HANDOFF_THREADS) flow/scripts/views.tcl \
	  > $$($(1)_HANDOFF_LOGS)/handoff_sdc_$$*.log 2>&1 || { tail -20 $$($(1)_HANDOFF_LOGS)/handoff_sdc_$$*.log; exit 1; }
	@grep "^views:" $$($(1)_HANDOFF_LOGS)/handoff_sdc_$$*.log
	cp $$($(1)_HANDOFF_MODES)/$$*/$$($(1)_DESIGN).sdc $$@
endef

$(foreach level,$(HANDOFF_LEVELS) $(GRADE_LEVELS),$(eval $(call handoff_rules,$(level))))

# Write the manifest
# It is written on every call, because the commit and the state of the work
# tree are part of it.
HANDOFF_MANIFEST = $(HANDOFF_ROOT)/handoff/manifest.csv
handoff: $(HANDOFF_MANIFEST)

$(HANDOFF_MANIFEST): $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES)) scripts/manifest.py FORCE
	$(PYTHON) scripts/manifest.py --out $(HANDOFF_ROOT)/handoff \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $($(level)_HANDOFF) $($(level)_HANDOFF_ODB) $($(level)_HANDOFF_RUNS) $($(level)_HANDOFF_LOGS))
