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

# Read constraints, keeping the names that match nothing
# The warnings of such names go to the stage's .sdc.rpt, and their count to
# its figures.
proc read_constraints {path} {
  global results stage
  utl::teeStringBegin
  read_sdc $path
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*WARNING.*(?:not found|does nothing).*$} $text]
  set handle [open $results/$stage.sdc.rpt w]
  puts $handle "$path: [llength $unmatched] warnings of names that match nothing"
  foreach line $unmatched {
    puts $handle $line
  }
  close $handle
  set ::sdc_unmatched [llength $unmatched]
}

# Read constraints
# clock_tree_built tells the port budgets to count from the built tree.
set ::clock_tree_built [expr {$stage in {route final views} || [string match eco* $stage]}]
read_constraints $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set wire parasitics
# A level's fit to its own extraction, where there is one, replaces the kit's
# layer values and the wire estimate.
source $::env(TECH_DIR)/layer_rc.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer $cts_clock_layer
if {[file exists $flow_dir/rc/$level.tcl]} {
  source $flow_dir/rc/$level.tcl
}
set_dont_use $kit_dont_use_pnr

# Name the delay cells
# Stages bar them from all repair but hold, because setup repair took them as
# buffers on long port wires, at about 150 ps a stage.
set delay_cells [lsearch -all -inline $kit_hold_buffers HB*]

# Pad the cells with many pins
# Rows of eight-pin and wider cells left knots of shorts that the detailed
# router could not open, so such cells keep free sites beside them.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr pins
      }
    }
    if {[$master isCore] && $pins >= $place_pad_pins} {
      lappend padded [$master getName]
    }
  }
}
if {[llength $padded]} {
  set_placement_padding -masters $padded -left $place_pad_sites -right $place_pad_sites
}

# Apply tool settings
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
