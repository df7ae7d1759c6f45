# Partition pins

# Gather the ports by channel
# Every pin is on the spine edge (north), with core_clk alone at the middle.
# The wide link channels lie next to the clock, above the middle region that
# drives and reads them, so that their nets need not cross a macro column.
# The narrow control and scan channels take the ends of the edge.
set west_channels {ctl_ scan_ part_rst_n xb_req_out_ xb_req_in_ xb_rsp_out_}
set east_channels {xb_in_ xb_wb_out_}
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name eq "core_clk"} {
    continue
  }
  set channel ""
  foreach prefix [concat $west_channels $east_channels] {
    if {[string match ${prefix}* $name]} {
      set channel $prefix
      break
    }
  }
  if {$channel eq ""} {
    error "pins: port $name belongs to no channel"
  }
  dict lappend ports $channel $name
}

# Place the clock
set pin_layer [lindex $kit_pin_layers($level) 0]
set track_pitch 0.048
set track_offset 0.012
set middle [expr {$die_width / 2.0}]
set middle [expr {round(($middle - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $middle $die_height] \
  -pin_size {0.024 0.384} -force_to_die_boundary

# Share each half of the edge among its channels
proc count_pins {ports channels} {
  set total 0
  foreach channel $channels {
    if {[dict exists $ports $channel]} {
      incr total [llength [dict get $ports $channel]]
    }
  }
  return $total
}
# Each half holds its pins at part_pin_pitch next to the clock, which keeps
# them above the middle region and leaves the ends of the edge free.
set clock_gap 2.0
set west_span [expr {[count_pins $ports $west_channels] * $part_pin_pitch}]
set east_span [expr {[count_pins $ports $east_channels] * $part_pin_pitch}]
set halves [list \
  [list $west_channels [expr {max($margin, $middle - $clock_gap - $west_span)}] [expr {$middle - $clock_gap}]] \
  [list $east_channels [expr {$middle + $clock_gap}] [expr {min($die_width - $margin, $middle + $clock_gap + $east_span)}]]]
foreach half $halves {
  lassign $half channels start end
  set total [count_pins $ports $channels]
  set x $start
  foreach channel $channels {
    if {![dict exists $ports $channel]} {
      continue
    }
    set names [lsort -dictionary [dict get $ports $channel]]
    set span [expr {($end - $start) * [llength $names] / double($total)}]
    set region [format "top:%.3f-%.3f" $x [expr {$x + $span}]]
    set_io_pin_constraint -region $region -pin_names $names -group -order
    puts [format "pins: %-12s %4d pins at %s" $channel [llength $names] $region]
    set x [expr {$x + $span}]
  }
}

place_pins -hor_layers M4 -ver_layers $pin_layer
