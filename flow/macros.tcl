set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

proc macros_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc master_size {master_name units} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# soft blockages: the placer keeps logic out, while taps and repair buffers may go in
proc add_blockage {block units x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  $blockage setSoft
}

lassign [master_size fakeram_256x128 $units] data_width data_height
lassign [master_size fakeram7_64x256 $units] tag_width tag_height
lassign [master_size fakeregfile_64x64 $units] meta_width meta_height

proc data_ways {block} {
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
  }
  return $ways
}

switch $::env(FLOORPLAN_SLOT) {
  wide {
    source [file join [file dirname [info script]] macros_wide.tcl]
  }
  tall {
    source [file join [file dirname [info script]] macros_tall.tcl]
  }
  default {
    error "no floorplan for slot $::env(FLOORPLAN_SLOT)"
  }
}
