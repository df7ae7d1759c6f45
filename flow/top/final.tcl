# Top finishing

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]

# Fill the spine rows
# Decap cells carry M1 inside, which can break spacing to wires that were
# routed before them, so the top fills with filler cells alone.
filler_placement $top_fill_cells
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [concat $top_fill_cells $kit_tap_cell] $results/$design.v

# Extract and time
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $results/$design.spef
foreach corner $stage_corners {
  read_spef -corner $corner $results/$design.spef
}

# Report
source $flow_dir/top/clock_report.tcl
source $flow_dir/common/report.tcl
clock_report $results/$stage.clocks.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.drv.rpt
stage_report $stage $route_setup_margin

# Report each corner
set lines {}
foreach corner $stage_corners {
  lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set handle [open $results/$stage.corners.rpt w]
puts $handle [join $lines \n]
close $handle
foreach line $lines {
  puts "timing: $line"
}
