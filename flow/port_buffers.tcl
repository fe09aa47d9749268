# a buffer or inverter between every input port and the logic
# Timing repair may take out the buffer that an input port drives and leave the port on logic, which sign-off's
# port buffer rule fails. Such a port gets a new buffer at its pin, and the count is reported.
set port_buffers_added 0
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_ports -quiet [get_property $clock sources]]
}

foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set library_cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin_box [[lindex [[[ord::get_db_block] findBTerm [get_name $port]] getBPins] 0] getBBox]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $microns}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $microns}]
  insert_buffer -net [get_name $net] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer_net
  incr port_buffers_added
  puts "port_buffers: [get_name $port] drove logic, buffer inserted"
}
puts "port_buffers: $port_buffers_added input ports buffered again"
