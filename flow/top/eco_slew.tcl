# Slew repair of the top's second ECO round
#
# Sourced by flow/common/eco.tcl inside the round's incremental global route,
# on the extraction of the shift round. Sign-off checks slews in every mode,
# also on the scan enable's tree, which the functional SDC holds at 0 and so
# hides from the timer: in top_real18, 21 of its 28 slew misses were clock
# gates' SE pins and the buffers before them. The others were long spine
# nets that the first round's repair had priced on global routes, and two
# input ports whose wires detour round the M6-to-M9 stacks over a partition.
#
# The round lifts the case on the test inputs, picks the nets with a load
# pin over the limit less a margin, and repairs only those: every other net
# is held by dont_touch for the call. A repair of all nets at 30% touched 681
# nets and cost 91 ps of setup on cross-spine paths once routed (t19try).

# A pin counts from this share of its limit
set late_slew_share 0.9
# The repair aims this far under the limit, for the new wires' estimate
set late_slew_margin 25

set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs

# The limit, from the violators' report
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set limit ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line all pin pin_limit slew]} {
    set limit $pin_limit
    break
  }
}

set cell_nets {}
set port_nets {}
if {$limit ne ""} {
  set floor [expr {$limit * $late_slew_share}]
  set names [dict create]
  foreach pin [get_pins -hierarchical -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $floor} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict set names [get_full_name $net] 1
  }
  foreach name [dict keys $names] {
    if {[llength [get_ports -quiet -of_objects [get_nets $name]]]} {
      lappend port_nets $name
    } else {
      lappend cell_nets $name
    }
  }
}
puts "eco: slews over [format %.0f [expr {$limit eq "" ? 0 : $floor}]] on [llength $cell_nets] cell nets and\
  [llength $port_nets] port nets: [lrange [concat $cell_nets $port_nets] 0 9]"

# Repair the cells' nets alone
if {[llength $cell_nets]} {
  set targets [dict create]
  foreach name $cell_nets {
    dict set targets $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $targets [$net getName]] || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -slew_margin $late_slew_margin -cap_margin $late_slew_margin {*}$repair_args
  foreach net $held {
    $net setDoNotTouch 0
  }
}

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

set_case_analysis 0 $test_inputs
