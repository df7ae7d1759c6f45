# Synthesis with gatesyn

source $::env(TECH_TCL)
source $::env(FLOW_SETTINGS)
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $threads

# Read the slow corner, macros last
foreach lib $kit_liberty(ss) {
  read_liberty $lib
}
foreach lib $kit_macro_liberty {
  read_liberty $lib
}
set_dont_use $kit_dont_use_synth
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# Keep every register of the source
# Constant and duplicate registers stay, so that the sign-off register match
# holds and every flop gets a scan cell.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set read_args [list -top $top]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_args -blackbox $module
  }
}
read_rtl {*}$read_args {*}$::env(SYNTH_FILES)
link_design $top

# Read constraints with the stage margin on top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_path_margin -setup $synth_setup_margin -to [all_registers -data_pins]
set_path_margin -setup $synth_setup_margin -to [all_outputs]

# Buffer wide nets in synthesis
# By default gatesyn leaves the nets into many register data pins to layout
# (FLOW-045), and the synthesized netlist then misses its stage margin on
# them alone (a NAND2 into the 57 copies of a beat register, 176 ps). The
# flow keeps every buffer, so none is handed over.
set_layout_estimate -figures [list pin_trees $synth_pin_trees hand_over 0]

# Build
# The inner stages guide the equivalence check of the flow's last netlist.
set stages [file join [file dirname $netlist] stages]
synthesize -effort $synth_effort -stages $stages
write_verilog $netlist

# Report
report_cell_usage
report_design_area
report_wns -max
report_tns -max
report_wns -min
report_checks -path_count 10 -group_path_count 10
