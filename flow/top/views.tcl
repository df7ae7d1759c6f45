# Top views

source $::env(KIT_TCL)

# Add the partition abstract
lappend kit_macro_lefs $::env(PART_LEF)
foreach corner $kit_corners {
  set view PART_LIB_[string toupper $corner]
  if {[info exists ::env($view)]} {
    lappend kit_liberty($corner) $::env($view)
  } else {
    lappend kit_liberty($corner) $::env(PART_LIB)
  }
}
