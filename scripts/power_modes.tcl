foreach name {POWER_MODE POWER_LEFS POWER_LIBS POWER_DEF POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_MIN_ANNOTATED
              POWER_ANNOTATION POWER_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] == ""} {
    error "power modes: no $name given"
  }
}
set mode $::env(POWER_MODE)
foreach file [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SDC) \
                $::env(POWER_VCD)] {
  if {![file readable $file] || [file size $file] == 0} {
    error "power modes: $mode: cannot read $file, or it is empty"
  }
}
file delete -force $::env(POWER_ANNOTATION) $::env(POWER_REPORT)

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_def $::env(POWER_DEF)
source [file join [file dirname [info script]] .. flow handoff_names.tcl]

# constraints, since the activity is read against the clocks
# They are read before the parasitics, so that a foreign dump stops the run early. The port delays that they
# take from the clock arrival do not enter the power.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
if {[llength [all_clocks]] != 2} {
  error "power modes: $mode: $::env(POWER_SDC) makes [llength [all_clocks]] clocks, not core_clk and fabric_clk"
}
if {[info exists ::env(POWER_FREE_PORTS)] && [string trim $::env(POWER_FREE_PORTS)] != ""} {
  set ports [get_ports $::env(POWER_FREE_PORTS)]
  if {[llength $ports] != [llength $::env(POWER_FREE_PORTS)]} {
    error "power modes: $mode: the ports $::env(POWER_FREE_PORTS) are not all in the design"
  }
  unset_case_analysis $ports
  puts "power modes: $mode: case analysis lifted from $::env(POWER_FREE_PORTS)"
}
foreach clock [all_clocks] {
  puts [format "power modes: %s: %s period %.1f ps" $mode [get_name $clock] [get_property $clock period]]
}

# activity, which must reach nearly every pin
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::with_output_to_variable annotation {report_activity_annotation}
set file [open $::env(POWER_ANNOTATION) w]
puts -nonewline $file $annotation
close $file

set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*vcd\s+(\d+)\s*$} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
    set unannotated $count
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  error "power modes: $mode: report_activity_annotation counts no pins"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "power modes: %s: %d of %d pins annotated by the dump (%.2f%%)" $mode $annotated $pins $share]
if {$share < $::env(POWER_MIN_ANNOTATED)} {
  puts "power modes: $mode: FAIL: the dump annotates [format %.2f $share]% of the pins, under $::env(POWER_MIN_ANNOTATED)%"
  exit 1
}

read_spef $::env(POWER_SPEF)
report_power -digits 6 > $::env(POWER_REPORT)

# The timer does not check its write, so a full disk leaves an empty report behind a status of 0.
if {![file exists $::env(POWER_REPORT)] || [file size $::env(POWER_REPORT)] == 0} {
  puts "power modes: $mode: FAIL: the report $::env(POWER_REPORT) is empty"
  exit 1
}
puts "power modes: $mode: report written to $::env(POWER_REPORT)"
