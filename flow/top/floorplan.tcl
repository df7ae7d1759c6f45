# Top floorplan

source $::env(FLOW_ROOT)/flow/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the synthesized netlist
# Its figures, without wires or scan, are the synthesis stage's record.
source $flow_dir/common/report.tcl
stage_report synth $synth_setup_margin

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssu_part"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 6} {
  error "floorplan: expected 6 instances of ssu_part, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set part_width [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]
puts [format "floorplan: ssu_part is %.3f x %.3f um" $part_width $part_height]

# Derive the die
# Three partitions and two channels across, two partitions and the spine up.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set column_step [snap_up [expr {$part_width + $top_channel}] $top_snap_x]
set channel [expr {$column_step - $part_width}]
if {$channel > 12.0} {
  error "floorplan: channel of $channel um is over 12 um"
}
set die_width [snap_up [expr {2 * $top_edge + 2 * $column_step + $part_width}] $top_row_pair]
set south_top [expr {$top_edge + $part_height}]
set spine_low [snap_up [expr {$south_top + $top_spine_halo}] $top_row_pair]
set spine_high [expr {$spine_low + [snap [expr {$top_spine - 2 * $top_spine_halo}] $top_row_pair]}]
set north_low [expr {$spine_high + $top_spine_halo}]
set die_height [snap_up [expr {$north_low + $part_height + $top_edge}] $top_row_pair]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, rows %.3f to %.3f um" \
  $die_width $die_height $channel $spine_low $spine_high]

# Keep rows only in the spine
# The channels and edges then hold no rows, so no cell can be placed there.
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_edge $top_edge [expr {$die_width - $top_edge}] [expr {$die_height - $top_edge}]]
source $::env(TECH_DIR)/tracks.tcl
set spine_rows 0
foreach row [$block getRows] {
  set y [expr {double([[$row getBBox] yMin]) / $dbu}]
  if {$y < $spine_low - 1e-3 || $y > $spine_high - 0.27 + 1e-3} {
    odb::dbRow_destroy $row
  } else {
    incr spine_rows
  }
}
puts "floorplan: $spine_rows rows in the spine"

# Place the partitions
# The south row keeps R0 with its pins on the north edge. The north row is
# mirrored about x so that its pins face the spine as well.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set name [$inst getName]
  if {![regexp {(\d+)$} $name -> index]} {
    error "floorplan: $name has no partition number"
  }
  set column [expr {$index % 3}]
  set x [snap [expr {$top_edge + $column * $column_step}] $top_snap_x]
  if {$index < 3} {
    set y $top_edge
    set orientation R0
  } else {
    set y $north_low
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus "FIRM"
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# Build the power grid
source $flow_dir/top/pdn.tcl

# Place the pins
source $flow_dir/top/pins.tcl

# Swap to scan flops
source $flow_dir/common/scan_swap.tcl

# Save
stage_report $stage
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
