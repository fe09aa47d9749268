# setup repair on placement wires, as for the base, but free to rebuild cones of logic
# At 909 ps the paths from version_commit_id through the miss's replay check to the line buffers' fill state
# take 19 levels of SLVT logic, which sizing alone leaves 55 ps short; rebuilt cones close them.
source $::env(FLOW_REPAIR_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] place_report.tcl]
