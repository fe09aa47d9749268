foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
read_def $::env(HANDOFF_DEF)

set master [[ord::get_db] findMaster maluku_l1d]
if {$master eq "NULL"} {
    error "$::env(HANDOFF_LEF) holds no macro maluku_l1d"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

proc box_text {box} {
    return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "the abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

# signal pins: same layer and shape as placed, on the die's edge
set edges {}
set signal_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$term getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "$name is not a pin of the abstract"
        continue
    }
    if {[$mterm getIoType] ne [$term getIoType]} {
        lappend faults "$name is [$mterm getIoType] in the abstract, [$term getIoType] in the layout"
    }
    set placed {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend placed [box_text $box]
        }
    }
    set drawn {}
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            lappend drawn [box_text $box]
        }
    }
    if {[lsort $placed] ne [lsort $drawn]} {
        lappend faults "$name is [join $drawn {, }] in the abstract, [join $placed {, }] in the layout"
        continue
    }
    foreach shape $drawn {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == [$die xMin]} {
            set edge west
        } elseif {$x1 == [$die xMax]} {
            set edge east
        } elseif {$y0 == [$die yMin]} {
            set edge south
        } elseif {$y1 == [$die yMax]} {
            set edge north
        } else {
            lappend faults "$name on $layer does not touch the die's edge"
            continue
        }
        dict incr edges "$edge $layer"
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend faults "the abstract has a pin [$mterm getName] that the layout lacks"
    }
}
dict for {place count} $edges {
    puts "check-handoff: LEF $count signal pins on the $place"
}

# supply pins on M8 and M9 under every bump of the plan
# Bumps stand on a 50 um grid from (25, 25) um, VDD at the south-west corner and the nets alternating. Each pad
# is 16 um wide and must cover a strap of its own net on both layers.
set microns [$block getDbUnitsPerMicron]
set pad_half [expr {8 * $microns}]
foreach net {VDD VSS} {
    set straps($net) {}
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        lappend faults "the abstract has no pin $net"
        continue
    }
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            lappend straps($net) [box_text $box]
        }
    }
    set layers [lsort -unique [lmap strap $straps($net) {lindex $strap 0}]]
    if {$layers ne {M8 M9}} {
        lappend faults "$net lies on {$layers}, not on M8 and M9"
    }
}
set bumps 0
for {set row 0} {25 + 50 * $row <= [$die dy] / $microns} {incr row} {
    for {set column 0} {25 + 50 * $column <= [$die dx] / $microns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {round((25 + 50 * $column) * $microns)}]
        set y [expr {round((25 + 50 * $row) * $microns)}]
        foreach layer {M8 M9} {
            set landed 0
            foreach strap $straps($net) {
                lassign $strap strap_layer x0 y0 x1 y1
                if {$strap_layer ne $layer} {
                    continue
                }
                if {$layer eq "M9" && $x0 >= $x - $pad_half && $x1 <= $x + $pad_half && $y0 <= $y && $y1 >= $y} {
                    incr landed
                }
                if {$layer eq "M8" && $y0 >= $y - $pad_half && $y1 <= $y + $pad_half && $x0 <= $x && $x1 >= $x} {
                    incr landed
                }
            }
            if {!$landed} {
                lappend faults "the $net bump at ([expr {$x / $microns}], [expr {$y / $microns}]) um has no $net strap on $layer"
            }
            dict lappend landings "$net $layer" $landed
        }
        incr bumps
    }
}
dict for {place counts} $landings {
    puts "check-handoff: LEF [llength $counts] $place bumps, each on [lsort -unique -integer $counts] straps"
}

# obstructions: the whole outline on M1 to M7 and nothing above
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
        lappend blocked $layer
    } else {
        lappend faults "obstruction [box_text $box] does not cover the outline"
    }
}
if {[lsort $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} {
    lappend faults "the outline is blocked on {[lsort $blocked]}, not on M1 to M7"
}
puts "check-handoff: LEF maluku_l1d [expr {double([$master getWidth]) / $microns}] x [expr {double([$master getHeight]) / $microns}] um, $signal_pins signal pins, $bumps bumps, obstructions on [lsort $blocked]"

# timing models, with the pins of the abstract
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
foreach model $::env(HANDOFF_MODELS) {
    read_liberty $model
    set library [string map {. _} [file rootname [file tail $model]]]
    set cell [get_lib_cells -quiet $library/maluku_l1d]
    if {![llength $cell]} {
        lappend faults "[file tail $model] holds no cell maluku_l1d in a library $library"
        continue
    }
    set model_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend model_pins [[$bits next] bus_name]
            }
            $bits finish
        } elseif {![$port is_pwr_gnd]} {
            lappend model_pins [$port bus_name]
        }
    }
    $ports finish
    set arcs [llength [$cell timing_arc_sets]]
    puts "check-handoff: Liberty [file tail $model] [llength $model_pins] pins, $arcs timing arc sets"
    if {[lsort $model_pins] ne $lef_pins} {
        lappend faults "[file tail $model] and the abstract differ in their pins"
    }
    if {$arcs == 0} {
        lappend faults "[file tail $model] has no timing arcs"
    }
}

foreach fault [lrange $faults 0 19] {
    puts "check-handoff: FAIL: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the abstract"
}
