# setup repair on placement wires, so that the placed layout is timed as the tree stage will start from it
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] place_report.tcl]
