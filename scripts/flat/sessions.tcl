# Flat design inputs and sessions

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flat_build [setting FLAT_BUILD build/own/timing]
set flat_jobs [setting FLAT_JOBS 3]
set flat_timeout [setting FLAT_TIMEOUT 3600]
set session_timed_out {}
set spef_policy [setting FLAT_SPEF required]
if {$spef_policy ni {required optional}} {
  puts "flat: FLAT_SPEF is $spef_policy, not required or optional"
  puts "flat: FAIL"
  exit 1
}
set levels [dict create \
  karlo_tfm [dict create odb [setting FLAT_TOP_ODB build/karlo_tfm/6_final.odb] \
    spef [setting FLAT_TOP_SPEF build/karlo_tfm/6_final.spef]] \
  fit_lane [dict create odb [setting FLAT_LANE_ODB build/fit_lane/6_final.odb] \
    spef [setting FLAT_LANE_SPEF build/fit_lane/6_final.spef]]]
file mkdir $flat_build/netlists $flat_build/parasitics $flat_build/reports $flat_build/logs

# Tell whether a file was made from a database as it is now
# Each file made here has a stamp beside it with the database's path, size
# and date, and the date and size of the script that writes it, so a change
# of the script makes the file again.
proc database_stamp {odb} {
  set script scripts/flat/netlist.tcl
  return [list [file normalize $odb] [file size $odb] [file mtime $odb] [file size $script] [file mtime $script]]
}

proc made_from {path odb} {
  if {![file exists $path] || ![file exists $path.source]} {
    return 0
  }
  set channel [open $path.source]
  set stamp [string trim [read $channel]]
  close $channel
  return [expr {$stamp eq [database_stamp $odb]}]
}

proc stamp_made {path odb} {
  if {[file exists $path]} {
    set channel [open $path.source w]
    puts $channel [database_stamp $odb]
    close $channel
  }
}

# Prepare netlists and parasitics
# A file made here is made again only when its database has changed. The
# SPEF of the flow is used when it is at least as new as its database, and
# otherwise one is extracted, which only a routed database allows.
proc prepare_inputs {} {
  global levels flat_build spef_policy
  set prepared {}
  dict for {level files} $levels {
    set odb [dict get $files odb]
    if {![file exists $odb]} {
      error "flat: no database $odb for $level"
    }
    set root $level\_[file rootname [file tail $odb]]
    set netlist $flat_build/netlists/$root.v
    set spef [dict get $files spef]
    set extracted $flat_build/parasitics/$root.spef
    set environment [list FLAT_ODB=$odb]
    if {![made_from $netlist $odb]} {
      lappend environment FLAT_NETLIST=$netlist
    } else {
      puts "flat: $netlist is up to date"
    }
    if {[string match *CORNER* $spef]} {
      foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
        set corner_spef [string map [list CORNER $corner] $spef]
        if {![file exists $corner_spef] || [file mtime $corner_spef] < [file mtime $odb]} {
          error "flat: no parasitics $corner_spef as new as $odb for $level"
        }
      }
      puts "flat: $level parasitics from $spef, one file a corner"
    } elseif {[file exists $spef] && [file mtime $spef] >= [file mtime $odb]} {
      puts "flat: $level parasitics from $spef"
    } elseif {[made_from $extracted $odb]} {
      set spef $extracted
      puts "flat: $level parasitics from $spef"
    } else {
      puts "flat: $level has no SPEF as new as $odb"
      file delete $extracted
      lappend environment FLAT_SPEF_OUT=$extracted
      set spef $extracted
    }

    # Write what is missing
    if {[llength $environment] > 1} {
      set log $flat_build/logs/$root\_inputs.log
      set command [list env {*}$environment openroad -no_init -no_splash -exit -threads 1 scripts/flat/netlist.tcl]
      if {[catch {exec {*}$command > $log 2>@1} message]} {
        error "flat: openroad failed on $odb, see $log: $message"
      }
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[string match "flat: *" $line]} {
          puts $line
        }
      }
      close $channel
      stamp_made $netlist $odb
      stamp_made $extracted $odb
    }
    if {![string match *CORNER* $spef] && ![file exists $spef]} {
      if {$spef_policy eq "required"} {
        error "flat: $level has no parasitics, because $odb is not routed and has no SPEF"
      }
      puts "flat: NOTE $level is timed WITHOUT parasitics, because $odb is not routed and has no SPEF"
      set spef ""
    }
    dict set prepared $level [dict create netlist $netlist spef $spef]
  }
  return $prepared
}

# Start sessions and wait for all
# Each session is one sta process with one thread for one mode and corner,
# and at most flat_jobs run at a time. Lines that start with "flat:" are
# echoed as they come.
proc run_sessions {script prefix pairs prepared} {
  global flat_build flat_jobs
  set ::session_status {}
  set queue $pairs
  set running 0
  while {[llength $queue] || $running} {
    while {[llength $queue] && $running < $flat_jobs} {
      set queue [lassign $queue pair]
      lassign $pair mode corner
      set name ${prefix}_${mode}_$corner
      set environment [list FLAT_SESSION=$name FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$flat_build/reports \
        FLAT_TOP_NETLIST=[dict get $prepared karlo_tfm netlist] FLAT_TOP_SPEF=[dict get $prepared karlo_tfm spef] \
        FLAT_LANE_NETLIST=[dict get $prepared fit_lane netlist] FLAT_LANE_SPEF=[dict get $prepared fit_lane spef]]
      file delete $flat_build/reports/$name.result
      set log [open $flat_build/logs/$name.log w]
      set pipe [open "|[list env {*}$environment sta -no_init -no_splash -threads 1 -exit $script] 2>@1" r]
      fconfigure $pipe -blocking 0 -buffering line
      fileevent $pipe readable [list session_output $pipe $log $name]
      dict set ::session_timers $name [after [expr {$::flat_timeout * 1000}] [list session_timeout $pipe $name]]
      dict set ::session_started $name [clock seconds]
      puts "flat: $name started"
      incr running
    }
    vwait ::session_done
    incr running -1
  }
  return $::session_status
}

proc session_output {pipe log name} {
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[string match "flat: *" $line]} {
      puts "flat: $name: [string range $line 6 end]"
    }
  }
  if {![eof $pipe]} {
    return
  }
  after cancel [dict get $::session_timers $name]
  fconfigure $pipe -blocking 1
  set status ok
  if {[catch {close $pipe} message]} {
    set status "failed: [lindex [split $message \n] end]"
  }
  if {[dict exists $::session_timed_out $name]} {
    set status "timed out after $::flat_timeout s"
  }
  close $log
  set channel [open $::flat_build/logs/$name.log]
  foreach line [split [read $channel] \n] {
    if {[string match "Error*" $line]} {
      puts "flat: $name: $line"
    }
  }
  close $channel
  set seconds [expr {[clock seconds] - [dict get $::session_started $name]}]
  puts "flat: $name ended after $seconds s, $status"
  dict set ::session_status $name $status
  set ::session_done $name
}

# End a session that runs too long
# Only the session's own process is ended, and its output then reaches end
# of file, which closes it as a failure.
proc session_timeout {pipe name} {
  dict set ::session_timed_out $name 1
  puts "flat: $name runs longer than $::flat_timeout s, ending process [pid $pipe]"
  catch {exec kill {*}[pid $pipe]}
}

# Read the figures of one session
# A missing file or figure is an error, never a pass.
proc read_result {name keys} {
  set path $::flat_build/reports/$name.result
  if {![file exists $path]} {
    error "no result file $path"
  }
  set channel [open $path]
  set result [dict create]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(.*)$} $line -> key value]} {
      close $channel
      error "unreadable line in $path: $line"
    }
    dict set result $key $value
  }
  close $channel
  foreach key $keys {
    if {![dict exists $result $key]} {
      error "no $key in $path"
    }
  }
  return $result
}

# Tell what lacks parasitics in one session
# Drivers that drive no pin are listed in the session's own file and pass.
proc parasitic_failures {result} {
  set failures {}
  if {![dict get $result parasitics]} {
    lappend failures "timed WITHOUT parasitics of [dict get $result without_parasitics]"
  }
  if {[dict get $result unannotated] || [dict get $result partial] || [dict get $result spef_findings]} {
    lappend failures [format "parasitics missing at %d drivers, partial at %d, %d SPEF lines unmatched, such as %s" \
      [dict get $result unannotated] [dict get $result partial] [dict get $result spef_findings] [dict get $result parasitic_sample]]
  }
  return $failures
}
