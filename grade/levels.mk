# Builds of the 150 MHz grade

# Both levels are built again from the release sources with the grade's
# patches, at the grade's core period, in build folders of their own. The
# flow, its settings and the constraints are the release ones, which read
# the period from KARLO_CLK_PERIOD_NS. The lane's stage and back-end
# settings that differ from the release ones stand in grade/.
GRADE_PERIOD_NS = 6.66
GRADE_PERIOD_PS = 6660
GRADE_SRC = build/grade/src
GRADE_LEVELS = fit_lane_150 karlo_tfm_150
GRADE_ECO_LEVELS = fit_lane_150 karlo_tfm_150

# Threads of every grade stage
# The grade runs beside the release builds, whose stages take 8 threads,
# and a stage repeats exactly only at the same count.
GRADE_THREADS = 6

# Lane
fit_lane_150_DESIGN = fit_lane
fit_lane_150_THREADS = $(GRADE_THREADS)
fit_lane_150_SOURCES = $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)))
fit_lane_150_GRADE_SETTINGS = build/fit_lane_150/grade_settings.txt grade/fit_lane_stages.tcl
fit_lane_150_GRADE_BACKEND = grade/fit_lane_backend.tcl
fit_lane_150_STAGE_ENV = KARLO_CLK_PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_GRADE_STAGES=grade/fit_lane_stages.tcl \
                         FLOW_GRADE_BACKEND=$(fit_lane_150_GRADE_BACKEND)
fit_lane_150_SYNTH_ARGS = VERILOG_FILES="$(addprefix $(CURDIR)/,$(fit_lane_150_SOURCES))" \
                          ABC_CLOCK_PERIOD_IN_PS=$(GRADE_PERIOD_PS)
fit_lane_150_VIEW_ENV = VIEW_STRAP_LAYER=TopMetal1 VIEW_SDC=constraints/fit_lane/func.sdc
fit_lane_150_CHECK_ENV = CHECK_REFERENCE_LEF=views/fit_lane/fit_lane.lef CHECK_REFERENCE_MACROS=grade/fit_lane_macros.csv

# Top, placed on the grade's lane
GRADE_LANE_VIEWS = build/fit_lane_150/views/fit_lane.lef build/fit_lane_150/views/fit_lane_slow.lib \
                   build/fit_lane_150/views/fit_lane_fast.lib
karlo_tfm_150_DESIGN = karlo_tfm
karlo_tfm_150_THREADS = $(GRADE_THREADS)
karlo_tfm_150_SOURCES = $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
karlo_tfm_150_GRADE_SETTINGS = build/karlo_tfm_150/grade_settings.txt
karlo_tfm_150_STAGE_ENV = KARLO_CLK_PERIOD_NS=$(GRADE_PERIOD_NS) LANE_BUILD=build/fit_lane_150
# Until the grade's lane has views, the top reads the lane's RTL for its
# ports only, as a black box.
GRADE_LANE_RTL = $(if $(wildcard build/fit_lane_150/views/fit_lane.lef),,$(filter $(GRADE_SRC)/rtl/lane/%,$(fit_lane_150_SOURCES)))
karlo_tfm_150_SYNTH_ARGS = VERILOG_FILES="$(addprefix $(CURDIR)/,$(karlo_tfm_150_SOURCES) $(GRADE_LANE_RTL))" \
                           ABC_CLOCK_PERIOD_IN_PS=$(GRADE_PERIOD_PS) LANE_VIEWS=$(CURDIR)/build/fit_lane_150/views
karlo_tfm_150_BLOCK_VIEWS = $(GRADE_LANE_VIEWS)
karlo_tfm_150_VIEW_ENV = VIEW_TAP_LAYER=TopMetal2 VIEW_SDC=constraints/karlo_tfm/func.sdc \
                         VIEW_BLOCK_LIBS=build/fit_lane_150/views/fit_lane_CORNER.lib
karlo_tfm_150_CHECK_ENV = CHECK_REFERENCE_LEF=views/karlo_tfm/karlo_tfm.lef CHECK_REFERENCE_MACROS=grade/karlo_tfm_macros.csv
karlo_tfm_150_HANDOFF_SUPPLY = --supply TopMetal2:north:5
karlo_tfm_150_VIEW_INPUTS = $(foreach corner,slow typ fast,build/fit_lane_150/views/fit_lane_$(corner).lib)
