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
# core_clk enters at the southwest corner. fabric_clk stands between the two
# halves of the fabric port, below.
proc on_track {x pitch offset} {
  return [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
}
set core_clock_x [on_track $top_clock_corner $track_pitch $track_offset]
place_pin -pin_name core_clk -layer $top_pin_layer -location [list $core_clock_x 0] \
  -pin_size {0.032 0.512} -force_to_die_boundary

# Find the M7 columns of the supply stacks over u_part1
# The stacks that join the M9 straps to the partition's M6 straps stand in
# columns with an M7 pad at every strap, so a wire from a pin below such a
# column cannot climb straight to the spine. A pin stands only where its
# wire, with the inputs' spacing, clears every pad.
set spine_low_dbu [$box yMax]
set clearance [expr {$top_input_m7_spacing + $track_pitch / 4.0}]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set rects {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq $top_pin_layer} {
            lappend rects [list [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}] \
              [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq $top_pin_layer} {
        lappend rects [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$y0 < $spine_low_dbu} {
          lappend blocked [list [expr {double($x0) / $dbu - $clearance}] [expr {double($x1) / $dbu + $clearance}]]
        }
      }
    }
  }
}
set free {}
set x $port_low
foreach span [lsort -real -index 0 $blocked] {
  lassign $span low high
  if {$low > $x} {
    lappend free [list $x [expr {min($low, $port_high)}]]
  }
  set x [expr {max($x, $high)}]
  if {$x >= $port_high} {
    break
  }
}
if {$x < $port_high} {
  lappend free [list $x $port_high]
}
set free_length 0.0
foreach span $free {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
puts [format "pins: %d supply pad spans over u_part1, %.3f of %.3f um free in %d spans" \
  [llength $blocked] $free_length [expr {$port_high - $port_low}] [llength $free]]

# Order the pins and weigh them
# West to east the groups follow their logic, and fabric_clk stands between
# the fabric input and output. An input's wire keeps three times the spacing
# on M7 and takes about three tracks in the global router's count, an
# output's one, so each input gets three shares of the free span and each
# output one. With equal shares (top_real25) the 258 fabric inputs held 84 um
# that their wires overfilled, and about a hundred of them ran along the
# south edge into the output field before climbing.
set pins {}
foreach group [concat $west_groups fab_in_ fabric_clk fab_out_] {
  if {$group eq "fabric_clk"} {
    lappend pins [list fabric_clk $top_clock_pin_share]
    continue
  }
  if {![dict exists $groups $group]} {
    continue
  }
  foreach name [lsort -dictionary [dict get $groups $group]] {
    set share 1.0
    if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
      set share $top_input_pin_share
    }
    lappend pins [list $name $share]
  }
}
set shares 0.0
foreach pin $pins {
  set shares [expr {$shares + [lindex $pin 1]}]
}

# Map a length along the free spans to x
proc free_x {free along} {
  foreach span $free {
    lassign $span low high
    if {$along <= $high - $low} {
      return [expr {$low + $along}]
    }
    set along [expr {$along - ($high - $low)}]
  }
  return [lindex $free end 1]
}

# Snap x to the first track at or after it that lies in a free span
proc free_track {free x pitch offset} {
  set track [expr {ceil(($x - $offset) / $pitch - 1e-6) * $pitch + $offset}]
  foreach span $free {
    lassign $span low high
    if {$track > $high + 1e-6} {
      continue
    }
    if {$track < $low - 1e-6} {
      set track [expr {ceil(($low - $offset) / $pitch - 1e-6) * $pitch + $offset}]
    }
    if {$track <= $high + 1e-6} {
      return $track
    }
  }
  return {}
}

# Place each pin at the middle of its share, on a free track
set used 0.0
set last -1e9
set group_first {}
foreach pin $pins {
  lassign $pin name share
  set target [free_x $free [expr {($used + $share / 2.0) * $free_length / $shares}]]
  set used [expr {$used + $share}]
  set x [free_track $free [expr {max($target, $last + $top_pin_distance)}] $track_pitch $track_offset]
  if {$x eq ""} {
    error "pins: no free track left for $name"
  }
  if {$name eq "fabric_clk"} {
    place_pin -pin_name $name -layer $top_pin_layer -location [list $x 0] \
      -pin_size {0.032 0.512} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer $top_pin_layer -location [list $x 0] \
      -pin_size $top_pin_size -force_to_die_boundary
  }
  set last $x
  set group [lindex [split $name {[}] 0]
  if {![dict exists $group_first $group]} {
    dict set group_first $group $x
  }
  dict set group_last $group $x
}
dict for {group first} $group_first {
  puts [format "pins: %-16s %.3f to %.3f um" $group $first [dict get $group_last $group]]
}
