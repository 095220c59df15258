# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Build the argument list
set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Run coarse synthesis, keeping the large modules
puts "synth: coarse synthesis of $::env(DESIGN_NAME)"
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  if {$::env(SYNTH_MINIMUM_KEEP_SIZE) > 0} {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

# Refuse large inferred memories
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map to fine-grained cells
puts "synth: fine synthesis"
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Infer clock gates
# The gate's scan enable is tied low here and connected to scan_en by the
# scan stage, so that the netlist stays equivalent to the RTL.
set gate_cell $::env(CLOCK_GATE_CELL)
set gate_args [list -pos $gate_cell GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)]
if {$gate_cell eq "sg13g2_slgcp_1"} {
  lappend gate_args -tie_lo SCE
}
puts "synth: inferring clock gates with $gate_cell"
clockgate {*}$gate_args
regexp {\d+} [tee -q -s result.string select -count t:$gate_cell] gate_count
puts "synth: $gate_count clock gates"

# Map flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
puts "synth: mapping logic with ABC"
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Drop parameters from black-box instances
# Their defaults stand, and the netlist readers of the later stages take no
# parameters on a macro instance.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$box]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  set names [lsort -unique $names]
  foreach name $names {
    setparam -unset $name t:$box
  }
  puts "synth: [llength $names] parameters dropped from $box instances"
}

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
puts "synth: wrote $::env(RESULTS_DIR)/1_2_yosys.v"
