# SLVT return

source $flow_dir/top/slew_limit.tcl
set slew_ceiling [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]

proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc driven_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# Count the cells with transistors and pick the candidates
# Clock cells keep their flavour, because the tree was balanced with them.
# Cells on constant nets (the test controls in functional mode) have no
# slack and are left alone.
set db [ord::get_db]
set vt_cells 0
set slvt_count 0
set clock_cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr vt_cells
  set name [$master getName]
  if {![string match *$kit_slvt_suffix $name]} {
    continue
  }
  incr slvt_count
  set twin [string range $name 0 end-[string length $kit_slvt_suffix]]$top_lvt_suffix
  if {[$inst isDoNotTouch] || [$db findMaster $twin] eq "NULL" || $twin in $kit_dont_use_pnr} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {$clocked} {
    incr clock_cells
    continue
  }
  set slack [cell_slack $cell]
  if {$slack >= 1e29 || $slack < $eco_setup_margin} {
    continue
  }
  lappend candidates [list $slack [$inst getName] $name $twin]
}
set goal [expr {int(floor($top_slvt_goal * $vt_cells))}]
puts [format "eco: %d SLVT among %d cells (%.1f%%), goal %d (%.0f%%), %d candidates, %d clock cells kept" \
  $slvt_count $vt_cells [expr {100.0 * $slvt_count / $vt_cells}] $goal [expr {100.0 * $top_slvt_goal}] \
  [llength $candidates] $clock_cells]

# Swap from the most slack down
# A swap stands only if every path through the cell keeps the ECO's setup
# margin and every pin it drives stays eco_slew_margin under the limit.
set setup_start [expr {[sta::worst_slack_cmd max] * 1e12}]
set returned 0
set refused 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  if {$slvt_count <= $goal} {
    break
  }
  lassign $entry slack name master twin
  set cell [get_cells $name]
  replace_cell $name $twin
  if {[cell_slack $cell] < $eco_setup_margin || [driven_slew $cell] > $slew_ceiling} {
    replace_cell $name $master
    incr refused
    continue
  }
  incr returned
  incr slvt_count -1
}
set setup_end [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "eco: %d SLVT cells returned to LVT, %d refused, SLVT %.1f%%, setup WNS %.1f ps before and %.1f ps after" \
  $returned $refused [expr {100.0 * $slvt_count / $vt_cells}] $setup_start $setup_end]
if {$slvt_count > $goal} {
  puts "eco: the SLVT goal is not reached"
}
