# timing by pipeline group and the wire of the way buses and of the S1 address fan-out, on a placed or
# clocked layout with placement estimates, for comparing floorplans
foreach name {REPORT_LEFS REPORT_LIBS REPORT_DEF REPORT_SDC REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "candidate report: no $name given"
  }
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built [expr {[info exists ::env(REPORT_CLOCKED)] && $::env(REPORT_CLOCKED)}]
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]
puts $report "layout [file tail $::env(REPORT_DEF)], clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], slow corner, placement estimates"

# setup slack by group: worst, and the endpoints under the repair's margin
set margin 60.0
set groups {
  S1           {u_lookup.s1_* g_way*.u_data.u_macro/* u_tag.u_macro/* g_meta*.u_meta.u_macro/*}
  S2           {u_lookup.s2_*}
  S3           {u_lookup.s3_*}
  line_buffers {u_line_buffers.*}
  copy_engine  {u_copy_engine.*}
  version      {u_version_table.*}
}
set endpoints {}
foreach pin [all_registers -data_pins] {
  lappend endpoints [get_full_name $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
  if {![sta::is_clock $pin]} {
    lappend endpoints [get_full_name $pin] $pin
  }
}
puts $report [format "%-13s %8s %6s %8s" group worst_ps ends under_$margin]
foreach {group patterns} $groups {
  set worst ""
  set count 0
  set under 0
  foreach {name pin} $endpoints {
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
        break
      }
    }
    if {!$member} continue
    set slack [get_property $pin slack_max]
    if {$slack == "INF" || $slack == ""} continue
    set slack [expr {$slack}]
    incr count
    if {$slack < $margin} {
      incr under
    }
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $report [format "%-13s %8.1f %6d %8d" $group $worst $count $under]
}

# ports: outputs by their own pins, inputs by the worst path that starts at them
set worst ""
set under 0
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack == "INF" || $slack == ""} continue
  if {$slack < $margin} {
    incr under
  }
  if {$worst == "" || $slack < $worst} {
    set worst $slack
  }
}
puts $report [format "%-13s %8.1f %6d %8d" outputs $worst [llength [all_outputs]] $under]
set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1] 0]
puts $report [format "%-13s %8.1f" inputs [expr {[$path slack] / 1e-12}]]

# wire: half-perimeter length of the nets on the data macros' read ports and on every macro's address pins
proc net_span {net units} {
  set x0 ""
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    if {$x0 == ""} {
      set x0 $x
      set x1 $x
      set y0 $y
      set y1 $y
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$x0 == ""} {
    return 0.0
  }
  return [expr {($x1 - $x0 + $y1 - $y0) / double($units)}]
}
set way_bus 0.0
set way_nets 0
set address 0.0
set address_nets 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$master == "fakeram_256x128" && [string match rd_out* $pin]} {
      set way_bus [expr {$way_bus + [net_span $net $units]}]
      incr way_nets
    } elseif {[string match *addr_in* $pin]} {
      set address [expr {$address + [net_span $net $units]}]
      incr address_nets
    }
  }
}
puts $report [format "way buses %d nets, %.0f um, %.1f um a net" $way_nets $way_bus [expr {$way_bus / $way_nets}]]
puts $report [format "S1 address %d nets, %.0f um, %.1f um a net" $address_nets $address [expr {$address / $address_nets}]]
close $report
