# Port cells at the wire's own column
#
# An input port over a partition reaches its cell by a long M7 wire. Where
# the M7 tracks straight above the pin are taken, the global route runs the
# wire up another column and back along the channel on the lower layers to a
# cell placed above the pin. In top_real24 fab_in_data[68] ran up 45 um west
# of its pin and came back over 90 um of M2 to M6: 398 ps of slew on the
# round's extraction and 468 ps at sign-off, against 320.
#
# After the round's extraction, each input port whose one load is over the
# slew floor has its cell moved to the x of the M7 column that carries most
# of the net's global route, and the nets touched are routed again. The net
# takes the inputs' spaced rule again, which the round's slew step took off
# so that the wire could turn beside the stacks' M7 pads. The move alone gave
# 275.7 ps on the round's extraction and 343.2 ps at sign-off (top_trial25a);
# with the rule, 191.0 ps and 202.9 ps on the open extractor that sign-off
# uses (top_real25).

source $flow_dir/top/slew_limit.tcl
set detour_floor [expr {$slew_limit * $late_slew_share}]
set detour_reach 5.0
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The x of the M7 column with the longest run of the net's guides
proc guide_column {net layer} {
  set runs [dict create]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne $layer} {
      continue
    }
    set box [$guide getBox]
    set column [list [$box xMin] [$box xMax]]
    dict incr runs $column [expr {[$box yMax] - [$box yMin]}]
  }
  set best ""
  set longest 0
  dict for {column run} $runs {
    if {$run > $longest} {
      set longest $run
      set best $column
    }
  }
  if {$best eq ""} {
    return ""
  }
  expr {([lindex $best 0] + [lindex $best 1]) / 2}
}

set before [snapshot $block]
set moved {}
set detour_nets {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {$name in {core_clk fabric_clk} || ![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] != 1} {
    continue
  }
  set slew [get_property $loads slew_max]
  if {$slew eq "" || $slew <= $detour_floor} {
    continue
  }
  set x [guide_column [$block findNet $name] M7]
  if {$x eq ""} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $loads]]]
  set box [$inst getBBox]
  set offset [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
  if {abs($offset) <= $detour_reach * $dbu} {
    continue
  }
  lappend detour_nets $name
  lappend moved $inst [expr {round(double($offset) / $site_width) * $site_width}]
  puts [format "eco: %s at %.1f ps, %s moves %.1f um to its wire's M7 column" $name $slew [$inst getName] \
    [expr {double($offset) / $dbu}]]
}

if {[llength $moved]} {
  global_route -start_incremental
  foreach name $detour_nets {
    assign_ndr -ndr $top_input_ndr -net $name
  }
  foreach {inst shift} $moved {
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {$cell_x + $shift}] $cell_y
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach {inst shift} $moved {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set detoured [changed_nets $block $before]
  destroy_wires $block $detoured
  global_route -end_incremental
  for {set round 0} {$round < $eco_route_rounds} {incr round} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $results/$stage.drc.rpt
    puts "eco: port route round $round leaves [llength [violation_boxes $results/$stage.drc.rpt]] violations"
    if {![llength [violation_boxes $results/$stage.drc.rpt]]} {
      break
    }
    set around [nets_under $block [violation_boxes $results/$stage.drc.rpt] $eco_route_reach]
    destroy_wires $block [lsort -unique [concat [violation_nets $results/$stage.drc.rpt] $around]]
  }
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $results/$stage.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $results/$stage.spef
  }
  foreach {inst shift} $moved {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      puts [format "eco: %s now at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}
