# Top clock tree

source $::env(FLOW_ROOT)/flow/common/open.tcl
source $flow_dir/top/port_wires.tcl
if {[info exists ::env(PNR_TOP_HOOKS)]} {
  source $::env(PNR_TOP_HOOKS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lay the trunk and build the trees
set cts_args {}
if {[info exists tool_cts_args]} {
  set cts_args $tool_cts_args
}
source $flow_dir/top/clock_report.tcl
source $flow_dir/top/clock_trunk.tcl

# Order the scan chains by clock leaf
source $flow_dir/common/scan_order.tcl

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
price_port_wires
clock_report $results/$stage.clocks.rpt

# Repair setup and hold with the stage margins
repair_timing -setup -setup_margin $cts_setup_margin
# Repair moves and resizes port cells, and its estimate of their nets takes
# the mean values again: price them before hold repair, as the report does.
estimate_parasitics -placement
price_port_wires
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
price_port_wires
source $flow_dir/common/report.tcl
clock_report $results/$stage.clocks.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
stage_report $stage $cts_setup_margin

# Save
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
