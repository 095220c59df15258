# Karlo-TFM top-level synthesis settings

ifeq ($(origin PROJECT_ROOT),undefined)
  PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif

export DESIGN_NAME = karlo_tfm
export DESIGN_NICKNAME = karlo_tfm
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

# Constraints
export KARLO_TFM_CONSTRAINTS = $(PROJECT_ROOT)/constraints/karlo_tfm
export SDC_FILE = $(PROJECT_ROOT)/flow/karlo_tfm/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7350

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Lane views
# Once the lane has an abstract, its LEF and Liberty views stand in for it.
# Until then the lane RTL is read for its ports only, as a black box, and
# the estimated abstract has no timing.
LANE_VIEWS = $(PROJECT_ROOT)/build/fit_lane/views
ifneq ($(wildcard $(LANE_VIEWS)/fit_lane.lef),)
  export LANE_LEF = $(LANE_VIEWS)/fit_lane.lef
  LANE_SLOW_LIB = $(LANE_VIEWS)/fit_lane_slow.lib
  LANE_FAST_LIB = $(LANE_VIEWS)/fit_lane_fast.lib
  LANE_TYP_LIB = $(LANE_VIEWS)/fit_lane_typ.lib
else
  export LANE_LEF = $(PROJECT_ROOT)/build/karlo_tfm/fit_lane_estimate.lef
  export VERILOG_FILES += $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
  export SYNTH_BLACKBOXES = fit_lane
endif
export ADDITIONAL_LEFS += $(LANE_LEF)

# Corners
# The SRAM fast view is characterized at -55 C, and it is the one that
# sign-off reads for the fast corner.
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS) $(LANE_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(LANE_FAST_LIB)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) $(LANE_TYP_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
