# Top picture

source $::env(TECH_TCL)

# Read the layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells and partitions under the mesh
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1400 {*}$options $::env(IMAGE)

# Draw the middle of the spine at cell scale
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low 1e9
set high -1e9
foreach row [$block getRows] {
  set low [expr {min($low, double([[$row getBBox] yMin]) / $dbu)}]
  set high [expr {max($high, double([[$row getBBox] yMax]) / $dbu)}]
}
set middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0}]
set area [list [expr {$middle - 60}] [expr {$low - 6}] [expr {$middle + 60}] [expr {$high + 6}]]
save_image -width 1400 -area $area {*}$options [file rootname $::env(IMAGE)]_spine.png
