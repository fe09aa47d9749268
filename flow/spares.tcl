# cluster recipe: kind, cell, count
# The tie-low cells share out every input of the cluster, at most spare_tie_fanout each, and the tie-high
# output stays open for an ECO that needs a constant 1.
set spare_recipe {
  inv     INVx1_ASAP7_75t_R     4
  nand2   NAND2x1_ASAP7_75t_R   2
  nor2    NOR2x1_ASAP7_75t_R    2
  aoi21   AOI21x1_ASAP7_75t_R   1
  oai21   OAI21x1_ASAP7_75t_R   1
  aoi22   AOI22x1_ASAP7_75t_R   1
  oai22   OAI22x1_ASAP7_75t_R   1
  xor2    XOR2x2_ASAP7_75t_R    1
  xnor2   XNOR2x2_ASAP7_75t_R   1
  ao222   AO222x2_ASAP7_75t_R   2
  buf2    BUFx2_ASAP7_75t_R     2
  buf4    BUFx4_ASAP7_75t_R     1
  hb1     HB1xp67_ASAP7_75t_R   2
  sdfh    SDFHx1_ASAP7_75t_R    2
  tielo   TIELOx1_ASAP7_75t_R   4
  tiehi   TIEHIx1_ASAP7_75t_R   1
}
set spare_tie_fanout 16

# clusters on a grid over the core, named c00 upwards from the south-west corner, row by row
set spare_grid_columns 5
set spare_grid_rows 4

# clusters at the placed centroid of a unit: cluster, rule, argument
# The conflict detector has no register of its own and its cells lose the unit's name in synthesis, so its
# place is the fan-in of the register that takes its output, to spare_fanin_depth cells.
set spare_unit_clusters {
  lookup    prefix  u_lookup.
  conflict  fanin   u_lookup.s3_violation
  version   prefix  u_version_table.
  copy      prefix  u_copy_engine.
  fabric    clock   fabric_clk
}
set spare_fanin_depth 6

# one cluster at the port registers of each edge with ports, test ports left out
set spare_port_skip {scan_*}

source [file join [file dirname [info script]] netlist_trace.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the block holds spare cells already, such as [$inst getName]"
  }
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [spare_center $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {round($x / double([llength $insts]))}] [expr {round($y / double([llength $insts]))}]]
}

proc spare_is_functional {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![$master isBlock] && ![string match spare_* [$inst getName]]}]
}

proc spare_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# recipe
set spare_masters [dict create]
set spare_inputs 0
foreach {kind cell count} $spare_recipe {
  set master [[ord::get_db] findMaster $cell]
  if {$master == "NULL"} {
    error "spares: no cell $cell in the libraries"
  }
  if {[string first _ $kind] >= 0} {
    error "spares: kind $kind must not hold an underscore"
  }
  dict set spare_masters $kind $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr spare_inputs $count
    }
  }
}
if {![dict exists $spare_masters tielo] || ![dict exists $spare_masters tiehi]} {
  error "spares: the recipe needs tielo and tiehi"
}
set spare_tielo_count [lindex $spare_recipe [expr {[lsearch -exact $spare_recipe tielo] + 2}]]
if {$spare_inputs > $spare_tielo_count * $spare_tie_fanout} {
  error "spares: $spare_inputs inputs a cluster need more than $spare_tielo_count tie-low cells"
}

# standard-cell rows
# The rows stop at each macro's halo, so a point on a row is a free standard-cell spot, and a point in a
# macro or its halo moves to the nearest point on a row, a micron inside the row's ends.
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [expr {[$box xMin] + $units}] [$box yMin] [expr {[$box xMax] - 2 * $units}] [$box yMax]]
}

proc spare_free_spot {rows x y} {
  set best ""
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {$x1 < $x0} continue
    set spot_x [expr {min(max($x, $x0), $x1)}]
    set spot_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best [list $spot_x $spot_y]
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "spares: no row in the core"
  }
  return $best
}

# spots: name, x, y in database units, and the reason
set spots {}

# grid
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $spare_grid_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $spare_grid_rows)}]
    set name [format c%02d [expr {$row * $spare_grid_columns + $column}]]
    lappend spots [list $name $x $y "grid column $column row $row"]
  }
}

# units
proc spare_fanin {block register_prefix depth} {
  # logic cells within depth cells ahead of the data inputs of the registers that carry the prefix
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "$register_prefix*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "spares: [llength $registers] registers named $register_prefix*, not one"
  }
  set seen [dict create]
  set queue {}
  foreach iterm [[lindex $registers 0] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] != "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  for {set level 0} {$level < $depth && $queue != {}} {incr level} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![spare_is_functional $inst] || [[$inst getMaster] isSequential]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set queue $next
  }
  return [dict values $seen]
}

foreach {name rule argument} $spare_unit_clusters {
  set members {}
  switch $rule {
    prefix {
      foreach inst [$block getInsts] {
        if {[string match "$argument*" [$inst getName]] && [spare_is_functional $inst]} {
          lappend members $inst
        }
      }
      set reason "centroid of the [llength $members] cells named $argument*"
    }
    fanin {
      set members [spare_fanin $block $argument $spare_fanin_depth]
      set reason "centroid of the [llength $members] cells up to $spare_fanin_depth deep in the fan-in of $argument"
    }
    clock {
      foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin != "NULL" && [spare_is_functional $inst] && [clock_source $clock_pin] == $argument} {
          lappend members $inst
        }
      }
      set reason "centroid of the [llength $members] cells clocked by $argument"
    }
    default {
      error "spares: unknown rule $rule for cluster $name"
    }
  }
  if {$members == {}} {
    error "spares: no cells for cluster $name ($rule $argument)"
  }
  lappend spots [list $name {*}[spare_centroid $members] $reason]
}

# edges
proc spare_port_edge {die bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge ""
  foreach {side distance} $edges {
    if {$edge == "" || $distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  return $edge
}

proc spare_port_cells {bterm} {
  # the first cells past buffers and inverters that an input reaches, or that drive an output
  set found {}
  set queue [list [$bterm getNet]]
  for {set level 0} {$level < 8 && $queue != {}} {incr level} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set wanted [expr {[$bterm getIoType] == "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted || ![spare_is_functional $inst]} continue
        if {![spare_is_buffer $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {[$bterm getIoType] == "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] != "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set queue $next
  }
  return [lsort -unique $found]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set edge_cells [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] == "NULL" || [$bterm getBPins] == {}} continue
  if {[lsearch -exact $clock_ports $port] >= 0} continue
  set skip 0
  foreach pattern $spare_port_skip {
    if {[string match $pattern $port]} {
      set skip 1
    }
  }
  if {$skip} continue
  dict lappend edge_cells [spare_port_edge $die $bterm] {*}[spare_port_cells $bterm]
}
foreach edge {west east south north} {
  if {![dict exists $edge_cells $edge]} continue
  set members [lsort -unique [dict get $edge_cells $edge]]
  lappend spots [list $edge {*}[spare_centroid $members] "centroid of the [llength $members] port cells of the $edge edge"]
}

# clusters
# Every input is tied low by the cluster's own tie cells and every output is left open. The flip-flops'
# clocks are tied as well, since the tree builder stops on a dont_touch flip-flop, a clocked spare would
# load the tree and draw clock power every cycle, and a flip-flop with its clock tied is out of timing.
set spare_area 0
set spare_count 0
set kind_counts [dict create]
set report [open [file join $::env(REPORTS_DIR) 3_spares.rpt] w]
puts $report "cluster x_um y_um reason"
foreach spot $spots {
  lassign $spot name wanted_x wanted_y reason
  lassign [spare_free_spot $spare_rows $wanted_x $wanted_y] x y
  if {$x != $wanted_x || $y != $wanted_y} {
    append reason [format ", moved from (%.2f, %.2f) um, which is off the rows" \
      [expr {$wanted_x / double($units)}] [expr {$wanted_y / double($units)}]]
  }

  set cells {}
  foreach {kind cell count} $spare_recipe {
    for {set index 1} {$index <= $count} {incr index} {
      set master [dict get $spare_masters $kind]
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_${index}"]
      if {$inst == "NULL"} {
        error "spares: cannot create spare_${name}_${kind}_${index}"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $kind $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
      incr spare_count
      dict incr kind_counts $kind
    }
  }

  # tie nets, one a tie-low cell
  set ties {}
  foreach {kind inst} $cells {
    if {$kind != "tielo"} continue
    set net [odb::dbNet_create $block "spare_${name}_tie_[expr {[llength $ties] + 1}]"]
    [$inst findITerm L] connect $net
    lappend ties $net
  }

  # inputs shared out among the tie nets in turn
  set input 0
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $ties [expr {$input % [llength $ties]}]]
        incr input
      }
    }
  }

  # repair, resizing and buffering leave the cluster alone
  foreach {kind inst} $cells {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  puts $report [format "%s %.2f %.2f %s" $name [expr {$x / double($units)}] [expr {$y / double($units)}] $reason]
}
close $report

global_connect

set kinds {}
foreach {kind cell count} $spare_recipe {
  lappend kinds "$kind [dict get $kind_counts $kind]"
}
puts [format "spares: %d clusters, %d cells (%s), %.1f um2 added" [llength $spots] $spare_count [join $kinds {, }] $spare_area]
