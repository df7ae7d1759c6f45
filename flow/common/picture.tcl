# Layout picture

source $::env(TECH_TCL)

# Read the layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Drop the power grid, which would hide the cells
# The display controls serve only the interactive viewer, so the grid is
# taken out of this session's copy of the layout.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Save the picture
save_image -width 1200 $::env(IMAGE)
