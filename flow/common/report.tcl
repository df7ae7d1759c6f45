# Stage reports

# Count the gaps in the constraints
# check_setup writes one warning a kind, with the names behind it. An input
# port that drives nothing has no path to check: the reserved header bits
# of fab_in_data are unread by design, so such ports count apart.
proc setup_figures {stage} {
  global results
  check_setup -verbose > $results/$stage.setup.rpt
  set handle [open $results/$stage.setup.rpt]
  set lines [split [read $handle] "\n"]
  close $handle
  set unconstrained 0
  set unread 0
  set warnings 0
  set kind ""
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line all count kind]} {
      incr warnings $count
      continue
    }
    if {![string match "unconstrained endpoint*" $kind] || ![regexp {^\s+(\S+)$} $line all name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction==input"]]} {
      incr unread
    } else {
      incr unconstrained
    }
  }
  list unconstrained_endpoints $unconstrained unread_inputs $unread setup_check_warnings $warnings
}

# Count macros out of place
# A macro must be placed, lie in the core, stand in an orientation that keeps
# its pin edge vertical, and overlap no other macro.
proc macro_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
        || [$inst getOrient] ni {R0 MX MY R180}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "report: macro [$inst getName] is out of place"
      incr faults
    }
    foreach other $macros {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        puts "report: macro [$inst getName] overlaps another"
        incr faults
      }
    }
    lappend macros $box
  }
  list macros [llength $macros] macro_faults $faults
}

# Count placement faults
# check_placement stops with an error on a fault, after writing its report.
proc placement_figures {stage} {
  global results
  set path $results/$stage.placement.rpt
  file delete $path
  set failed [catch {check_placement -verbose -report_file_name $path}]
  set faults 0
  if {[file exists $path]} {
    set handle [open $path]
    set faults [regexp -all {"sources":} [read $handle]]
    close $handle
  }
  if {$failed && $faults == 0} {
    set faults 1
  }
  list placement_faults $faults
}

# Check that every supply shape is joined
proc power_figures {stage} {
  global results
  set faults 0
  set options {}
  if {$stage eq "floorplan"} {
    set options -floorplanning
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set path $results/$stage.grid_[$net getName].rpt
    file delete $path
    if {[catch {check_power_grid -net [$net getName] -error_file $path {*}$options}]} {
      incr faults
    } elseif {[file exists $path] && [file size $path] > 0} {
      incr faults
    }
  }
  list power_grid_faults $faults
}

# Measure the tree at the slow corner
# The sinks are every register and SRAM clock pin, and their latest arrival
# counts from the clock pin of the level.
proc clock_figures {} {
  set low 1e9
  set high -1e9
  set sinks 0
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr sinks
  }
  if {$sinks == 0} {
    return [list clock_unclocked $unclocked]
  }
  list clock_sinks $sinks clock_unclocked $unclocked clock_insertion_min_ps [format %.1f $low] clock_insertion_max_ps [format %.1f $high] \
    clock_skew_ps [format %.1f [expr {$high - $low}]]
}

# Count the router's faults
# A net with two or more pins and no wire is unrouted. The detailed router's
# violations are the entries of its DRC report.
proc route_figures {stage} {
  global results
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set figures [list unrouted_nets $unrouted]
  if {[file exists $results/$stage.drc.rpt]} {
    set handle [open $results/$stage.drc.rpt]
    lappend figures drc_violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  if {[info commands tool_wiring_faults] ne ""} {
    lassign [tool_wiring_faults] faults loops
    lappend figures wiring_faults $faults wiring_loops $loops
  }
  return $figures
}

# Write figures of a stage
# One JSON file a stage holds what runs/runs.csv, the checks and the CI gate
# read. A figure that a stage cannot measure is left out, never set to 0.
proc stage_report {stage {margin 0}} {
  global results kit_slvt_suffix setup_corners hold_corners slvt_cap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set active 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

    # Leave well taps out of the Vt share, since they have no transistors
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr active
    if {[string match *$kit_slvt_suffix [$master getName]]} {
      incr slvt
    }
  }
  set setup_wns 1e9
  set setup_tns 0.0
  foreach corner $setup_corners {
    set setup_wns [expr {min($setup_wns, [worst_slack -max -corner $corner])}]
    set setup_tns [expr {min($setup_tns, [total_negative_slack -max -corner $corner])}]
  }
  set hold_wns 1e9
  foreach corner $hold_corners {
    set hold_wns [expr {min($hold_wns, [worst_slack -min -corner $corner])}]
  }
  set figures [list \
    stage $stage cells $cells cell_area_um2 [format %.1f $cell_area] \
    transistor_cells $active slvt_share [format %.4f [expr {$active ? double($slvt) / $active : 0}]] \
    setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] \
    hold_wns_ps [format %.1f $hold_wns] \
    setup_margin_ps $margin margin_met [expr {$setup_wns >= $margin ? "yes" : "no"}] \
    slvt_within_cap [expr {$active && double($slvt) / $active <= $slvt_cap ? "yes" : "no"}]]

  # Add the checks that the stage has reached
  if {[info exists ::sdc_unmatched]} {
    lappend figures sdc_unmatched $::sdc_unmatched
  }
  lappend figures {*}[setup_figures $stage]
  if {$stage ne "synth"} {
    lappend figures {*}[macro_figures] {*}[power_figures $stage]
  }
  if {$stage ni {synth floorplan}} {
    lappend figures {*}[placement_figures $stage]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend figures {*}[clock_figures]
  }
  if {$stage in {route final} || [string match eco* $stage]} {
    lappend figures {*}[route_figures $stage]
  }
  if {[info exists ::parasitics]} {
    lappend figures parasitics $::parasitics
  }

  set text "\{"
  set first 1
  foreach {key value} $figures {
    if {!$first} {
      append text ", "
    }
    set first 0
    if {[string is double -strict $value]} {
      append text "\"$key\": $value"
    } else {
      append text "\"$key\": \"$value\""
    }
  }
  append text "\}"
  set handle [open $results/$stage.json w]
  puts $handle $text
  close $handle
  puts "report: $text"
}
