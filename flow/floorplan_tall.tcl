# geometry of the tall slot from the core and the macros' sizes, read by the macro and pin scripts
set data_master [[ord::get_db] findMaster fakeram_256x128]
set data_width [expr {[$data_master getWidth] / double($units)}]
set data_height [expr {[$data_master getHeight] / double($units)}]

set strip 25.0
set pair_channel [expr {($core_x1 - $core_x0 - 2 * $strip - 4 * $data_width) / 2.0}]
set column_x {}
set x [expr {$core_x0 + $strip}]
foreach step [list [expr {$data_width + $pair_channel}] $data_width [expr {$data_width + $pair_channel}] 0] {
  lappend column_x $x
  set x [expr {$x + $step}]
}

# rows, from the north edge down; each row is a list of its y and whether its clock ends face south
# one track below the core's edge, since placement rounds to the pins' tracks
set north_y [expr {$core_y1 - $data_height - 0.048}]
switch $::env(FLOORPLAN_ROWS) {
  split {
    set rows [list [list $north_y 1] [list [expr {$core_y0 + 0.048}] 0]]
    set band_y0 [expr {$core_y0 + 0.048 + $data_height}]
    set band_y1 $north_y
  }
  north {
    set rows [list [list $north_y 1] [list [expr {$north_y - $data_height}] 1]]
    set band_y0 $core_y0
    set band_y1 [expr {$north_y - $data_height}]
  }
  default {
    error "no row arrangement $::env(FLOORPLAN_ROWS) for the tall slot"
  }
}
puts "floorplan: tall slot, rows $::env(FLOORPLAN_ROWS), pair channels [format %.2f $pair_channel] um, band [format %.2f $band_y0] to [format %.2f $band_y1] um"

