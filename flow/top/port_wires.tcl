# Port wire estimate

# Price the wires over the partitions as M7
# The top's ports lie on the south edge, below u_part1, and their wires cross
# the partition to the spine on M7, the only signal layer above its
# obstruction. The placement estimate prices them with the mean signal values,
# which fit the spine's short nets and take about three times the delay of M7
# over 200 um. Only two-pin nets that run mostly over the partition are priced
# again, so that the spine's own wiring keeps the mean values.
proc price_port_wires {} {
  global kit_signal_layers level stage stage_corners
  set layer [lindex $kit_signal_layers($level) 1]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the spine's lower edge
  set spine_low 1e12
  foreach row [$block getRows] {
    set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  }

  # Collect the port nets over the south row
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_y >= $spine_low} {
      continue
    }
    lassign [[lindex $iterms 0] getAvgXY] found cell_x cell_y
    if {!$found} {
      continue
    }
    set over [expr {$spine_low - $pin_y}]
    set inside [expr {abs($cell_x - $pin_x) + max(0, $cell_y - $spine_low)}]
    if {$inside > 0.1 * ($over + $inside)} {
      continue
    }
    lappend nets [$net getName]
  }

  # Estimate them again with the layer's values
  set corner [sta::find_corner [lindex $stage_corners 0]]
  set resistance [expr {[est::wire_signal_resistance $corner] * 1e-9}]
  set capacitance [expr {[est::wire_signal_capacitance $corner] * 1e9}]
  set_wire_rc -signal -layer $layer
  foreach name $nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  puts "$stage: [llength $nets] port wires priced as $layer"
}
