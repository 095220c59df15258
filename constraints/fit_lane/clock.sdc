# Lane clock

source /opt/signoff/sdc.tcl

# Pick the period
# The 150 MHz grade passes its core period in KARLO_CLK_PERIOD_NS.
if {$lane_mode eq "shift"} {
  set period 40.0
} elseif {[info exists ::env(KARLO_CLK_PERIOD_NS)]} {
  set period $::env(KARLO_CLK_PERIOD_NS)
} else {
  set period 7.35
}

# Core clock
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
