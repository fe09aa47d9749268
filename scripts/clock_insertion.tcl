# insertion delay of every clock at one corner, with and without the constraints' derates
# Inputs come from the environment: CLOCK_CORNER, CLOCK_LEFS, CLOCK_LIBS (of that corner), CLOCK_DEF,
# CLOCK_SPEF, CLOCK_SDC and CLOCK_REPORT.

foreach name {CLOCK_CORNER CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] == ""} {
    error "clock_insertion: no $name given"
  }
}
set corner $::env(CLOCK_CORNER)
foreach file [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    error "clock_insertion: $corner: cannot read $file"
  }
}
file delete -force $::env(CLOCK_REPORT)

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(CLOCK_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# sinks of each clock: its rising-edge register clock pins and the macro clock pins that it reaches
# OpenSTA gives a path's clock only in the text of its tag, whose fourth word names it.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set faults {}
foreach clock $clocks {
  set sinks($clock) {}
  set macro_count($clock) 0
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    lappend macro_pins [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set clock [expr {$path == "NULL" || $path == "" ? "" : [lindex [$path tag] 3]}]
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend faults "macro clock pin [get_full_name $pin] is reached by no clock"
      continue
    }
    lappend sinks($clock) $pin
    incr macro_count($clock)
  }
}
foreach clock $clocks {
  set register_count($clock) 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact $macro_pins [get_full_name $pin]] < 0} {
      lappend sinks($clock) $pin
      incr register_count($clock)
    }
  }
  if {$register_count($clock) == 0} {
    lappend faults "no register clock pin on $clock"
  }
}

# earliest and latest rising arrival at every sink
proc measure {clock sinks} {
  set early_sum 0.0
  set late_sum 0.0
  set earliest ""
  set latest ""
  set missing {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early_path == "NULL" || $late_path == "NULL" || $early_path == "" || $late_path == ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    set early [expr {[$early_path arrival] / 1e-12}]
    set late [expr {[$late_path arrival] / 1e-12}]
    if {abs($early) > 1e9 || abs($late) > 1e9} {
      lappend missing [get_full_name $pin]
      continue
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    if {$earliest == "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest == "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  set count [expr {[llength $sinks] - [llength $missing]}]
  if {$count == 0} {
    return [dict create count 0 missing $missing]
  }
  return [dict create count $count missing $missing \
    minimum [lindex $earliest 0] minimum_pin [lindex $earliest 1] \
    maximum [lindex $latest 0] maximum_pin [lindex $latest 1] \
    early_mean [expr {$early_sum / $count}] late_mean [expr {$late_sum / $count}]]
}

# derated as the constraints give it, then without any derate
foreach clock $clocks {
  set derated($clock) [measure $clock $sinks($clock)]
}
# arrivals are searched again only when a report asks for them
unset_timing_derate
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock $clocks {
  set nominal($clock) [measure $clock $sinks($clock)]
}

foreach clock $clocks {
  foreach {derate figures} [list "without derates" $nominal($clock) "derated" $derated($clock)] {
    set missing [dict get $figures missing]
    if {$missing != {}} {
      lappend faults "$clock $derate: [llength $missing] sinks without a clock arrival, first [lindex $missing 0]"
    }
  }
  if {[dict get $nominal($clock) count] == 0} {
    lappend faults "$clock: no sink with a clock arrival"
  }
}
set faults [lsort -unique $faults]
if {$faults != {}} {
  foreach fault $faults {
    puts "clock_insertion: $corner: $fault"
  }
  error "clock_insertion: $corner: FAIL: [llength $faults] faults"
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "layout [file tail $::env(CLOCK_DEF)]"
puts $report "wires extracted ([file tail $::env(CLOCK_SPEF)])"
puts $report "corner $corner"
puts $report "libraries [join [lmap lib $::env(CLOCK_LIBS) {file tail $lib}]]"
puts $report "rising arrival at each sink from the clock port, in ps"
puts $report "minimum is the earliest arrival, maximum the latest, mean_early and mean_late their means over the sinks"
foreach clock $clocks {
  puts $report ""
  puts $report "clock $clock"
  puts $report "sinks [llength $sinks($clock)] ($register_count($clock) registers, $macro_count($clock) macro clock pins)"
  foreach {derate figures} [list none $nominal($clock) constraints $derated($clock)] {
    puts $report [format "derate %-11s minimum %6.1f mean_early %6.1f mean_late %6.1f maximum %6.1f" $derate \
      [dict get $figures minimum] [dict get $figures early_mean] [dict get $figures late_mean] \
      [dict get $figures maximum]]
  }
  puts $report "earliest [dict get $nominal($clock) minimum_pin]"
  puts $report "latest [dict get $nominal($clock) maximum_pin]"
}
close $report

foreach clock $clocks {
  set figures $nominal($clock)
  puts [format "clock_insertion: %s %s %d sinks, minimum %.1f mean %.1f maximum %.1f ps, derated %.1f .. %.1f ps" \
    $corner $clock [dict get $figures count] [dict get $figures minimum] [dict get $figures late_mean] \
    [dict get $figures maximum] [dict get $derated($clock) minimum] [dict get $derated($clock) maximum]]
}
