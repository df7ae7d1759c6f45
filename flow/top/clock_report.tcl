# Top clock report

# Read the clock arrival at a pin
# The mean of the early and late rising arrival at the slow corner, in ps.
proc rise_arrival {pin} {
  set text [with_output_to_variable report {report_arrival -scene ss -digits 3 $pin}]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "clock: no rising arrival of core_clk at $pin"
}

# Read the partition's insertion delay from its slow view
# The mean of its minimum and maximum clock tree path at the given clock slew.
proc partition_insertion {path slew} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "clock: no $kind in $path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set upper [lindex $slews $index]
      if {$slew <= $upper} {
        set lower [lindex $slews [expr {$index - 1}]]
        set low [lindex $values [expr {$index - 1}]]
        set high [lindex $values $index]
        set delay [expr {$low + ($high - $low) * ($slew - $lower) / ($upper - $lower)}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  return [expr {$total / 2.0}]
}

# Write the trunk and register latencies
# The partitions' registers count at their pin's arrival plus the partition's
# own insertion delay. Times are the mean of early and late at the slow corner.
proc clock_report {path} {
  global block top_tap_slew
  set insertion [partition_insertion $::env(PART_LIB_SS) $top_tap_slew]
  set lines [list [format "ssu_part insertion %.1f ps from its slow view" $insertion]]
  set all {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ssu_part"} {
      continue
    }
    set pin "[$inst getName]/core_clk"
    with_output_to_variable report {report_arrival -scene ss -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      error "clock: no arrival at $pin"
    }
    set trunk [expr {($early + $late) / 2.0}]
    lappend all [expr {$trunk + $insertion}]
    lappend lines [format "%-24s trunk %6.1f ps  registers %6.1f ps" $pin $trunk [expr {$trunk + $insertion}]]
  }
  foreach clock {core_clk fabric_clk} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks ss]} {
      lappend lines "$clock: no registers timed"
      continue
    }
    set times [lmap time [dict values [dict get $sinks ss]] {expr {$time * 1.0}}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-24s %5d registers, latency %6.1f to %6.1f ps, mean %6.1f ps, skew %6.1f ps" \
      $clock [llength $times] $low $high $mean [expr {$high - $low}]]
    if {$clock eq "core_clk"} {
      lappend all $low $high
    }
  }
  lappend lines [format "core_clk with partitions: %6.1f to %6.1f ps, skew %6.1f ps" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts "clock: $line"
  }
}
