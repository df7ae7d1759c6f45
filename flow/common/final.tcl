# Finishing

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]

# Fill the rows
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# Extract and time
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $results/$design.spef
foreach corner $stage_corners {
  read_spef -corner $corner $results/$design.spef
}
source $flow_dir/common/report.tcl
report_clock_latency -digits 1 > $results/$stage.latency.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
stage_report $stage $route_setup_margin

# Save the layout, the netlist and the abstract
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [concat $kit_fill_cells $kit_tap_cell] $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
