# the database with the project's constraints, as placement read them
# The constraints that the final stage writes give the input delays a reference pin on the clock tree, and the
# timer then counts the unread inputs as unconstrained endpoints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# The fill and decap cells are taken out of this session's copy of the block, which is never written, so that
# the cell area counts what placement counted.
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco1 floorplan report: $fill fill cells left out"

# floorplan facts as placement writes them
# The placement checks stop the report with an error, which waits until the spare outputs are written too.
set placement_fault ""
if {[catch {source [file join [file dirname [info script]] place_report.tcl]} message]} {
  set placement_fault $message
}

# loads of every spare output
set report_file [file join $::env(REPORTS_DIR) 3_place_floorplan.rpt]
set facts [open $report_file a]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set loads 0
    set net_name -
    if {$net != "NULL"} {
      set net_name [$net getName]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} {
          incr loads
        }
      }
    }
    puts $facts "spare_output [$inst getName] [[$iterm getMTerm] getName] $net_name $loads"
  }
}
close $facts

if {$placement_fault != ""} {
  error $placement_fault
}
puts "eco1 floorplan report: written to $report_file"
