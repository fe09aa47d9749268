foreach lef $::env(LEF_TRIAL_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(LEF_TRIAL_LEF)
read_verilog $::env(LEF_TRIAL_NETLIST)
link_design maluku_l1d_pair

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster maluku_l1d]
set width [$master getWidth]
set height [$master getHeight]

proc microns {value} {
    expr {double($value) / $::units}
}

# floorplan: the two blocks east edge to east edge, the right one mirrored
# The margins of 20.16 um are whole multiples of the M4, M5 and M6 pitches, so the unmirrored block's pins lie on
# the chip's tracks. The mirrored block's M5 pins, at 0.012 um + k * 0.048 um in the block, land on the chip's M5
# tracks only with the block's west edge, which the mirror puts on the right, at 0.024 um + k * 0.048 um. The
# channel is therefore the narrowest from 20.16 um that puts that edge there for the abstract's width (20.184 um
# for the widths of both slots).
set margin 20160
set channel [expr {$margin + (24 - 2 * ($margin + $width)) % 48}]
set right_x [expr {$margin + $width + $channel}]
set die_width [expr {$right_x + $width + $margin}]
set die_height [expr {2 * $margin + $height}]
initialize_floorplan -site $::env(LEF_TRIAL_SITE) \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin] [microns $margin] [microns [expr {$die_width - $margin}]] \
        [microns [expr {$die_height - $margin}]]]
source $::env(LEF_TRIAL_TRACKS)

place_inst -name u_left -location [list [microns $margin] [microns $margin]] -orientation R0 -status FIRM
place_inst -name u_right -location [list [microns $right_x] [microns $margin]] -orientation MY -status FIRM
puts [format "lef trial: die %.3f x %.3f um, u_left R0 at (%.3f, %.3f), u_right MY at (%.3f, %.3f)" \
    [microns $die_width] [microns $die_height] [microns $margin] [microns $margin] [microns $right_x] \
    [microns $margin]]

# supply
# The bumps land on the blocks' M8 and M9 straps. Straps on Pad across both blocks stand in for them here, with
# vias down to the blocks' M9 straps of the same net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER -pins Pad
add_pdn_stripe -grid chip -layer Pad -width 2.0 -spacing 2.0 -pitch 50 -offset 3.0
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells maluku_l1d
add_pdn_connect -grid blocks -layers {M9 Pad}
pdngen

# top ports and routing
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
if {[catch {global_route -verbose} message]} {
    puts "lef trial: FAIL: global routing stopped: $message"
    exit 1
}
if {[catch {detailed_route -output_drc $::env(LEF_TRIAL_DRC) -verbose 1} message]} {
    puts "lef trial: FAIL: detailed routing stopped: $message"
    exit 1
}
write_def $::env(LEF_TRIAL_DEF)

# checks
set faults {}

# DRC count, from the router and from its report
# A report with lines but no violation in the expected form is taken as unread.
set violations [detailed_route_num_drvs]
set report [open $::env(LEF_TRIAL_DRC)]
set lines [split [string trim [read $report]] "\n"]
close $report
set reported [llength [lsearch -all -regexp $lines {^\s*violation type:}]]
puts "lef trial: DRC violations $violations by the router, $reported in its report"
if {$reported == 0 && [llength [lsearch -all -regexp $lines {\S}]] > 0} {
    lappend faults "the DRC report $::env(LEF_TRIAL_DRC) has lines but no violation that can be read"
}
if {$violations != 0 || $reported != 0} {
    lappend faults "[expr {max($violations, $reported)}] DRC violations"
}

# connectivity of each net, from the pin shapes and the routed shapes
# The blocks may be mirrored, so pin shapes are placed here from each instance's origin and orientation.
proc place_box {instance layer x0 y0 x1 y1} {
    lassign [$instance getOrigin] x y
    switch [$instance getOrient] {
        R0 {set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
        MY {set box [list [expr {$x - $x1}] [expr {$y + $y0}] [expr {$x - $x0}] [expr {$y + $y1}]]}
        MX {set box [list [expr {$x + $x0}] [expr {$y - $y1}] [expr {$x + $x1}] [expr {$y - $y0}]]}
        R180 {set box [list [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x0}] [expr {$y - $y0}]]}
        default {error "[$instance getName] is placed [$instance getOrient], which the abstract's symmetry forbids"}
    }
    linsert $box 0 $layer
}

proc touch {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc inside {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

proc root {index} {
    upvar parents parents
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

# routed shapes of a net, one list of boxes for each segment or via
proc routed_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set point [$path_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend shapes $boxes
        }
    }
    return $shapes
}

# the blocks' obstructed layers and outlines
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
set outlines {}
foreach instance {u_left u_right} {
    set box [[$block findInst $instance] getBBox]
    dict set outlines $instance [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set open_nets {}
set unreached {}
set intrusions {}
set block_pins 0
set top_ports 0
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr nets

    # pins, then routed shapes; each is a group of boxes that are joined by themselves
    set boxes {}
    set groups {}
    set pin_names {}
    set block_boxes {}
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        set group {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set placed [place_box $instance [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax]]
                lappend group [llength $boxes]
                lappend boxes $placed
                dict lappend block_boxes [$instance getName] $placed
            }
        }
        lappend groups $group
        lappend pin_names [$iterm getName]
        incr block_pins
    }
    foreach bterm [$net getBTerms] {
        set group {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend group [llength $boxes]
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend groups $group
        lappend pin_names [$bterm getName]
        incr top_ports
    }
    set pins [llength $groups]
    set first_routed [llength $boxes]
    foreach shape [routed_shapes $net] {
        set group {}
        foreach box $shape {
            lappend group [llength $boxes]
            lappend boxes $box

            # a routed box on an obstructed layer may lie in a block's outline only on a pin of the same net
            lassign $box layer x0 y0 x1 y1
            if {$layer ni $obstructed} {
                continue
            }
            dict for {instance outline} $outlines {
                lassign $outline ox0 oy0 ox1 oy1
                if {$x0 >= $ox1 || $x1 <= $ox0 || $y0 >= $oy1 || $y1 <= $oy0} {
                    continue
                }
                set within [list $layer [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] \
                    [expr {min($y1, $oy1)}]]
                set on_pin 0
                if {[dict exists $block_boxes $instance]} {
                    foreach pin_box [dict get $block_boxes $instance] {
                        if {[inside $within $pin_box]} {
                            set on_pin 1
                        }
                    }
                }
                if {!$on_pin} {
                    lappend intrusions "[$net getName] $box in $instance"
                }
            }
        }
        lappend groups $group
    }

    set parents {}
    for {set index 0} {$index < [llength $boxes]} {incr index} {
        lappend parents $index
    }
    foreach group $groups {
        foreach index [lrange $group 1 end] {
            lset parents [root $index] [root [lindex $group 0]]
        }
    }
    set reached {}
    for {set a 0} {$a < [llength $boxes]} {incr a} {
        for {set b [expr {max($a + 1, $first_routed)}]} {$b < [llength $boxes]} {incr b} {
            if {[touch [lindex $boxes $a] [lindex $boxes $b]]} {
                lset parents [root $b] [root $a]
                if {$a < $first_routed} {
                    dict set reached $a 1
                }
            }
        }
    }

    # every pin must be touched by a routed shape, and all pins must be joined
    set joined 1
    set first [root [lindex $groups 0 0]]
    for {set pin 0} {$pin < $pins} {incr pin} {
        set group [lindex $groups $pin]
        set touched 0
        foreach index $group {
            if {[dict exists $reached $index]} {
                set touched 1
            }
        }
        if {!$touched} {
            lappend unreached [lindex $pin_names $pin]
        }
        if {[llength $group] == 0 || [root [lindex $group 0]] != $first} {
            set joined 0
        }
    }
    if {!$joined} {
        lappend open_nets [$net getName]
    }
}
puts "lef trial: $nets signal nets, [llength $open_nets] open"
puts "lef trial: $block_pins block pins and $top_ports top ports, [llength $unreached] not reached by a routed shape"
puts "lef trial: [llength $intrusions] routed shapes inside a block's outline off its pins on [join $obstructed {, }]"
if {[llength $open_nets] > 0} {
    lappend faults "[llength $open_nets] open nets, first [lindex $open_nets 0]"
}
if {[llength $unreached] > 0} {
    lappend faults "[llength $unreached] pins not reached, first [lindex $unreached 0]"
}
if {[llength $intrusions] > 0} {
    lappend faults "[llength $intrusions] routed shapes under a block's obstruction, first [lindex $intrusions 0]"
}

# supply pins of both blocks on the chip's supply nets, and joined to its straps
foreach instance {u_left u_right} {
    foreach {pin net} {VDD VDD VSS VSS} {
        set iterm [[$block findInst $instance] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            lappend faults "$instance/$pin is not on $net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net is not joined to the supply pins of both blocks ($message)"
    } else {
        puts "lef trial: $net joined to the supply pins of both blocks"
    }
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "lef trial: FAIL: $fault"
    }
    exit 1
}
puts "lef trial: PASS: every pin of both blocks reached, no DRC violation, no open net, supply pins joined"
