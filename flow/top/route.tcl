# Top routing

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair design rules on placement estimates
# On global routes the repair also buffers nearly every net that enters or
# crosses a partition against crosstalk, which no limit asks for. That took
# 16,000 small buffers in chains and cost the crossbar's paths 100 ps.
set repair_args {}
if {[info exists tool_repair_args]} {
  set repair_args $tool_repair_args
}
estimate_parasitics -placement
repair_design {*}$repair_args

# Space the inputs' wires on M7
# Every input pin is on the south edge, and its wire runs about 200 um on M7
# over u_part1 to its first cell in the spine, driven by the pin alone.
# Sign-off read up to 391 ps of slew at their far ends against 320 ps
# (top_real15). Three times the spacing takes most of the coupling off these
# wires, which run side by side. Wires of 0.16 um instead took 90 fF a net
# and 528 ps at the first buffer (t13).
create_ndr -name $top_input_ndr -spacing [list M7 $top_input_m7_spacing]
set widened 0
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] && [get_full_name $port] ni {core_clk fabric_clk}} {
    assign_ndr -ndr $top_input_ndr -net [get_full_name $net]
    incr widened
  }
}
puts "route: $widened input nets spaced on M7"

# Route globally on M2 to M7
# Pins inside a partition's edge band sit in gcells that its abstract blocks
# on every horizontal layer, so the global router counts a few of them over
# capacity. It finishes anyway and leaves them to the detailed router.
lassign $kit_signal_layers($level) bottom_layer top_layer
lassign $kit_clock_layers($level) clock_bottom clock_top
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
global_route -allow_congestion -congestion_report_file $results/$stage.congestion.rpt

# Repair setup on global routes
# Hold waits for the routed ECO's extraction: on global routes the gated
# clock branches of the crossbar read up to 110 ps later at the fast corner
# than once extracted, and hold repair here put 9,628 buffers (11 on some
# partition outputs) where the extraction needs none (top_real9).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_global_setup_margin
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $results/$stage.congestion.rpt

# Trim the partition taps on global routes
source $flow_dir/top/clock_report.tcl
source $flow_dir/top/clock_trim.tcl
estimate_parasitics -global_routing
if {[trim_taps $top_pad_delay]} {
  global_route -allow_congestion -congestion_report_file $results/$stage.congestion.rpt
}

# Route in detail, for at most twelve iterations
# Without a bound, on the repaired top the router's
# second iteration pinned 780 M7 shorts among the scan pins at the south edge
# and kept them for 18 more iterations, at about 2 minutes each, and a
# second call started again from 1,599. Twelve iterations end such a route,
# and the routed ECO's first round routes the nets of the violations again
# from new guides. Clean routes of the top have closed within eight.
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $results/$stage.drc.rpt \
  -droute_end_iter 12

# Save before extraction, which drops the router's patches
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v

# Extract and time
# Extraction refuses a layout with a short, as the partition's does: the
# stage then times the global routes and writes no extraction, and the
# routed ECO routes the nets of the violations again.
define_process_corner -ext_model_index 0 rcx
if {[catch {extract_parasitics -ext_model_file $kit_rcx_rules} message]} {
  puts "route: no extraction ($message), timing on global routes"
  file delete -force $results/$stage.spef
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
clock_report $results/$stage.clocks.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $results/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.drv.rpt
stage_report $stage $route_setup_margin
