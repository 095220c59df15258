# Karlo-TFM constraints

if {![info exists sdc_mode] || $sdc_mode ni {func mbist shift flow}} {
    error "common.sdc: set sdc_mode to func, mbist, shift or flow before sourcing this file"
}
set shift_mode [expr {$sdc_mode eq "shift"}]

# Pick the core period
# The 150 MHz grade passes it in KARLO_CLK_PERIOD_NS. Setup uncertainty is
# 3% of the period, rounded up to the picosecond.
set core_period 7.35
if {[info exists ::env(KARLO_CLK_PERIOD_NS)]} {
    set core_period $::env(KARLO_CLK_PERIOD_NS)
}

# Core clock
if {$shift_mode} {
    create_clock -name clk -period 40.0 [get_ports clk]
    set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
if {$shift_mode} {
    create_clock -name pclk -period 40.0 [get_ports pclk]
    set_clock_uncertainty -setup 1.2 [get_clocks pclk]
} else {
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_clock_uncertainty -setup 0.6 [get_clocks pclk]
}
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Test controls
# Shift opens every lane clock gate, bypasses the reset synchronizers and
# selects the scan inputs of every flop.
if {$shift_mode} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode ne "flow"} {
    # Hold the test controls off in the functional and BIST modes.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
set_load 0.010 [get_ports {wave_ready apb_prdata* apb_pready apb_pslverr scan_out*}]
set_load 0.020 [get_ports {thk_valid thk_data*}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# Waveform input
set wave_inputs [get_ports {wave_valid wave_data* wave_line* wave_column* wave_last}]
set wave_budget [expr {$shift_mode ? 10.0 : 2.9}]
set_input_delay {*}$core_reference -min 0.0 $wave_inputs
set_input_delay {*}$core_reference -max $wave_budget $wave_inputs
set_output_delay {*}$core_reference -min 0.0 [get_ports wave_ready]
set_output_delay {*}$core_reference -max $wave_budget [get_ports wave_ready]

# Thickness output
set thk_budget [expr {$shift_mode ? 10.0 : 3.7}]
set_input_delay {*}$core_reference -min 0.0 [get_ports thk_ready]
set_input_delay {*}$core_reference -max $thk_budget [get_ports thk_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports {thk_valid thk_data*}]
set_output_delay {*}$core_reference -max $thk_budget [get_ports {thk_valid thk_data*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_budget [expr {$shift_mode ? 10.0 : 9.0}]
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_input_delay {*}$apb_reference -max $apb_budget $apb_inputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs
set_output_delay {*}$apb_reference -max $apb_budget $apb_outputs

# Scan chains
# Chains 0 to 10 run on clk and chain 11 on pclk. Outside shift the chains
# carry no data, so the ports get a nominal 2 ns budget on their own clock.
set scan_budget [expr {$shift_mode ? 10.0 : 2.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_input_delay {*}$core_reference -max $scan_budget $core_scan_inputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_input_delay {*}$apb_reference -min 0.0 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_reference -max $scan_budget [get_ports {scan_in[11]}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_reference -max $scan_budget [get_ports {scan_out[11]}]

# Test controls in the flow
# The flow leaves test_mode and scan_en free. test_mode is static in every
# mode, so it is timed only to the clock edge; scan_en gets the scan budget.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_reference 0.0 [get_ports test_mode]
    set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]
    set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_en]

    # Time scan_en into the APB domain against pclk alone. Its delay on clk
    # would otherwise cross to pclk and carry the core tree's latency into
    # the one-period bound between the clocks.
    set_input_delay {*}$apb_reference -add_delay -min 0.0 [get_ports scan_en]
    set_input_delay {*}$apb_reference -add_delay -max $scan_budget [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
}

# Resets
if {$shift_mode} {
    # Time the resets as inputs in shift, where they reach every flop directly.
    set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]
    set_input_delay {*}$core_reference -max 10.0 [get_ports rst_n]
    set_input_delay {*}$apb_reference -min 0.0 [get_ports presetn]
    set_input_delay {*}$apb_reference -max 10.0 [get_ports presetn]
} else {
    set_input_delay {*}$core_reference 0.0 [get_ports rst_n]
    set_input_delay {*}$apb_reference 0.0 [get_ports presetn]

    # Bound rst_n and presetn to one core period and drop their hold checks.
    # Both are asserted at any time and reach only the reset synchronizers
    # outside test mode, which release them in their own domain.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# Crossings between clk and pclk
# The APB request and acknowledge cross through two-stage synchronizers, and
# the data that travels with them is held until the other side has sampled it.
# Neither reset clears that data, so a reset of one side leaves it as it was
# while the other side may still take it.
# Bound every path between the clocks to one core period and drop their hold
# checks, so that the data settles well before the synchronized strobe.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
