# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc cts_point {block units x y} {
  return [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
}

# macro clock pins
# The tree builder would give the memories a tree of their own, clocked apart from the
# registers that capture their data, so their clock pins are taken off the net here and
# hung on the register tree once it stands.
set clock_net [[$block findBTerm core_clk] getNet]
set ::cts_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::cts_macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::cts_macro_clock_pins] macro clock pins taken off core_clk"
if {[llength $::cts_macro_clock_pins] == 0} {
  error "no macro clock pin on core_clk"
}

# trunk end, the centre of the band that the data macros' clock ends face
# The band is the tallest stretch of the core's height that no data macro covers: below the one row of release
# 1.1's slot, between the rows of the tall slot.
set data_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    lappend data_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set band_y0 [$core yMin]
set band_y1 [$core yMin]
set covered [$core yMin]
foreach row [concat [lsort -integer -index 0 $data_rows] [list [list [$core yMax] [$core yMax]]]] {
  lassign $row row_y0 row_y1
  if {$row_y0 - $covered > $band_y1 - $band_y0} {
    set band_y0 $covered
    set band_y1 $row_y0
  }
  set covered [expr {max($covered, $row_y1)}]
}
set trunk_end_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set trunk_end_y [expr {($band_y0 + $band_y1) / 2.0 / $units}]

# trunk start, beside the clock pin
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_start_x [expr {max([$pin_box xMax], [$core xMin]) / double($units) + 2.0}]
set trunk_start_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core yMin]) / double($units) + 1.0}]

# trunk buffers on the line from the pin to the band's centre, one every 200 um of route at most
# A buffer costs more than the wire between two of them at this length, so a trunk across this
# block has a buffer at each end only.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_span 200.0
set route_length [expr {abs($trunk_end_x - $trunk_start_x) + abs($trunk_end_y - $trunk_start_y)}]
set trunk_count [expr {int(ceil($route_length / $trunk_span)) + 1}]

# In the tall slot the trunk runs up the west strip, which is free of macros, and then along the band, so its
# buffers stand on that path rather than on the straight line across the macros.
proc trunk_point {share start_x start_y end_x end_y} {
  if {$::env(FLOORPLAN_SLOT) != "tall"} {
    return [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
  }
  set rise [expr {abs($end_y - $start_y)}]
  set run [expr {abs($end_x - $start_x)}]
  set distance [expr {$share * ($rise + $run)}]
  if {$distance <= $rise} {
    return [list $start_x [expr {$start_y + ($end_y > $start_y ? $distance : -$distance)}]]
  }
  set along [expr {$distance - $rise}]
  return [list [expr {$start_x + ($end_x > $start_x ? $along : -$along)}] $end_y]
}

set sinks [$clock_net getITerms]
set input_net $clock_net
set ::cts_trunk_cells {}
for {set index 0} {$index < $trunk_count} {incr index} {
  set share [expr {$index / double($trunk_count - 1)}]
  lassign [trunk_point $share $trunk_start_x $trunk_start_y $trunk_end_x $trunk_end_y] x y
  set inst [odb::dbInst_create $block $trunk_master "core_clk_trunk_$index"]
  set output_net [odb::dbNet_create $block "core_clk_trunk_net_$index"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation {*}[cts_point $block $units $x $y]
  $inst setPlacementStatus PLACED
  lappend ::cts_trunk_cells [$inst getName]
  set input_net $output_net
}
set ::cts_trunk_net [$input_net getName]

# every sink of the pin moves to the trunk's end
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input_net
}
puts "cts: trunk of $trunk_count cells from ($trunk_start_x, $trunk_start_y) to ($trunk_end_x, $trunk_end_y) um, [llength $sinks] sinks on $::cts_trunk_net"

# the trunk cells are legalized and kept as placed
detailed_placement
foreach name $::cts_trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
}
# the pin's net and the trunk's own nets get no buffers of the tree builder's own, which would add a
# stage to every sink's insertion delay
set_dont_touch [get_nets core_clk]
for {set index 0} {$index < $trunk_count - 1} {incr index} {
  set_dont_touch [get_nets core_clk_trunk_net_$index]
}

# trees below the trunk, balanced across the clock gates, and of the fabric clock, in LVT clock
# cells; the tool's own options come from CTS_ARGS
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_extra [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {-sink_clustering_enable -repair_clock_nets}}]
set ::env(CTS_ARGS) [concat $cts_extra [list -buf_list $cts_buffers -root_buf BUFx16f_ASAP7_75t_L]]
