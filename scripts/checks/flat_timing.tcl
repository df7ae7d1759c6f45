# Flat timing across the hierarchy

source $::env(FLOW_ROOT)/scripts/checks/open_flat.tcl
set mode $::env(MODE)
set failures 0

# Check that every net has parasitics
# A driver without them, or with loads that its SPEF net does not reach, is
# timed with no wire, so either one fails. Only an output on no net is let by.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation match partial]} {
  incr failures
  puts "timing: FAIL cannot read the parasitic annotation report"
  set unannotated 0
  set partial 0
}
set open_outputs 0
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
puts "timing: $wireless_count nets without wire read as empty networks, $open_outputs outputs on no net"
puts "timing: [llength $missing] drivers of a net without parasitics, $partial partly without"
if {[llength $missing] > 0 || $partial > 0 || $unannotated != [llength $missing] + $open_outputs} {
  incr failures
  puts "timing: FAIL not every net has parasitics"
  foreach name [lrange $missing 0 9] {
    puts "timing:   $name"
  }
}

# Check each corner and check type
# Setup is judged at the slow corner only, hold at every corner read.
puts [format "timing: %-6s %-6s %-5s %10s %12s" mode check corner wns_ps tns_ps]
foreach corner $corners {
  foreach {check min_max} {setup max hold min} {
    if {$check eq "setup" && $corner ni $setup_corners} {
      continue
    }
    set wns [worst_slack -$min_max -corner $corner]
    set tns [total_negative_slack -$min_max -corner $corner]
    puts [format "timing: %-6s %-6s %-5s %10.1f %12.1f" $mode $check $corner $wns $tns]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
      incr failures
      puts "timing: FAIL no constrained $check path at $corner"
    } elseif {$wns < 0} {
      incr failures
      puts [format "timing: FAIL %s slack %.1f ps at %s" $check $wns $corner]
      report_checks -path_delay $min_max -corner $corner -group_path_count 3 -digits 1 -format end
    }
  }
}

# Report the worst port paths
# These are the figures to hold against the top's own sign-off run.
set port_sides [list from [all_inputs -no_clocks] to [all_outputs]]
foreach corner $corners {
  foreach {check min_max} {setup max hold min} {
    if {$check eq "setup" && $corner ni $setup_corners} {
      continue
    }
    foreach {side ports} $port_sides {
      set paths [find_timing_paths -$side $ports -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts [format "timing: port   %-6s %-5s %-4s %10s" $check $corner $side none]
        continue
      }
      set path [lindex $paths 0]
      puts [format "timing: port   %-6s %-5s %-4s %10.1f  %s to %s" $check $corner $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Show the worst setup path
report_checks -path_delay max -corner [lindex $setup_corners 0] -digits 1 -fields {slew} > $check_out/flat_$level\_$mode.paths.rpt
puts "timing: worst setup path in $check_out/flat_$level\_$mode.paths.rpt"

puts "timing: [expr {$failures ? "FAIL" : "PASS"}] $level $mode, $failures faults"
exit [expr {$failures ? 1 : 0}]
