# Top pins

# Find the span below u_part1
set middle_part [$block findInst u_part1]
set box [$middle_part getBBox]
set port_low [expr {double([$box xMin]) / $dbu + 2.0}]
set port_high [expr {double([$box xMax]) / $dbu - 2.0}]
set track_pitch 0.064
set track_offset 0.016

# Gather the ports by group
# West to east: scan and sequencer, then the fabric input, fabric_clk and the
# fabric output, which face the input and output FIFOs in the middle of the spine.
set west_groups {scan_ seq_ core_rst_n fabric_rst_n}
set east_groups {fab_in_ fab_out_}
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in {core_clk fabric_clk}} {
    continue
  }
  set group ""
  foreach prefix [concat $west_groups $east_groups] {
    if {[string match ${prefix}* $name]} {
      set group $prefix
      break
    }
  }
  if {$group eq ""} {
    error "pins: port $name belongs to no group"
  }
  dict lappend groups $group $name
}

# Place the clocks
# core_clk enters at the southwest corner, fabric_clk between the two halves
# of the fabric port.
proc on_track {x pitch offset} {
  return [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
}
set core_clock_x [on_track $top_clock_corner $track_pitch $track_offset]
place_pin -pin_name core_clk -layer $top_pin_layer -location [list $core_clock_x 0] \
  -pin_size {0.032 0.512} -force_to_die_boundary
set west_count 0
foreach group $west_groups {
  if {[dict exists $groups $group]} {
    incr west_count [llength [dict get $groups $group]]
  }
}
set fabric_in_count [llength [dict get $groups fab_in_]]
set total 0
dict for {group names} $groups {
  incr total [llength $names]
}
set step [expr {($port_high - $port_low) / double($total + 4)}]
set fabric_clock_x [on_track [expr {$port_low + ($west_count + $fabric_in_count + 2) * $step}] \
  $track_pitch $track_offset]
place_pin -pin_name fabric_clk -layer $top_pin_layer -location [list $fabric_clock_x 0] \
  -pin_size {0.032 0.512} -force_to_die_boundary
puts [format "pins: core_clk at %.3f, fabric_clk at %.3f" $core_clock_x $fabric_clock_x]

# Share the span among the groups
set x $port_low
foreach group [concat $west_groups $east_groups] {
  if {![dict exists $groups $group]} {
    continue
  }
  set names [lsort -dictionary [dict get $groups $group]]
  set end [expr {$x + [llength $names] * $step}]
  if {$group eq "fab_out_"} {
    set x [expr {$fabric_clock_x + 2 * $step}]
    set end $port_high
  }
  set region [format "bottom:%.3f-%.3f" $x $end]
  set_io_pin_constraint -region $region -pin_names $names -group -order
  puts [format "pins: %-12s %4d pins at %s" $group [llength $names] $region]
  set x $end
}

place_pins -hor_layers $top_pin_side_layer -ver_layers $top_pin_layer -min_distance 0.128
