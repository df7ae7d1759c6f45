# ssu_part functional mode

# Units are ps and fF, as in the cell libraries.

# core_clk
create_clock -name core_clk -period 689 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# Test mode
# The tester holds scan_mode and scan_en low in functional operation. This
# removes the reset bypass, which only serves a tester that drives the resets,
# and the scan enable, which reaches every flop and is timed in shift mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
# Views are written with sdc_no_drivers set, so that the top's own drivers count.
set inputs [get_ports -quiet {part_rst_n scan_in[*] xb_* ctl_*} -filter "direction == input"]
set outputs [all_outputs]
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports core_clk] $inputs]
}
set_load 10 $outputs

# Partition port budgets
# Every port is registered inside the partition, which keeps 40% of the period
# and leaves 60% (413 ps) to the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 413 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 413 $outputs
set_output_delay {*}$outside -min 0 $outputs
