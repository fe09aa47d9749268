source $::env(FLOW_REPAIR_SETTINGS)
source [file join [file dirname [info script]] eco.tcl]
