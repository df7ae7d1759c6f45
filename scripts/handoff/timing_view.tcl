# Timing view of one corner

source $::env(KIT_TCL)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

# Read the kit and the hardened blocks at this corner alone
# With a second corner loaded the model takes slow delays into a fast view.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
define_corners $corner
foreach lib [concat $kit_liberty($corner) $kit_macro_liberty $::env(BLOCK_LIBS)] {
  read_liberty -corner $corner $lib
}

# Read the layout, its constraints and its extraction
# The constraints are a copy without driving cells, so that the unit's own
# drivers count and no slow cell is named in a fast view.
read_db $::env(LAYOUT)
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# Write the view
write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
