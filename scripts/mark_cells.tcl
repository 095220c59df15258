# Marked cells on a layout picture

read_db $::env(MARK_DB)
set block [ord::get_db_block]
set area [expr {[info exists ::env(MARK_AREA)] ? $::env(MARK_AREA) : ""}]
set resolution [expr {[info exists ::env(MARK_RESOLUTION)] ? $::env(MARK_RESOLUTION) : 0.8}]

# Find the chains of four or more repair buffers in series
set successor [dict create]
set has_predecessor [dict create]
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
  if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
    dict set successor [$inst getName] [[lindex $loads 0] getName]
    dict set has_predecessor [[lindex $loads 0] getName] 1
  }
}
set chained {}
set chains 0
dict for {name next} $successor {
  if {[dict exists $has_predecessor $name]} {
    continue
  }
  set chain [list $name]
  while {[dict exists $successor [lindex $chain end]]} {
    lappend chain [dict get $successor [lindex $chain end]]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
    incr chains
  }
}
gui::clear_highlights -1
foreach name $chained {
  gui::highlight_inst $name 0
}
puts "mark_cells: group 0, $chains chains of four or more repair buffers, [llength $chained] cells"

# Highlight each group of name patterns in a colour of its own
set group 1
foreach patterns $::env(MARK_GROUPS) {
  set marked 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] $group
        incr marked
        break
      }
    }
  }
  puts "mark_cells: group $group, $marked cells of $patterns"
  incr group
}

# Draw the cells only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
if {$area eq ""} {
  save_image -resolution $resolution $::env(MARK_PNG)
} else {
  save_image -area $area -resolution $resolution $::env(MARK_PNG)
}
puts "mark_cells: wrote $::env(MARK_PNG)"
exit
