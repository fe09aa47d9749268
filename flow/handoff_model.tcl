foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
source $::env(HANDOFF_MODEL_SETTINGS)

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "handoff: $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER) worst setup slack [format %.1f $setup_slack] ps, worst hold slack [format %.1f $hold_slack] ps"

write_timing_model -library_name maluku_l1d_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER) -cell_name maluku_l1d $::env(HANDOFF_MODEL)
