# Slew repair of the last ECO round, with the test inputs free
#
# Sign-off checks slews in every mode, also on the scan enable's tree, which
# the functional SDC holds at 0 and so hides from the timer: in top_real18, 21
# of the top's 28 slew misses were clock gates' SE pins and the buffers before
# them, and part_real17 left five SE pins at 325.5 ps against 320.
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

set_case_analysis 0 $test_inputs
