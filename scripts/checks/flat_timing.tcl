# Flat timing across the hierarchy

source $::env(FLOW_ROOT)/scripts/checks/open_flat.tcl
set mode $::env(MODE)
set failures 0

# Count drivers without parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation }
puts "timing: [join [split [string trim $annotation] \n] {, }]"
if {[regexp {Found (\d+) partially unannotated} $annotation match partial] && $partial > 0} {
  incr failures
  puts "timing: FAIL $partial drivers are partly without parasitics, so the SPEF does not match the netlist"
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
      puts "timing: FAIL $check slack $wns ps at $corner"
      report_checks -path_delay $min_max -corner $corner -group_path_count 3 -digits 1 -format end
    }
  }
}

# Show the worst setup path
report_checks -path_delay max -corner [lindex $setup_corners 0] -digits 1 -fields {slew} > $::env(CHECK_OUT)/flat_$level\_$mode.paths.rpt
puts "timing: worst setup path in $::env(CHECK_OUT)/flat_$level\_$mode.paths.rpt"

puts "timing: [expr {$failures ? "FAIL" : "PASS"}] $level $mode, $failures faults"
exit [expr {$failures ? 1 : 0}]
