# Placement

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use $delay_cells

# Place once for the scan order
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains
source $flow_dir/common/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# Buffer the ports
# Every switching port must meet a buffer. Ports under case analysis are
# passed over, and scan_en gets its buffer tree below.
buffer_ports

# Buffer the scan enable
# scan_en is held low in functional mode, where repair would leave all its
# loads on one wire. It is released for one repair, with the tester's driver,
# so that shift gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell $scan_enable_driver -pin Y [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair design rules and setup with the stage margin
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
source $flow_dir/common/report.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.drv.rpt
stage_report $stage $place_setup_margin

# Save
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
