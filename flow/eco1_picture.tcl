foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the changed nets alone are drawn, over the cells
set x0 ""
set y0 ""
set x1 ""
set y1 ""
foreach name $::env(ECO1_PICTURE_NETS) {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    error "eco1_picture: no routed net $name"
  }
  gui::focus_net $net
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    foreach {edge value} [list x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax]] {
      if {[set $edge] == "" || ($edge in {x0 y0} && $value < [set $edge]) || ($edge in {x1 y1} && $value > [set $edge])} {
        set $edge $value
      }
    }
  }
}

# drivers of the drawn nets, the used spares apart, marked and named
set spares {}
set drivers {}
foreach name $::env(ECO1_PICTURE_NETS) {
  set inst [[[$block findNet $name] getFirstOutput] getInst]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend drivers $inst
  }
}

proc eco1_pattern {insts} {
  return "^([join [lmap inst $insts {regsub -all {[][\\.$^*+?(){}|]} [$inst getName] {\\&}}] |])\$"
}
select -type Inst -name [eco1_pattern $spares] -highlight 0
select -type Inst -name [eco1_pattern $drivers] -highlight 1
foreach inst [lsort -unique [concat $spares $drivers]] {
  set box [$inst getBBox]
  gui::add_label [expr {[$box xMax] / double($units) + 0.5}] [expr {[$box yMax] / double($units) + 0.5}] \
    [string map {\\ {}} [$inst getName]] "bottom left" yellow 12
}

set margin [expr {5 * $units}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + 6 * $margin}] [expr {$y1 + $margin}]] \
  {expr {max(0, $value) / double($units)}}]
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
exit
