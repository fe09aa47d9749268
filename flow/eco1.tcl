source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_BASE_ODB)
read_sdc $::env(ECO1_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc eco1_fail {message} {
  error "eco1: $message"
}

proc eco1_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco1_um {point} {
  return [format "(%.2f, %.2f) um" [expr {[lindex $point 0] / double($::units)}] \
    [expr {[lindex $point 1] / double($::units)}]]
}

proc eco1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco1_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc eco1_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    eco1_fail "[$inst getName] has [llength $outputs] outputs, not one"
  }
  return [lindex $outputs 0]
}

proc eco1_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# a load that only carries scan data
# The chains run through the registers' SI pins, and hold repair put delay cells on some of those links.
proc eco1_scan_only {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [expr {[[$iterm getMTerm] getName] == "SI"}]
  }
  if {[llength [eco1_signal_inputs $inst]] != 1} {
    return 0
  }
  set net [[eco1_output $inst] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![eco1_scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc eco1_functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco1_scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco1_sense {input output} {
  set senses {}
  foreach edge [get_timing_edges -from [sta::db_to_sta_pin $input] -to [sta::db_to_sta_pin $output]] {
    lappend senses [get_property $edge sense]
  }
  set senses [lsort -unique $senses]
  if {$senses ni {positive_unate negative_unate}} {
    eco1_fail "[[$input getInst] getName] is not unate from [[$input getMTerm] getName] ($senses)"
  }
  return $senses
}

proc eco1_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# released layout before the edit
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
}

# SWEEP_EN register
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config_sync\.config_q\[0\]\$} [eco1_plain [$inst getName]]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  eco1_fail "[llength $registers] registers u_config_sync.config_q\[0\], not one"
}
set register [lindex $registers 0]
set register_master [$register getMaster]
if {![$register_master isSequential] || [$register_master findMTerm QN] == "NULL" \
  || [$register_master findMTerm Q] != "NULL"} {
  eco1_fail "[$register getName] is a [$register_master getName], not a flip-flop with QN only"
}
set sweep_en_n [[$register findITerm QN] getNet]
if {$sweep_en_n == "NULL"} {
  eco1_fail "QN of [$register getName] drives no net"
}
puts "eco1: SWEEP_EN register [$register getName] ([$register_master getName]) at\
  [eco1_um [eco1_center $register]], QN net [$sweep_en_n getName]"

# release root
# Every release_block_q register feeds only the release OR tree, so each walk through nets of one
# functional load must end on the same net. The tree is negative unate in each term exactly when that
# net is the inverted release.
set release_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_version_table\.release_block_q\[[0-9]+\]\$} [eco1_plain [$inst getName]]]} {
    lappend release_registers $inst
  }
}
if {[llength $release_registers] != 64} {
  eco1_fail "[llength $release_registers] registers u_version_table.release_block_q, not 64"
}
set roots [dict create]
foreach inst $release_registers {
  set net [[$inst findITerm QN] getNet]
  set depth 0
  set inverting 0
  while {[llength [set loads [eco1_functional_loads $net]]] == 1} {
    set load [lindex $loads 0]
    set gate [$load getInst]
    if {[[$gate getMaster] isSequential]} {
      break
    }
    set output [eco1_output $gate]
    if {[eco1_sense $load $output] == "negative_unate"} {
      set inverting [expr {!$inverting}]
    }
    set net [$output getNet]
    incr depth
  }
  if {$depth == 0} {
    eco1_fail "[$inst getName] drives [llength $loads] functional loads, not one"
  }
  dict lappend roots [$net getName] [list [$inst getName] $depth $inverting]
}
if {[dict size $roots] != 1} {
  eco1_fail "the walks from release_block_q end on [dict size $roots] nets: [dict keys $roots]"
}
set root [$block findNet [lindex [dict keys $roots] 0]]
set walks [dict get $roots [$root getName]]
set depths [lsort -integer -unique [lmap walk $walks {lindex $walk 1}]]
if {[lsort -unique [lmap walk $walks {lindex $walk 2}]] != 1} {
  eco1_fail "the tree is not inverting from every release_block_q, so [$root getName] is not the inverted release"
}
set root_driver [[$root getFirstOutput] getInst]
set root_loads [eco1_functional_loads $root]
puts "eco1: release root [$root getName], [llength $walks] walks of [lindex $depths 0] to [lindex $depths end]\
  gates, driven by [$root_driver getName] ([[$root_driver getMaster] getName]) at [eco1_um [eco1_center $root_driver]],\
  [llength $root_loads] loads"

# driver and fan-out of the released netlist
set expected_driver AND2x4
set expected_loads 6
if {![string match ${expected_driver}_* [[$root_driver getMaster] getName]]} {
  eco1_fail "the root driver is a [[$root_driver getMaster] getName], not an $expected_driver"
}
if {[llength $root_loads] != $expected_loads || [llength [$root getITerms]] != $expected_loads + 1} {
  eco1_fail "the root has [llength $root_loads] functional loads of [llength [$root getITerms]] pins, not $expected_loads"
}

# spare clusters
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_([^_]+)_([0-9]+)$} [$inst getName] -> cluster kind index]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  eco1_fail "the layout has no spare cells"
}
set cluster_places [dict create]
dict for {cluster insts} $clusters {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco1_center $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  dict set cluster_places $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc eco1_is_free {inst cluster} {
  if {[[eco1_output $inst] getNet] != "NULL"} {
    return 0
  }
  foreach iterm [eco1_signal_inputs $inst] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![string match spare_${cluster}_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# the spare of a kind in the cluster nearest to a point, which must be free
proc eco1_pick_spare {kind point} {
  set nearest ""
  dict for {cluster place} $::cluster_places {
    set candidates {}
    foreach inst [dict get $::clusters $cluster] {
      if {[string match spare_${cluster}_${kind}_* [$inst getName]]} {
        lappend candidates $inst
      }
    }
    if {$candidates == {}} continue
    set distance [eco1_distance $place $point]
    if {$nearest == "" || $distance < $nearest_distance} {
      set nearest $cluster
      set nearest_distance $distance
      set nearest_candidates $candidates
    }
  }
  if {$nearest == ""} {
    eco1_fail "no spare of kind $kind"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nearest_candidates] {
    if {[eco1_is_free $inst $nearest]} {
      puts [format "eco1: %s from cluster %s at %s, %.1f um from %s" [$inst getName] $nearest \
        [eco1_um [dict get $::cluster_places $nearest]] [expr {$nearest_distance / $::units}] [eco1_um $point]]
      return [list $inst $nearest]
    }
  }
  eco1_fail "every $kind spare of cluster $nearest is in use"
}

# the OR gate next to the root driver, the repeater next to the register
# The repeater is needed: with the OR gate on QN itself, the register drove about 107 um of wire and its
# pins reached 373 ps of slew at SS, over the library's 320 ps limit.
lassign [eco1_pick_spare ao222 [eco1_center $root_driver]] gate gate_cluster
lassign [eco1_pick_spare buf4 [eco1_center $register]] repeater repeater_cluster
foreach {inst pins} [list $gate {A1 A2 B1 B2 C1 C2 Y} $repeater {A Y}] {
  foreach pin $pins {
    if {[$inst findITerm $pin] == "NULL"} {
      eco1_fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
  }
}

# nets before the edit
set tie_nets {}
foreach inst [list $gate $repeater] {
  foreach iterm [eco1_signal_inputs $inst] {
    lappend tie_nets [$iterm getNet]
  }
}
set tie_nets [lsort -unique $tie_nets]
set old_pins [dict create]
foreach net [concat [list $root $sweep_en_n] $tie_nets] {
  dict set old_pins [$net getName] [eco1_net_pins $net]
}

# edit
# new root = old root | ~SWEEP_EN, so the inverted release stays high while SWEEP_EN is 0; C1 and C2
# stay on their tie net
global_route -start_incremental

foreach inst [list $gate $repeater] {
  $inst setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

set release_net [odb::dbNet_create $block eco1_release_n]
set sweep_net [odb::dbNet_create $block eco1_sweep_en_n]
if {$release_net == "NULL" || $sweep_net == "NULL"} {
  eco1_fail "the nets eco1_release_n and eco1_sweep_en_n exist already"
}

foreach load $root_loads {
  $load disconnect
  $load connect $release_net
}
foreach {pin net} [list A1 $root A2 $root B1 $sweep_net B2 $sweep_net Y $release_net] {
  set iterm [$gate findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
foreach {pin net} [list A $sweep_en_n Y $sweep_net] {
  set iterm [$repeater findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

foreach inst [list $gate $repeater] {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# nets whose pins changed lose their wires
set changed_nets {}
foreach net [concat [list $root $sweep_en_n $release_net $sweep_net] $tie_nets] {
  set before [expr {[dict exists $old_pins [$net getName]] ? [dict get $old_pins [$net getName]] : {}}]
  if {[eco1_net_pins $net] != $before} {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: pins changed on [llength $changed_nets] nets: [lmap net $changed_nets {$net getName}]"
write_db [file join $::env(RESULTS_DIR) 6_1_eco1_edit.odb]

# global route
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) 6_eco1_congestion.rpt]
write_db [file join $::env(RESULTS_DIR) 6_1_eco1_grt.odb]

# estimates on the global routes
estimate_parasitics -global_routing
foreach net [list $root $release_net $sweep_en_n $sweep_net] {
  report_net [$net getName]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# detailed route
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco1_drc.rpt] -verbose 1
set antenna_nets [check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco1_antennas.log]]

# cells stay where they were
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    eco1_fail "cell $name was added"
  }
  if {[dict get $cells_before $name] != [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]} {
    puts "eco1: cell $name changed from [dict get $cells_before $name]"
    incr moved
  }
}
if {$moved > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
  eco1_fail "$moved cells changed master or place, [expr {[dict size $cells_before] - [llength [$block getInsts]]}] removed"
}

# summary for the report
# One line a fact: the spares and their roles, the paths to time in the base and the ECO, the nets to
# check and the router's antenna count.
set summary [open [file join $::env(REPORTS_DIR) 6_eco1.rpt] w]
puts $summary "register [$register getName] [$sweep_en_n getName]"
puts $summary "root [$root getName] [$root_driver getName]"
puts $summary "spare [$gate getName] $gate_cluster OR: A1, A2 on [$root getName], B1, B2 on [$sweep_net getName],\
  C1, C2 tied low, Y drives [$release_net getName]"
puts $summary "spare [$repeater getName] $repeater_cluster repeater: A on [$sweep_en_n getName] (QN of the SWEEP_EN\
  register), Y drives [$sweep_net getName]"
puts $summary "through base [$root_driver getName]/[[[$root getFirstOutput] getMTerm] getName]"
puts $summary "through eco1 [$gate getName]/A1 [$gate getName]/B1 [$repeater getName]/Y"
puts $summary "nets base [$root getName] [$sweep_en_n getName]"
puts $summary "nets eco1 [$release_net getName] [$root getName] [$sweep_net getName] [$sweep_en_n getName]"
puts $summary "pins_changed [lmap net $changed_nets {$net getName}]"
puts $summary "antenna_nets $antenna_nets"
close $summary

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
