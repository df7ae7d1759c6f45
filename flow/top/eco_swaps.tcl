# Cells swapped to their SLVT twins at the end of the second ECO round

# Each entry names a cell of the present netlist. The twin keeps the
# footprint and the pins, so no wire changes.
# signoff_top10 timed top_real28's path from u_part2/xb_req_out_tag[20]
# through five buffers to u_crossbar.g_source[2].u_req.hold_data[20] at
# -0.3 ps setup at SS, where the round's own extraction read +10.2 ps: four
# LVT BUFx2 carry the long wire from u_part2 to the crossbar, and the two
# extractions part on it. The four twins give the path about 60 ps.
set eco_swaps {
  rebuffer2356
  load_slew43328
  rebuffer12495
  load_slew41552
}

set setup_start [expr {[sta::worst_slack_cmd max] * 1e12}]
foreach name $eco_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to swap"
  }
  set master [[$inst getMaster] getName]
  if {[string match *$kit_slvt_suffix $master]} {
    error "eco: $name is $master already"
  }
  set twin [string range $master 0 end-[string length $top_lvt_suffix]]$kit_slvt_suffix
  if {![string match *$top_lvt_suffix $master] || [[ord::get_db] findMaster $twin] eq "NULL"} {
    error "eco: $name ($master) has no SLVT twin"
  }
  set before [cell_slack [get_cells $name]]
  replace_cell $name $twin
  puts [format "eco: %s swapped from %s to %s, slack through it %.1f ps before and %.1f ps after" \
    $name $master $twin $before [cell_slack [get_cells $name]]]
}
set setup_end [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "eco: %d cells swapped to SLVT, setup WNS %.1f ps before and %.1f ps after" \
  [llength $eco_swaps] $setup_start $setup_end]
