# Top placement

source $::env(FLOW_ROOT)/flow/common/open.tcl
source $flow_dir/top/port_wires.tcl
if {[info exists ::env(PNR_TOP_HOOKS)]} {
  source $::env(PNR_TOP_HOOKS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the spine
set spine_low 1e9
set spine_high -1e9
set spine_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_low [expr {min($spine_low, double([$box yMin]) / $dbu)}]
  set spine_high [expr {max($spine_high, double([$box yMax]) / $dbu)}]
  set spine_area [expr {$spine_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Swap the delay cells of synthesis for buffers
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $top_dont_use} {
    replace_cell [$inst getName] $top_swap_buffer
    incr swapped
  }
}
puts "place: $swapped delay cells swapped for $top_swap_buffer"

# Buffer every port
buffer_ports

# Estimate congestion on the layers that signals route on
# Without this the placer's estimate counts M8 and M9 as free signal layers,
# and the top's straps there move the placement.
lassign $kit_signal_layers($level) bottom_layer top_layer
lassign $kit_clock_layers($level) clock_bottom clock_top
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment

# Place once for the scan order
# Routability-driven placement spreads the crossbar's switch, whose wires
# crowd the middle of the spine at any cell density.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains
source $flow_dir/top/scan_stitch.tcl
global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed

# Split the clock gates whose registers stretch along the spine
source $flow_dir/top/gate_split.tcl
split_clock_gates $top_gate_span

# Repair design rules and setup with the stage margin
# The router's own options reach the test controls too, which case analysis
# holds and which scan_en takes to every flop and clock gate of the top.
set repair_args {}
if {[info exists tool_repair_args]} {
  set repair_args $tool_repair_args
}
estimate_parasitics -placement
price_port_wires
repair_design {*}$repair_args
repair_timing -setup -setup_margin $place_setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
price_port_wires
source $flow_dir/common/report.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.drv.rpt
report_tns > $results/$stage.tns.rpt
stage_report $stage $place_setup_margin

# Report spine utilization
# Cells and taps over the row area, the partitions aside.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "place: spine rows %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $spine_area $cell_area [expr {100.0 * $cell_area / $spine_area}]]

# Save
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
