# Clock tree

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $delay_cells

# Take the SRAM clock pins off the clock
# The tree builder puts macros on a tree of their own, which clocked the SRAMs
# about 120 ps before their registers. They are hung on the register tree once
# it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macro_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock"

# Build the tree
set cts_args {}
if {[info exists tool_cts_args]} {
  set cts_args $tool_cts_args
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable {*}$cts_args

# Measure the register tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: registers clocked from %.1f to %.1f ps, median %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $target]

# Collect the points of the ungated tree
# Each input of a tree buffer is a point that an SRAM branch can hang on.
# Points behind a clock gate are passed over, because the SRAMs are never gated.
proc tree_root {net buffers} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in $buffers} {
        return [tree_root [[$driver findITerm A] getNet] $buffers]
      }
      return $net
    }
  }
  return $net
}
set points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_cts_buffers || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set branch [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  lappend points [list $branch $x $y $arrival [[tree_root $branch $kit_cts_buffers] getName]]
}

# Rank the points for an SRAM branch
# A point ranks by how far its arrival, with cts_sram_wire ps for each micron
# from the point to the SRAM's clock pin, lies from the aim.
proc ranked_points {points root pin_x pin_y aim} {
  global cts_sram_wire
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach point $points {
    lassign $point branch x y arrival point_root
    if {$point_root ne $root} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list $branch $x $y [expr {abs($arrival + $cts_sram_wire * $distance - $aim)}]]
  }
  if {[llength $ranked] == 0} {
    error "cts: no point of $root for an SRAM buffer"
  }
  lsort -real -index 3 $ranked
}

# Time an SRAM branch on one point
proc sram_error {name driver point target} {
  lassign $point branch x y
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $branch
  $driver setLocation $x $y
  estimate_parasitics -placement
  expr {[get_property [get_pins $name/clk] arrival_max_rise] - $target}
}

# Give each SRAM a branch of two buffers on the register tree
# The driver stands beside the tree buffer whose input it shares, so that the
# tree sees one more small load and no long wire. The second buffer stands in
# the escape region beside the SRAM's clock pin, so that the pin sees one
# short wire, as a register does. The best ranked points are timed in turn
# until the SRAM lands within cts_sram_window of the registers' median, and
# the closest of them is kept.
set sram_buffer [[ord::get_db] findMaster $cts_sram_buffer]
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  set name [$inst getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_clock_buffer"]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {int([$box xMax] + $dbu * $part_pin_halo)}]
  } else {
    set x [expr {int([$box xMin] - $dbu * $part_pin_halo - [$sram_buffer getWidth])}]
  }
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set driver [odb::dbInst_create $block $sram_buffer "${name}_clock_driver"]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock_branch"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  set best ""
  set best_error 1e9
  foreach point [lrange [ranked_points $points [$old_net getName] $pin_x $pin_y [expr {$target - $cts_sram_delay}]] 0 $cts_sram_tries-1] {
    set error [sram_error $name $driver $point $target]
    if {abs($error) < abs($best_error)} {
      set best $point
      set best_error $error
    }
    if {abs($error) <= $cts_sram_window} {
      break
    }
  }
  sram_error $name $driver $best $target
  puts [format "cts: %s clocked %+.1f ps from the median, from %s" $name $best_error [[lindex $best 0] getName]]
}
detailed_placement
estimate_parasitics -placement
foreach entry $sram_clocks {
  set name [[[lindex $entry 0] getInst] getName]
  puts [format "cts: %s clocked at %.1f ps once placed" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

# Order the scan chains by clock leaf
source $flow_dir/common/scan_order.tcl

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair setup and hold with the stage margins
# Hold buffers on port paths take setup slack, so both are repaired twice.
foreach pass {1 2} {
  repair_timing -setup -setup_margin $cts_setup_margin
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
  set_dont_use $delay_cells
}
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
source $flow_dir/common/report.tcl
report_clock_latency -digits 1 > $results/$stage.latency.rpt
report_clock_skew -digits 1 >> $results/$stage.latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
stage_report $stage $cts_setup_margin

# Save
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
