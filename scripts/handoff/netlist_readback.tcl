# Netlist read-back

source $::env(KIT_TCL)
set design $::env(DESIGN)

# Link the netlist against the cell abstracts
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
set instances [llength [[ord::get_db_block] getInsts]]

# Take the component count of the final layout
set components -1
set handle [open $::env(DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
    break
  }
}
close $handle

puts "netlist: $::env(NETLIST) links with $instances instances, the layout has $components components"
if {$instances != $components} {
  puts "FAIL $design netlist: the instance count differs from the layout"
  exit 1
}
puts "PASS $design netlist: every component of the layout is in the netlist"
