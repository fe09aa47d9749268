foreach name {ECO1_TIMING_LEFS ECO1_TIMING_LIBS ECO1_TIMING_DEF ECO1_TIMING_SPEF ECO1_TIMING_SDC ECO1_TIMING_LABEL
  ECO1_TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "eco1_timing: no $name given"
  }
}
foreach file [concat $::env(ECO1_TIMING_LEFS) $::env(ECO1_TIMING_LIBS) $::env(ECO1_TIMING_DEF) \
  $::env(ECO1_TIMING_SPEF) $::env(ECO1_TIMING_SDC)] {
  if {![file readable $file]} {
    error "eco1_timing: cannot read $file"
  }
}
file delete -force $::env(ECO1_TIMING_REPORT)

foreach lef $::env(ECO1_TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO1_TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO1_TIMING_DEF)

set ::clock_tree_built 1
read_sdc $::env(ECO1_TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO1_TIMING_SPEF)

set label $::env(ECO1_TIMING_LABEL)
set lines {}
lappend lines [format "block %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $label \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# paths through the changed gates
set paths_file [file rootname $::env(ECO1_TIMING_REPORT)]_paths.rpt
set paths [open $paths_file w]
close $paths
foreach name [expr {[info exists ::env(ECO1_TIMING_THROUGH)] ? $::env(ECO1_TIMING_THROUGH) : {}}] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "eco1_timing: no pin $name"
  }
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      error "eco1_timing: no $delay path through $name"
    }
    lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
    report_checks -through $pin -path_delay $delay -fields {slew cap fanout} -digits 1 >> $paths_file
  }
  lappend lines "through $label $name setup [lindex $slacks 0] hold [lindex $slacks 1]"
}

# slew, load and fan-out limits in both modes
# Case analysis holds the scan ports in the functional mode, and sign-off checks limits in both, so it is lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
set limits_file [file rootname $::env(ECO1_TIMING_REPORT)]_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_file
set channel [open $limits_file]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
lappend lines "limits $label violations $violations"
foreach name [expr {[info exists ::env(ECO1_TIMING_NETS)] ? $::env(ECO1_TIMING_NETS) : {}}] {
  set net [get_nets $name]
  if {[llength $net] != 1} {
    error "eco1_timing: no net $name"
  }
  set worst ""
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$worst == "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "slew %s %s %.1f %s" $label $name $worst $worst_pin]
}

set report [open $::env(ECO1_TIMING_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
