read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]

# The kit has one set of extraction rules, so every corner reads the same model of them.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
