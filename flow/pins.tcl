set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($units)}]
set die_y0 [expr {[$die yMin] / double($units)}]
set die_x1 [expr {[$die xMax] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# ports by edge, from south to north and from west to east
set west_groups {core_clk core_rst_n version_* lsu_resp_* lsu_req_*}
# the fill channel's control pins lead the east edge, next to the fill state logic beside the tag macro
set east_groups {l2_fill_valid l2_fill_ready l2_fill_id* l2_fill_last l2_fill_exclusive l2_req_* l2_wb_* l2_fill_data* l2_probe_*}
set scan_groups {scan_en scan_mode scan_in* scan_out*}
set ahb_groups {ahb_*}

# the widest buses alternate between two layers, odd bits on the upper one
set wide_buses {lsu_req_wdata lsu_resp_data l2_fill_data l2_wb_data}

proc edge_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched == {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc pin_layer {name lower upper wide_buses} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] && [lsearch -exact $wide_buses $bus] >= 0 && $bit % 2 == 1} {
    return $upper
  }
  return $lower
}

proc place_side_pins {names side start end lower upper wide_buses edge} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set position $start
  foreach name $names {
    set layer [pin_layer $name $lower $upper $wide_buses]
    if {$side == "x"} {
      set location [list $edge $position]
    } else {
      set location [list $position $edge]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# west and east edges
switch $::env(FLOORPLAN_SLOT) {
  wide {
    # beside the logic below the data macro row
    set data_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($units)}]
    set side_start [expr {$core_y0 + 2.0}]
    set side_end [expr {$core_y1 - $data_height - 2.0 * $::env(MACRO_ROWS_HALO_Y)}]
  }
  tall {
    # over the whole edge, which faces a strip free of macros
    set core_x0 [expr {[$core xMin] / double($units)}]
    set core_x1 [expr {[$core xMax] / double($units)}]
    source [file join [file dirname [info script]] floorplan_tall.tcl]
    set side_start [expr {$core_y0 + 2.0}]
    set side_end [expr {$core_y1 - 2.0}]
  }
  default {
    error "no pin plan for slot $::env(FLOORPLAN_SLOT)"
  }
}

place_side_pins [edge_ports $block $west_groups] x $side_start $side_end M4 M6 $wide_buses $die_x0
place_side_pins [edge_ports $block $east_groups] x $side_start $side_end M4 M6 $wide_buses $die_x1

# south edge: test ports at the western end, the bus port around the middle with its clock and reset at the centre
set scan_names [edge_ports $block $scan_groups]
set scan_start [expr {$die_x0 + 4.0}]
set scan_end [expr {$scan_start + 0.8 * ([llength $scan_names] - 1)}]
place_side_pins $scan_names y $scan_start $scan_end M5 M7 {} $die_y0

set ahb_names [edge_ports $block $ahb_groups]
set half [expr {[llength $ahb_names] / 2}]
set south_names [concat [lrange $ahb_names 0 [expr {$half - 1}]] fabric_clk fabric_rst_n [lrange $ahb_names $half end]]
set south_middle [expr {($die_x0 + $die_x1) / 2.0}]
set south_pitch 0.4
# In a tall slot whose second data row stands on the south edge, the bus port takes the channel of that row's
# eastern pair, so that its pins face logic, at the closest pitch that fits the channel.
if {$::env(FLOORPLAN_SLOT) == "tall" && [lindex $rows 1 1] == 0} {
  set channel_x0 [expr {[lindex $column_x 2] + $data_width}]
  set channel_x1 [lindex $column_x 3]
  set south_middle [expr {($channel_x0 + $channel_x1) / 2.0}]
  set south_pitch [expr {min($south_pitch, ($channel_x1 - $channel_x0 - 4.0) / ([llength $south_names] - 1))}]
}
set south_span [expr {$south_pitch * ([llength $south_names] - 1)}]
place_side_pins $south_names y [expr {$south_middle - $south_span / 2.0}] [expr {$south_middle + $south_span / 2.0}] M5 M7 {} $die_y0

# every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no edge"
  }
}
