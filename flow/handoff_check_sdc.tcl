foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design maluku_l1d
read_spef $::env(HANDOFF_SPEF)

# the hand-off constraints alone: nothing of the sign-off installation may be read
rename source source_file
proc source {args} {
    if {[string match /opt/signoff/* [file normalize [lindex $args end]]]} {
        error "[lindex $args end] is a file of the sign-off installation"
    }
    uplevel 1 [list source_file {*}$args]
}
read_sdc $::env(HANDOFF_SDC)
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    error "$::env(HANDOFF_SDC) defines the sign-off helper"
}
puts "check-handoff: [file tail $::env(HANDOFF_SDC)] reads alone, [llength [all_clocks]] clocks"

# the constraints as the timer holds them, for the check of clocks and bounds against the configuration
write_sdc -no_timestamp $::env(HANDOFF_TIMER_SDC)

source_file [file join [file dirname [info script]] handoff_port_times.tcl]
