# Reset pin delay for shift mode

# With scan_mode set, both reset pins reach the synchronizers' clears and,
# through the test legs of the bypass selects, the registers behind them, all
# at the tester's budget of 0 ps after the clock. Hold repair at those
# registers would delay their functional data paths too. The delay goes on
# each pin's own net instead, behind its port buffer, where in functional
# mode it reaches only the synchronizers' clears under their 689 ps bound.
proc hold_from {port} {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

proc load_net {net} {
  # The net behind a lone buffer, else the net itself
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 1} {
    set cell [get_cells -of_objects $loads]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    }
  }
  return $net
}

foreach name $top_reset_ports {
  set port [get_ports $name]
  set net [get_nets -of_objects $port]
  set added 0
  while {[set slack [hold_from $port]] < $eco_hold_margin + $top_reset_hold_extra} {
    if {$added >= $top_reset_delay_limit} {
      puts [format "eco: %s still misses hold by %.1f ps after %d delay buffers" $name [expr {-$slack}] $added]
      break
    }
    set net [load_net $net]
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $top_reset_delay_cell \
      -buffer_name ${name}_delay_$added -net_name ${name}_delay_net_$added]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    incr added
  }
  puts [format "eco: %s takes %d delay buffers, hold slack %.1f ps" $name $added [hold_from $port]]
}
