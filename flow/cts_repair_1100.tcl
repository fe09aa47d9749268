source $::env(FLOW_REPAIR_SETTINGS)
source [file join [file dirname [info script]] cts_repair.tcl]
