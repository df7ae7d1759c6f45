# Partition floorplan

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the synthesized netlist
# Its figures, without wires or scan, are the synthesis stage's record.
source $flow_dir/common/report.tcl
stage_report synth $synth_setup_margin

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(FLOORPLAN_CELL_AREA)]} {
  puts "floorplan: cell area $cell_area um2 replaced by $::env(FLOORPLAN_CELL_AREA) for a trial"
  set cell_area $::env(FLOORPLAN_CELL_AREA)
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Place the macro columns and derive the outline
source $flow_dir/part/macros.tcl

# Cut rows and place taps
# The rows stop part_pin_halo short of an SRAM's sides, which leaves an escape
# region for its M4 pins. Hold buffers go in the logic region beyond it.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $part_pin_halo -halo_width_y $part_row_halo

# Build the power grid
source $flow_dir/part/pdn.tcl

# Place the pins
source $flow_dir/part/pins.tcl

# Swap to scan flops
source $flow_dir/common/scan_swap.tcl

# Save
stage_report $stage
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
