# Session set-up

source $::env(TECH_TCL)
source $::env(FLOW_SETTINGS)
set design $::env(DESIGN)
set level $::env(LEVEL)
set results $::env(RESULTS)
set stage $::env(STAGE)
set flow_dir $::env(FLOW_ROOT)/flow
set_thread_count $threads
file mkdir $results

# Read the technology
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}

# Read the slow and fast corners, or the one corner of a view
if {[info exists ::env(VIEW_CORNER)]} {
  set stage_corners [list $::env(VIEW_CORNER)]
} else {
  set stage_corners [lsort -unique [concat $setup_corners $hold_corners]]
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach lib [concat $kit_liberty($corner) $kit_macro_liberty] {
    read_liberty -corner $corner $lib
  }
}

# Read the design
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Read constraints
# clock_tree_built tells the port budgets to count from the built tree.
set ::clock_tree_built [expr {$stage in {route final views}}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set wire parasitics
source $::env(TECH_DIR)/layer_rc.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer $cts_clock_layer
set_dont_use $kit_dont_use_pnr

# Apply tool settings
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
