# tall slot: two rows of two facing pairs
# The pairs of a row stand back to back between strips along the west and east edges that stay free of
# macros over the whole height, so that the load-store and L2 pins face placeable logic and the south-west
# corner is left to the clock and reset pins. Each pair faces its own channel, and the clock and address ends
# of both rows face a band that holds the way select, the capture registers and the tag and metadata macros.
source [file join [file dirname [info script]] floorplan_tall.tcl]

# ways 0 to 3 in the first row and 4 to 7 in the second, from west to east
# The western macro of a pair turns its pins east and the eastern one west. In a row whose clock ends face
# south these are R180 and MX, in one whose clock ends face north MY and R0.
set ways [data_ways $block]
for {set way 0} {$way < 8} {incr way} {
  lassign [lindex $rows [expr {$way / 4}]] row_y clock_south
  set column [expr {$way % 4}]
  if {$clock_south} {
    set orientation [expr {$column % 2 == 0 ? "R180" : "MX"}]
  } else {
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  }
  place_macro -macro_name [[dict get $ways $way] getName] -location [list [lindex $column_x $column] $row_y] -orientation $orientation
}

# a lane along each pin edge of a pair channel is kept for the macros' wires, and the channel's middle takes logic
set pin_lane 6.0
foreach row $rows {
  set row_y [lindex $row 0]
  foreach column {0 2} {
    set channel_x0 [expr {[lindex $column_x $column] + $data_width}]
    set channel_x1 [expr {[lindex $column_x [expr {$column + 1}]]}]
    add_blockage $block $units $channel_x0 $row_y [expr {$channel_x0 + $pin_lane}] [expr {$row_y + $data_height}]
    add_blockage $block $units [expr {$channel_x1 - $pin_lane}] $row_y $channel_x1 [expr {$row_y + $data_height}]
  }
}

# tag macro in the band below the back-to-back macros, pins facing west toward its compare logic
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set tag_x [expr {[lindex $column_x 1] + $data_width - $tag_width / 2.0}]
set tag [macros_of $block fakeram7_64x256 1]
place_macro -macro_name [$tag getName] -location [list $tag_x [expr {$band_middle - $tag_height / 2.0}]] -orientation R0

# metadata macros in the band, two at each end with their pins facing the band's middle
# They stand against the band's northern edge, so that the M8 straps of the bump row that crosses the band run over
# them: centred in the band, they lay 15 um from those straps and had the deepest drop of the block on both rails.
set meta_channel 8.0
set meta_y [expr {$band_y1 - 1.0 - $meta_height}]
set west_x [lindex $column_x 0]
set east_x [expr {[lindex $column_x 3] + $data_width}]
set meta_places [list \
  [list $west_x MY] \
  [list [expr {$west_x + $meta_width + $meta_channel}] MY] \
  [list [expr {$east_x - 2 * $meta_width - $meta_channel}] R0] \
  [list [expr {$east_x - $meta_width}] R0]]
set index 0
foreach inst [macros_of $block fakeregfile_64x64 4] {
  lassign [lindex $meta_places $index] x orientation
  place_macro -macro_name [$inst getName] -location [list $x $meta_y] -orientation $orientation
  if {$orientation == "MY"} {
    add_blockage $block $units [expr {$x + $meta_width}] $meta_y [expr {$x + $meta_width + $meta_channel}] [expr {$meta_y + $meta_height}]
  } else {
    add_blockage $block $units [expr {$x - $meta_channel}] $meta_y $x [expr {$meta_y + $meta_height}]
  }
  incr index
}
