# Clock tree

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each SRAM clock pin a buffer of its own
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# about 100 ps before their registers. Behind a buffer each SRAM is a plain
# sink of the register tree, one buffer delay after its neighbours.
set sram_buffer [[ord::get_db] findMaster $cts_sram_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macro_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_clock_buffer"]
  set branch [odb::dbNet_create $block "${name}_clock"]
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set box [$iterm getBBox]
  set x [expr {int([$inst getOrient] eq "MY" ? [$box xMax] + $dbu * $part_pin_halo : [$box xMin] - $dbu * $part_pin_halo - [$sram_buffer getWidth])}]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked through [$buffer getName]"
}
detailed_placement

# Build the tree
set cts_args {}
if {[info exists tool_cts_args]} {
  set cts_args $tool_cts_args
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list [lsearch -all -inline $kit_cts_buffers *_L] \
  -sink_clustering_enable {*}$cts_args

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair setup and hold with the stage margins
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
source $flow_dir/common/report.tcl
report_clock_latency -digits 1 > $results/$stage.latency.rpt
report_clock_skew -digits 1 >> $results/$stage.latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
stage_report $stage $cts_setup_margin

# Save
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
