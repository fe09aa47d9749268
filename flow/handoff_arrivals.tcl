foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design maluku_l1d
read_spef $::env(HANDOFF_SPEF)

# the project's constraints, whose port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)

# clock arrival at each reference register, early and late, for the rising edge
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
foreach clock {core_clk fabric_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set report [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]: $report"
    }
    puts $arrivals "$clock [get_full_name $pin] $early $late"
    puts "handoff: $clock at [get_full_name $pin], early $early ps, late $late ps"
}
close $arrivals

source [file join [file dirname [info script]] handoff_port_times.tcl]
