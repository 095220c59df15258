# Lane synthesis settings

export DESIGN_NAME = fit_lane
export DESIGN_NICKNAME = fit_lane
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/fit_lane/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7350

# Corners
# The SRAM fast view is characterized at -55 C, and it is the one that
# sign-off reads for the fast corner.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
