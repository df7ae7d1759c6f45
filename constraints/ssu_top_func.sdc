# ssu_top functional mode

# Clocks
create_clock -name core_clk -period 689 [get_ports core_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Fabric port on fabric_clk
set fabric_side [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {fab_in_valid fab_in_data[*] fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_data[*]}]
set_input_delay {*}$fabric_side -max 450 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max 400 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs

# Sequencer port on core_clk
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 345 [get_ports seq_start]
set_input_delay {*}$core_side -min 0 [get_ports seq_start]
set_output_delay {*}$core_side -max 345 [get_ports {seq_sweep_done seq_busy seq_error seq_status[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {seq_sweep_done seq_busy seq_error seq_status[*]}]

# Scan data ports, held to the sequencer budget
# Chains 0 to 53 shift on core_clk, chains 54 and 55 on fabric_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 345 [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 345 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_side -max 345 [get_ports {scan_in[54] scan_in[55]}]
set_input_delay {*}$fabric_side -min 0 [get_ports {scan_in[54] scan_in[55]}]
set_output_delay {*}$fabric_side -max 345 [get_ports {scan_out[54] scan_out[55]}]
set_output_delay {*}$fabric_side -min 0 [get_ports {scan_out[54] scan_out[55]}]

# Scan chains in functional mode
# The chains run straight between the south pins and flops up to 450 um away, in the partitions and along the
# spine. With scan_en held at 0 no data moves on them in this mode, so their setup paths are false here. Their hold
# checks stay, and shift mode times them against the tester budget.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Both reset pins reach only reset synchronizers and the gates that join them
# ahead of the FIFO sides' and the core's synchronizers. They have no clock, so
# their wire to every synchronizer is bounded to one core period and their hold
# check, which has no launch edge, is dropped.
set_max_delay 689 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Clock-domain crossings
# core_clk and fabric_clk are asynchronous. Every path between them ends on a synchronizer's first stage (Gray FIFO
# pointers, reset and abort flags) or on a FIFO word that is read only after its pointer has passed a synchronizer. The
# path is bounded to one core period so that the word is stable before the pointer arrives, and the hold check is dropped
# because the two edges have no fixed relation.
set_max_delay 689 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound and reason hold from the fabric side into the core.
set_max_delay 689 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
