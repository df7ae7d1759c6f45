# ssu_part scan shift mode

# Units are ps and fF, as in the cell libraries.

# core_clk as the shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# scan_mode is held high by the tester, so every internal reset follows
# part_rst_n. scan_en is left free so that both shift and capture paths are
# timed and repaired for hold.
set_case_analysis 1 [get_ports scan_mode]

# Port environment
set inputs [get_ports -quiet {part_rst_n scan_en scan_in[*] xb_* ctl_*} -filter "direction == input"]
set outputs [all_outputs]
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports core_clk] $inputs]
}
set_load 10 $outputs

# Tester budgets
# The tester takes 40% of the shift period each way on every port, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
