# Routing

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use $delay_cells

# Route globally on the level's layers
lassign $kit_signal_layers($level) bottom_layer top_layer
lassign $kit_clock_layers($level) clock_bottom clock_top
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
global_route -congestion_report_file $results/$stage.congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_global_setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_global_setup_margin
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/$stage.congestion.rpt

# Route in detail
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -output_drc $results/$stage.drc.rpt

# Extract and time
# Extraction refuses a layout with shorts. The stage then times the global
# routes instead, so that its figures, the router's violations among them,
# still reach the gate.
define_process_corner -ext_model_index 0 rcx
if {[catch {extract_parasitics -ext_model_file $kit_rcx_rules} message]} {
  puts "route: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
  set parasitics estimated
} else {
  write_spef $results/$stage.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $results/$stage.spef
  }
  set parasitics extracted
}

# Report
source $flow_dir/common/report.tcl
report_clock_latency -digits 1 > $results/$stage.latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.drv.rpt
stage_report $stage $route_setup_margin

# Save
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
