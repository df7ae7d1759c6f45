# Hand-off netlists and abstract

source $::env(KIT_TCL)
set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Name the physical-only cells
# Fill, decap and tap cells have no signal pin, which is how they are told
# from the logic here.
set physical {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {$name in $physical || [$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
set physical [lsort $physical]
puts "views: physical-only cells [join $physical {, }]"

# Write the netlists
write_verilog $out/${design}_physical.v
write_verilog -remove_cells $physical $out/$design.v
puts "views: wrote $out/${design}_physical.v and $out/$design.v"

# Write the abstract of a level that has none
# The supply pins of the saved layout are short stubs at the die edge, so
# each pin takes every strap of its net on the top supply layer before the
# abstract is written, to give the bumps above it their landing.
if {[info exists ::env(ABSTRACT)]} {
  set supply [lindex $kit_power_layers($::env(LEVEL)) end]
  set layer [[$block getTech] findLayer $supply]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "views: $name has no strap on $supply"
    }
    puts "views: $name pin takes $straps straps on $supply"
  }
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
}
