source [file join [file dirname [info script]] netlist_trace.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::units $units

proc microns {value} {
  return [format %.3f [expr {$value / double($::units)}]]
}

proc box_microns {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# a fault stops the stage once every report is written
set faults {}

# supplies of the placed cells
if {[catch {source [file join [file dirname [info script]] grid_check.tcl]} message]} {
  lappend faults "supply grid: $message"
}

# every supply pin of every cell and macro is on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$floating > 0} {
  lappend faults "$floating supply pins on no net"
}

# timing after detailed placement, setup at the slow corner
set timing_report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
sta::redirect_file_begin $timing_report
puts "setup at the slow corner after detailed placement and setup repair, placement parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# every endpoint is timed, and every cell and macro is legal
set checks_report [file join $::env(REPORTS_DIR) 3_place_checks.rpt]
sta::redirect_file_begin $checks_report
set constrained [check_setup -verbose -unconstrained_endpoints]
sta::redirect_file_end
set checks [open $checks_report a]
puts $checks "unconstrained endpoints: [expr {$constrained ? {none} : {listed above}}]"
close $checks
if {!$constrained} {
  lappend faults "unconstrained endpoints, see $checks_report"
}
if {[catch {check_placement -verbose -report_file_name [file join $::env(REPORTS_DIR) 3_place_legality.rpt]} message]} {
  lappend faults "illegal placement: $message"
}

# floorplan facts for the floorplan check
set facts [open [file join $::env(REPORTS_DIR) 3_place_floorplan.rpt] w]
puts $facts "die [box_microns [$block getDieArea]]"
puts $facts "core [box_microns [$block getCoreArea]]"

# areas
set cell_area 0
set tap_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] == "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
    lappend cells $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
puts $facts "area cells [format %.1f $cell_area] taps [format %.1f $tap_area] macros [format %.1f $macro_area]"

# macros, with the smallest gap to a standard cell in either direction
foreach macro $macros {
  set box [$macro getBBox]
  set gap ""
  foreach cell $cells {
    set cell_box [$cell getBBox]
    set gap_x [expr {max(0, [$box xMin] - [$cell_box xMax], [$cell_box xMin] - [$box xMax])}]
    set gap_y [expr {max(0, [$box yMin] - [$cell_box yMax], [$cell_box yMin] - [$box yMax])}]
    set cell_gap [expr {max($gap_x, $gap_y)}]
    if {$gap == "" || $cell_gap < $gap} {
      set gap $cell_gap
    }
  }
  puts $facts "macro [$macro getName] [[$macro getMaster] getName] [$macro getOrient] [$macro getPlacementStatus] [box_microns $box] [microns $gap]"
}

# macros fixed, inside the core and clear of each other
set core [$block getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "macro [$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$other getName] [$macro getName]] > 0 && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $facts "blockage $kind [box_microns [$blockage getBBox]]"
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts $facts "supply_pin [$bterm getName] [lsort -unique $layers]"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    puts $facts "pin [$bterm getName] unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  puts $facts "pin [$bterm getName] [[$box getTechLayer] getName] [box_microns $box]"
}

# supply wiring by layer
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  puts $facts "supply_layers [$net getName] [lsort -unique $layers]"
}

# scan chains, traced from each scan input
# Spare flip-flops are left out, since their scan inputs are tied and they belong to no chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
puts $facts "scan_flops $scan_flops"

set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set clocks {}
  set length 0
  set meta 0
  set end "none"
  set net [$bterm getNet]
  while {1} {
    set successors [scan_successors $net]
    set flops [lsearch -all -inline -index 0 $successors flop]
    set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $successors port] scan_out*]
    if {[llength $flops] == 1 && $ports == {}} {
      set inst [lindex $flops 0 1]
      incr length
      lappend clocks [clock_source [$inst findITerm CLK]]
      if {[synchronizer_first_stage [$inst getName]]} {
        incr meta
      }
      set net [[$inst findITerm QN] getNet]
      if {$net == "NULL" || $length > $scan_flops} {
        break
      }
    } else {
      if {[llength $ports] == 1 && $flops == {}} {
        set end [lindex $ports 0 1]
      }
      break
    }
  }
  incr chained $length
  puts $facts "chain $chain $length [join [lsort -unique $clocks] ,] $meta $end"
}
puts $facts "scan_chained $chained"

# scan enable tree: the largest fanout of any net in it
set scan_fanout 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {$queue != {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set scan_fanout [expr {max($scan_fanout, $fanout)}]
}
puts $facts "scan_enable_fanout $scan_fanout"

# spare cells, each with the net and driver of every input and the net of every output
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set location [$inst getLocation]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net == "NULL" ? "-" : [$net getName]}]
    if {[$iterm isInputSignal]} {
      set driver "-"
      if {$net != "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] == "INPUT"} {
            set driver [$bterm getName]
          }
        }
      }
      lappend pins "in:[[$iterm getMTerm] getName]:$net_name:$driver"
    } else {
      lappend pins "out:[[$iterm getMTerm] getName]:$net_name"
    }
  }
  puts $facts "spare [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [microns [lindex $location 0]] [microns [lindex $location 1]] [join $pins]"
}
close $facts

if {$faults != {}} {
  error "placement checks failed: [join $faults {; }]"
}
