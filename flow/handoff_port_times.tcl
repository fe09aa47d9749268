# arrival at every input and required time at every output, rising and falling, early and late
set report [open $::env(HANDOFF_PORT_REPORT) w]
set ports {}
foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] $port]
}
foreach entry [lsort -index 0 $ports] {
    lassign $entry name port
    set direction [get_property $port direction]
    sta::redirect_string_begin
    if {$direction eq "input"} {
        report_arrival -digits 3 $port
    } else {
        report_required -digits 3 $port
    }
    set times [sta::redirect_string_end]
    foreach line [split [string trim $times] "\n"] {
        puts $report "$name $direction [string trim $line]"
    }
}
close $report
