# Port cells of the top's last ECO round
#
# Sourced by flow/common/eco.tcl after flow/common/eco_slew.tcl, which leaves
# the port nets over the slew floor in port_nets. Of the top's slew misses in
# top_real18, two were input ports whose wires detour round the M6-to-M9
# stacks over a partition, and long spine nets that the first round's repair
# had priced on global routes.

# Move port cells above their pins
# A port's own cell placed along the spine from its pin adds that run, and the
# jogs to reach it, on the lower layers to a wire that is already near the
# limit (fab_in_data[186] in top_real21: its buffer 9.6 um off, 300 um of
# wire with 75 um below M7, and 456 ps of slew at sign-off).
# Legalizing then places the cell at the nearest free site.
set port_cell_reach 5.0
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach name $port_nets {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set pin_box [[lindex [$net getBTerms] 0] getBBox]
  set cell_box [$inst getBBox]
  set offset [expr {([$pin_box xMin] + [$pin_box xMax] - [$cell_box xMin] - [$cell_box xMax]) / 2}]
  if {abs($offset) <= $port_cell_reach * $dbu} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round(double($offset) / $site_width) * $site_width}] $y
  puts [format "eco: %s moved %.1f um to the pin of %s" [$inst getName] [expr {double($offset) / $dbu}] $name]
}

# Port nets route again without the spaced rule
# Their drivers are the SDC's and the wire over the partition takes no
# buffer; the spaced rule bars the tracks beside the stacks' M7 pads, which
# is where these wires turn away.
foreach name $port_nets {
  set net [$block findNet $name]
  $net setNonDefaultRule NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend ::late_reroute $name
}

