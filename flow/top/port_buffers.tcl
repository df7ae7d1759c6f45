# Port buffers

# Setup repair takes buffers out of the paths that it speeds up, the port
# buffers among them (six fab_in_data inputs lost theirs in top_real15), so
# each ECO round puts one back on every input that meets logic.
set added 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk fabric_clk}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
    continue
  }
  insert_buffer -net [get_full_name $net] -buffer_cell $top_port_buffer_cell \
    -buffer_name port_buffer_$added -net_name port_buffer_net_$added
  assign_ndr -ndr $top_input_ndr -net [get_full_name [get_nets -of_objects $port]]
  incr added
}
puts "eco: $added input ports given a buffer again"
