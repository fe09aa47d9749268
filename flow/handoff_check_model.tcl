foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}

# the block flat with its parasitics, or its abstract and timing model in a wrapper
if {$::env(HANDOFF_VIEW) eq "flat"} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design maluku_l1d
    read_spef $::env(HANDOFF_SPEF)
} else {
    read_lef $::env(HANDOFF_LEF)
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design maluku_l1d_wrapper
}
read_sdc $::env(HANDOFF_SDC)

# worst setup and hold slack through every port, and the load of each clock port
set report [open $::env(HANDOFF_FIGURES) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk fabric_clk}} {
        continue
    }
    set direction [get_property $port direction]
    set slacks {}
    foreach side {max min} {
        if {$direction eq "input"} {
            set path [find_timing_paths -from $port -path_delay $side]
        } else {
            set path [find_timing_paths -to $port -path_delay $side]
        }
        lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    }
    puts $report "$name $direction [join $slacks]"
}
foreach clock {core_clk fabric_clk} {
    if {$::env(HANDOFF_VIEW) eq "flat"} {
        sta::redirect_string_begin
        report_net -digits 4 $clock
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: *(?:[0-9.]+-)?([0-9.]+)} $text -> capacitance]} {
            error "report_net gives no capacitance of $clock: $text"
        }
    } else {
        set capacitance [get_property [get_lib_pins */maluku_l1d/$clock] capacitance]
    }
    puts $report "$clock capacitance $capacitance"
}
close $report
puts "check-handoff: $::env(HANDOFF_VIEW) figures of [llength [get_ports *]] ports written"
