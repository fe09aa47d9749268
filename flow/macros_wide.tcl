# release 1.1's slot: data ways along the north edge
# Ways pair up around a shared channel: the western macro of a pair is turned
# R180 and the eastern one mirrored MX, so both pin edges face the channel and
# both clock pins sit at the southern ends.
lassign [master_size fakeram_256x128 $units] data_width data_height
# one track below the core's edge, since placement rounds to the pins' tracks
set data_y [expr {$core_y1 - $data_height - 0.048}]
set channel [expr {($core_x1 - $core_x0 - 8 * $data_width) / 4.0}]

set ways [dict create]
foreach inst [macros_of $block fakeram_256x128 8] {
  if {![regexp {way[^0-9]*([0-9]+)} [$inst getName] -> way]} {
    error "no way index in [$inst getName]"
  }
  dict set ways $way $inst
}

for {set way 0} {$way < 8} {incr way} {
  if {![dict exists $ways $way]} {
    error "no data macro for way $way"
  }
  set pair_x [expr {$core_x0 + ($way / 2) * (2 * $data_width + $channel)}]
  if {$way % 2 == 0} {
    set x $pair_x
    set orientation R180
  } else {
    set x [expr {$pair_x + $data_width + $channel}]
    set orientation MX
  }
  place_macro -macro_name [[dict get $ways $way] getName] -location [list $x $data_y] -orientation $orientation
}

# keep logic out of the pair channels, leaving them to the way buses and to hold buffers
for {set pair 0} {$pair < 4} {incr pair} {
  set channel_x [expr {$core_x0 + $pair * (2 * $data_width + $channel) + $data_width}]
  add_blockage $block $units $channel_x $data_y [expr {$channel_x + $channel}] $core_y1
}

# tag and metadata macros in the south band, pins facing west toward the lookup logic
lassign [master_size fakeram7_64x256 $units] tag_width tag_height
lassign [master_size fakeregfile_64x64 $units] meta_width meta_height
set line_buffer_width 36.0
set meta_channel 8.0
set meta_gap 4.0
set band_middle [expr {($core_y0 + $data_y) / 2.0}]

set tag_x [expr {$core_x1 - $line_buffer_width - $tag_width}]
set tag [macros_of $block fakeram7_64x256 1]
place_macro -macro_name [$tag getName] -location [list $tag_x [expr {$band_middle - $tag_height / 2.0}]] -orientation R0

set column_x [list [expr {$tag_x - 2 * ($meta_channel + $meta_width)}] [expr {$tag_x - $meta_channel - $meta_width}]]
set row_y [list [expr {$band_middle - $meta_gap / 2.0 - $meta_height}] [expr {$band_middle + $meta_gap / 2.0}]]
set index 0
foreach inst [macros_of $block fakeregfile_64x64 4] {
  set x [lindex $column_x [expr {$index / 2}]]
  set y [lindex $row_y [expr {$index % 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr index
}

# the channels east of each metadata column carry their pins' wires
set meta_y0 [lindex $row_y 0]
set meta_y1 [expr {[lindex $row_y 1] + $meta_height}]
foreach x $column_x {
  set channel_x [expr {$x + $meta_width}]
  add_blockage $block $units $channel_x $meta_y0 [expr {$channel_x + $meta_channel}] $meta_y1
}
