# Routed ECO
#
# Works on the routed database of either level. It times the layout on the
# route stage's extraction, repairs what misses the stage margins (setup,
# then hold), and routes again only the nets whose pins changed or moved and
# the nets on which detailed routing left a violation. With nothing to
# repair and no violation it saves the routed layout unchanged, so the
# finishing stage always reads the ECO's output. Slews and loads are always
# repaired to a margin under their limits.

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set routed $::env(ROUTED)

# A later round (a stage named eco2 and on) repairs timing alone and routes
# only the nets it changed. At the top a second round that also repaired
# slews and freed the neighbours' nets moved 29,700 nets, and the router sat
# at 947 violations after ten minutes; without both, 1,708 nets routed clean
# in three minutes (top_real12).
set first_round [expr {$stage eq "eco"}]

# Nets named by the router's violations
proc violation_nets {path} {
  set names {}
  if {![file exists $path]} {
    return $names
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $handle
  lsort -unique $names
}

# Instances by name, with place and master; nets by their pin count
proc snapshot {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  list $instances $nets
}

# Signal nets that touch a new, moved or resized instance, or whose pins
# changed in number; the instances' boxes go to changed_boxes
set ::changed_boxes {}
proc changed_nets {block before} {
  lassign $before instances nets
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $instances $name] && [dict get $instances $name] eq $now} {
      continue
    }
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set bbox [$inst getBBox]
    lappend ::changed_boxes [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
      [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] != $count} {
      dict set names $name 1
    }
  }
  dict keys $names
}

# Boxes of the router's violations, in microns
# The router writes an open's box with spaces inside the brackets. Every
# violation must give a box, so that none is read as routed.
proc violation_boxes {path} {
  set boxes {}
  set count 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
    set number {\s*([-0-9.]+)\s*}
    if {[regexp "bbox = \\(${number},${number}\\) - \\(${number},${number}\\)" $line all x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  if {[llength $boxes] != $count} {
    error "eco: $path holds $count violations but [llength $boxes] boxes were read"
  }
  return $boxes
}

# Signal nets of the cells within reach of the boxes
# The boxes go into bins of 10 um, so that each cell is tested only against
# the boxes of its own bins.
proc nets_under {block boxes reach} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set grown [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
    lassign $grown gx1 gy1 gx2 gy2
    for {set bx [expr {$gx1 / $bin}]} {$bx <= $gx2 / $bin} {incr bx} {
      for {set by [expr {$gy1 / $bin}]} {$by <= $gy2 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $grown
      }
    }
  }
  set names [dict create]
  if {![dict size $bins]} {
    return {}
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set xMin [$bbox xMin]
    set yMin [$bbox yMin]
    set xMax [$bbox xMax]
    set yMax [$bbox yMax]
    set hit 0
    for {set bx [expr {$xMin / $bin}]} {$bx <= $xMax / $bin && !$hit} {incr bx} {
      for {set by [expr {$yMin / $bin}]} {$by <= $yMax / $bin && !$hit} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach grown [dict get $bins "$bx,$by"] {
          lassign $grown x1 y1 x2 y2
          if {$xMin <= $x2 && $xMax >= $x1 && $yMin <= $y2 && $yMax >= $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {!$hit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  dict keys $names
}

# Take the wires off nets, which keep their guides
proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Time on the route stage's extraction
# The routed stage writes none where its layout has an open or a router
# violation, and the ECO then times the global routes until it has routed
# again (p10: one M2 spacing violation).
if {[file exists $routed.spef]} {
  foreach corner $stage_corners {
    read_spef -corner $corner $routed.spef
  }
} else {
  puts "eco: no extraction of the routed stage, timing on global routes"
  estimate_parasitics -global_routing
}
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair on an incremental global route
set before [snapshot $block]
set violations [violation_nets $routed.drc.rpt]
lassign $kit_signal_layers($level) bottom_layer top_layer
lassign $kit_clock_layers($level) clock_bottom clock_top
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom-$clock_top
# Slews and loads are always repaired again, to a margin under the limit:
# sign-off's slew limit equals the cells' own, and the extraction let one
# hold cell's input pass it by 5% (part_real8)
set repair 1
if {$repair} {
  global_route -start_incremental
  set repair_args {}
  if {[info exists tool_repair_args]} {
    set repair_args $tool_repair_args
  }
  if {$first_round} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin {*}$repair_args
  }
  # The last round repairs slews again, with the test inputs free
  if {$stage eq "eco2"} {
    source $flow_dir/common/eco_slew.tcl
    if {$level eq "top"} {
      source $flow_dir/top/eco_slew.tcl
    }
  }
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$stage eq "eco_shift"} {
    source $flow_dir/top/reset_delay.tcl
  }
  # The partition repairs hold with the delay cells too; the top keeps them
  # barred (see its settings)
  if {[sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin} {
    if {$level eq "part"} {
      unset_dont_use $delay_cells
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
    set_dont_use $delay_cells
  }
  # The top buffers again the ports that repair left without one
  if {$level eq "top"} {
    source $flow_dir/top/port_buffers.tcl
  }
  # Move the cells under the sign-off deck's V0 markers
  # The router reaches a few M1 pins with a via 3 nm off the pin, and its
  # patch leaves the cell's V0 without flush M1 edges (V0.M1.AUX.3). A cell
  # moved by a site is reached again from other tracks.
  if {$stage eq "eco2"} {
    source $flow_dir/$level/eco_moves.tcl
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach {name sites} $eco_moves {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name to move"
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $sites * $site_width}] $y
      # Hold the cell there, so that legalizing moves its neighbours instead
      $inst setPlacementStatus FIRM
      puts "eco: $name moved by $sites sites"
    }
  }
  detailed_placement
  check_placement -verbose
  global_connect
}
set changed [changed_nets $block $before]
# A new or larger cell can wall in the pins of its neighbours' nets
set neighbours {}
if {$first_round} {
  set neighbours [nets_under $block $::changed_boxes $eco_route_reach]
}
set reroute [lsort -unique [concat $changed $neighbours $violations]]
puts "eco: [llength $changed] nets changed by repair, [llength $neighbours] beside them, [llength $violations] nets with router violations"

# Route the changed nets again
destroy_wires $block $reroute
if {$repair} {
  global_route -end_incremental -congestion_report_file $results/$stage.congestion.rpt
} elseif {[llength $reroute]} {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $results/$stage.congestion.rpt
}

# Route in detail, in rounds
# A resized or moved cell can wall in the pins of nets that kept their wires.
# After each round, the nets of the violations and of every cell under a
# violation lose their wires and route again.
if {[llength $reroute]} {
  for {set round 0} {$round < $eco_route_rounds} {incr round} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer \
      -output_drc $results/$stage.drc.rpt
    set left [violation_nets $results/$stage.drc.rpt]
    puts "eco: route round $round leaves [llength [violation_boxes $results/$stage.drc.rpt]] violations"
    if {![llength [violation_boxes $results/$stage.drc.rpt]]} {
      break
    }
    set around [nets_under $block [violation_boxes $results/$stage.drc.rpt] $eco_route_reach]
    destroy_wires $block [lsort -unique [concat $left $around]]
  }
} else {
  file copy -force $routed.drc.rpt $results/$stage.drc.rpt
}

# Save before extraction, which drops the router's patches
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v

# Extract and time
# Extraction refuses a layout with opens: the stage then times the global
# routes, so that its figures, the router's violations among them, still
# reach the gate.
define_process_corner -ext_model_index 0 rcx
if {[catch {extract_parasitics -ext_model_file $kit_rcx_rules} message]} {
  puts "eco: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
  set parasitics estimated
} else {
  set parasitics extracted
  write_spef $results/$stage.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $results/$stage.spef
  }
}

# Finish the last round with the level's own steps
if {$stage eq "eco2" && [file exists $flow_dir/$level/eco_last.tcl]} {
  source $flow_dir/$level/eco_last.tcl
}
source $flow_dir/common/report.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.drv.rpt
stage_report $stage $route_setup_margin
