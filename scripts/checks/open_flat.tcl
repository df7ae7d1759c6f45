# Flat session of a level

source $::env(TECH_TCL)
source $::env(FLOW_SETTINGS)
set level $::env(LEVEL)
set corners $::env(CORNERS)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5}

# Check that every input is there
# A missing netlist or SPEF fails the check rather than timing a bare netlist.
set inputs [list $::env(PART_NETLIST) $::env(PART_SPEF) $::env(SDC)]
if {$level eq "top"} {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "check: input $path is missing"
    puts "check: FAIL $level"
    exit 1
  }
}

# Read the kit
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $kit_liberty($corner) $kit_macro_liberty] {
    read_liberty -corner $corner $lib
  }
}

# Read the netlists
puts "check: reading $::env(PART_NETLIST)"
read_verilog $::env(PART_NETLIST)
if {$level eq "top"} {
  puts "check: reading $::env(TOP_NETLIST)"
  read_verilog $::env(TOP_NETLIST)
  # Keep the hierarchy, without which read_spef -path refuses a partition's nets
  link_design -hier ssu_top
} else {
  link_design ssu_part
}

# Read constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics of every copy
foreach corner $corners {
  if {$level eq "top"} {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach partition $partitions {
      read_spef -corner $corner -path $partition $::env(PART_SPEF)
    }
  } else {
    read_spef -corner $corner $::env(PART_SPEF)
  }
}
puts "check: [llength [get_cells -hierarchical *]] cells read flat"
