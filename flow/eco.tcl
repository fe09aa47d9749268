# timing repair on the routed layout
# Runs after the routed database is loaded for the final stage. Setup, hold, slew and load are
# read on the extracted wires; what fails is repaired, and only the nets that the repair touched
# are routed again. The result is written as the final stage's input.

set block [ord::get_db_block]
set eco_report [file join $::env(REPORTS_DIR) 6_eco.rpt]
set eco_spef [file join $::env(RESULTS_DIR) 6_eco.spef]
set eco_setup_margin 0
set eco_hold_margin 14

# constraints against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints maluku_l1d.func.sdc]

proc eco_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_timing {label} {
  set line "$label:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $line
}

proc eco_cells {block} {
  # master, location and nets of each instance
  set cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

proc eco_limits {file} {
  # pins over their slew or load limit
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

eco_parasitics $eco_spef
set before [eco_timing "routed"]

# slew and load are judged on every net, also on those that the mode's case analysis holds
# constant, since the other mode drives them and sign-off checks limits in both
unset_case_analysis [get_ports {scan_en scan_mode}]
set limits_before [eco_limits [file join $::env(REPORTS_DIR) 6_eco_limits_routed.rpt]]
puts "eco: $before, $limits_before pins over a slew or load limit"

# the fillers make way for new and larger cells, and come back after routing
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_SPACER" && [lsearch -exact $filler_masters [$master getName]] < 0} {
    lappend filler_masters [$master getName]
  }
}
remove_fillers
set cells_before [eco_cells $block]

# slew and load first, since hold buffers added late drive nets that no earlier repair saw
global_route -start_incremental
if {$limits_before > 0} {
  repair_design -slew_margin 15 -cap_margin 15
}
source [file join [file dirname [info script]] .. constraints maluku_l1d.func.sdc]
if {[worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
# hold is padded to the margin at the fast corner, where routing ate into what the earlier stages left
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement

# nets of every cell that is new, resized, moved or gone lose their wires
set cells_after [eco_cells $block]
set touched {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 1] != [lrange $cell 0 1]} {
    lappend touched {*}[lindex $cell 2]
    if {[dict exists $cells_before $name]} {
      lappend touched {*}[lindex [dict get $cells_before $name] 2]
    }
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend touched {*}[lindex $cell 2]
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {$touched != {}} {
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1
}

filler_placement $filler_masters
global_connect
check_placement

if {$touched != {}} {
  eco_parasitics $eco_spef
}
set after [eco_timing "after repair"]
unset_case_analysis [get_ports {scan_en scan_mode}]
set limits_after [eco_limits [file join $::env(REPORTS_DIR) 6_eco_limits.rpt]]
source [file join [file dirname [info script]] .. constraints maluku_l1d.func.sdc]
puts "eco: $after, $limits_after pins over a slew or load limit"

set report [open $eco_report w]
puts $report "$before, $limits_before pins over a slew or load limit"
puts $report "cells changed: [expr {[dict size $cells_after] - [dict size $cells_before]}] added, nets routed again: [llength $touched]"
puts $report "$after, $limits_after pins over a slew or load limit"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
