set block [ord::get_db_block]

proc cts_tree_parents {block net_name} {
  # nets of the register tree below the trunk, with an even count of inverters, that drive the
  # buffers of the nets that reach registers
  set parents {}
  set queue [list [$block findNet $net_name] 0 ""]
  while {$queue != {}} {
    set next {}
    foreach {net inverted parent} $queue {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] != "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet] $inverted $net
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}] $net
        } elseif {![string match ICG* $master]} {
          incr registers
        }
      }
      if {$registers > 0 && !$inverted && $parent != "" && [lsearch -exact $parents $parent] < 0} {
        lappend parents $parent
      }
    }
    set queue $next
  }
  return $parents
}

proc cts_nearest_pin {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# timing with the built tree
# The constraints are read again so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints maluku_l1d.func.sdc]
estimate_parasitics -placement

proc cts_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc cts_driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return [cts_arrival $iterm]
    }
  }
  error "clock net [$net getName] has no driver"
}

# macro clock pins on the register tree
# Each macro gets a strong buffer beside its clock pins (a pin loads 25 fF), fed from the nearest
# net one level above the leaves, so the memory is clocked with the registers that capture its
# data. A net that already feeds one of these buffers counts as 40 um farther for the next, so
# that no net takes on enough load to make its own leaves late.
# The leaves do not all hang at one depth, and a net one buffer deeper is driven about 30 ps
# later, enough to put a macro over the insertion limit, so only nets driven within 15 ps of the
# earliest of them are taken.
set driver_arrivals [dict create]
foreach net [cts_tree_parents $block $::cts_trunk_net] {
  dict set driver_arrivals [$net getName] [cts_driver_arrival $net]
}
if {[dict size $driver_arrivals] == 0} {
  error "no net above the leaves below $::cts_trunk_net"
}
set earliest_arrival [tcl::mathfunc::min {*}[dict values $driver_arrivals]]
set arrival_window_ps 15.0
set parent_nets {}
dict for {name arrival} $driver_arrivals {
  if {$arrival <= $earliest_arrival + $arrival_window_ps} {
    lappend parent_nets [$block findNet $name]
  }
}
puts "cts: [llength $parent_nets] of [dict size $driver_arrivals] nets above the leaves driven by [format %.1f [expr {$earliest_arrival + $arrival_window_ps}]] ps"
set units [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_pins [dict create]
foreach pin $::cts_macro_clock_pins {
  dict lappend macro_pins [lindex $pin 0] [lindex $pin 1]
}
set ::cts_macro_buffers {}
set used_nets {}
set net_share_um 40.0
set index 0
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  lassign [lrange [[$inst findITerm [lindex $pin_names 0]] getAvgXY] 1 2] pin_x pin_y

  # just outside the macro edge nearest to the pins
  set gap [expr {round(1.5 * $units)}]
  set edges [list \
    [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $pin_y] \
    [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $gap}] $pin_y] \
    [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $gap}]]]
  set location ""
  set nearest -1
  foreach {distance point} $edges {
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set location $point
    }
  }
  lassign $location x y

  set best ""
  set best_cost 0
  foreach net $parent_nets {
    set uses [llength [lsearch -all -exact $used_nets [$net getName]]]
    set distance [expr {[cts_nearest_pin $net $x $y] / double($units)}]
    set cost [expr {$distance + $net_share_um * $uses}]
    if {$best == "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no net of the register tree left for $inst_name"
  }
  lappend used_nets [$best getName]

  set buffer [odb::dbInst_create $block $macro_buffer_master "core_clk_macro_$index"]
  set output_net [odb::dbNet_create $block "core_clk_macro_net_$index"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $output_net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::cts_macro_buffers [$buffer getName]
  puts "cts: $inst_name ([join $pin_names {, }]) by [$buffer getName] from [$best getName], [format %.1f $best_distance] um away, driven [format %.1f [dict get $driver_arrivals [$best getName]]] ps"
  incr index
}
detailed_placement
foreach name $::cts_macro_buffers {
  set_dont_touch [get_cells $name]
}

# timing with the macros on the tree
estimate_parasitics -placement

# scan order along the tree
# The chains were stitched by location before the tree stood, so a chain hops between leaves whose
# clocks differ, and each hop onto a later clock needs hold padding. Within each chain the flip-flops
# are regrouped by leaf net, and the groups run from the latest clock to the earliest, in steps of
# 5 ps, so that a hop between groups never meets a later clock than its own. Inside a step the groups
# keep their order along the chain. The first and last flip-flops stay, with the ports and the output
# gate that they meet.
proc scan_next {net} {
  # the scan input that a net feeds, through buffers and inverters that repair may have put on it
  set queue [list $net]
  while {$queue != {}} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] != "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] == "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set queue $next
  }
  return ""
}

set scan_step_ps 5.0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
  set members {}
  set inst [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$inst != ""} {
    lappend members $inst
    set inst [scan_next [[$inst findITerm QN] getNet]]
  }
  if {[llength $members] < 3} {
    error "scan chain $chain has [llength $members] flip-flops"
  }
  set groups [dict create]
  set position 0
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set keys {}
  dict for {clock_net entries} $groups {
    set inst [lindex $entries 0 1]
    set step [expr {round([cts_arrival [$inst findITerm CLK]] / $scan_step_ps)}]
    set middle 0.0
    foreach entry $entries {
      set middle [expr {$middle + [lindex $entry 0]}]
    }
    lappend keys [list $clock_net $step [expr {$middle / [llength $entries]}]]
  }
  set keys [lsort -real -index 2 $keys]
  set keys [lsort -integer -decreasing -index 1 $keys]
  set order [list [lindex $members 0]]
  foreach key $keys {
    foreach entry [dict get $groups [lindex $key 0]] {
      lappend order [lindex $entry 1]
    }
  }
  lappend order [lindex $members end]
  if {[llength $order] != [llength $members]} {
    error "scan chain $chain: [llength $order] flip-flops after reordering, [llength $members] before"
  }

  set hops_before 0
  set hops_after 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[[[lindex $members $index] findITerm CLK] getNet] != [[[lindex $members $index-1] findITerm CLK] getNet]} {
      incr hops_before
    }
    if {[[[lindex $order $index] findITerm CLK] getNet] != [[[lindex $order $index-1] findITerm CLK] getNet]} {
      incr hops_after
    }
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set scan_input [[lindex $order $index] findITerm SI]
    set previous [[[lindex $order $index-1] findITerm QN] getNet]
    if {[$scan_input getNet] != $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
  }
  puts "cts: scan chain $chain, [llength $order] flip-flops in [dict size $groups] leaf groups, hops between leaves $hops_before before and $hops_after after"
}
estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts: %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
