# ssu_top scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# The tester holds every internal reset on its pin for the whole mode. scan_en
# is left free, as at the partition, because the tester lowers it for each
# capture between shifts: its paths to every scan flop, clock gate and
# partition are timed below.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set fabric_side [at_mean_arrival fabric_clk]

# Scan chains
# Chains 0 to 53 shift on core_clk, chains 54 and 55 on fabric_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_side -max 4000 [get_ports {scan_in[54] scan_in[55]}]
set_input_delay {*}$fabric_side -min 0 [get_ports {scan_in[54] scan_in[55]}]
set_output_delay {*}$fabric_side -max 4000 [get_ports {scan_out[54] scan_out[55]}]
set_output_delay {*}$fabric_side -min 0 [get_ports {scan_out[54] scan_out[55]}]

# Functional ports at the tester budget
set fabric_inputs [get_ports {fab_in_valid fab_in_data[*] fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_data[*]}]
set_input_delay {*}$fabric_side -max 4000 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max 4000 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs
set_input_delay {*}$core_side -max 4000 [get_ports seq_start]
set_input_delay {*}$core_side -min 0 [get_ports seq_start]
set_output_delay {*}$core_side -max 4000 [get_ports {seq_sweep_done seq_busy seq_error seq_status[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {seq_sweep_done seq_busy seq_error seq_status[*]}]

# Resets and scan enable
# The tester drives both resets and scan_en in step with the shift clocks. With scan_mode set the resets reach the
# registers of both domains directly, and scan_en reaches every scan flop and clock gate of both, so each pin is timed
# against both clocks.
set both_domains [get_ports {core_rst_n fabric_rst_n scan_en}]
set_input_delay {*}$core_side -max 4000 $both_domains
set_input_delay {*}$core_side -min 0 $both_domains
set_input_delay {*}$fabric_side -max 4000 -add_delay $both_domains
set_input_delay {*}$fabric_side -min 0 -add_delay $both_domains
# The tester drives both clocks from one edge, and each budget counts from
# its own clock's mean register arrival. A pin's budget on one clock against
# a register of the other compares two references of that one edge, about
# 250 ps apart at SS, so hold is checked only against the register's own clock.
set_false_path -hold -from [get_clocks fabric_clk] -through $both_domains -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -through $both_domains -to [get_clocks fabric_clk]

# Clock-domain crossings
# core_clk and fabric_clk stay asynchronous in this mode. Every path from a register of one to a register of the other
# ends on a synchronizer's first stage or on a FIFO word that is read only after its pointer has passed a synchronizer,
# and no chain crosses. The path is bounded to one core period as in functional mode, and the hold check is dropped
# because the two edges have no fixed relation. The bound names registers, not clocks, to leave the reset ports at the
# tester budget above.
set core_registers [all_registers -clock core_clk -clock_pins]
set fabric_registers [all_registers -clock fabric_clk -clock_pins]
set_max_delay 689 -ignore_clock_latency -from $core_registers -to [get_clocks fabric_clk]
set_false_path -hold -from $core_registers -to [get_clocks fabric_clk]
# The same bound and reason hold from the fabric side into the core.
set_max_delay 689 -ignore_clock_latency -from $fabric_registers -to [get_clocks core_clk]
set_false_path -hold -from $fabric_registers -to [get_clocks core_clk]
