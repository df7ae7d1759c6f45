# Estimated against extracted parasitics

source $::env(FLOW_ROOT)/flow/common/open.tcl
set_thread_count $::env(CHECK_THREADS)

# Try a fitted file before the flow takes it up
# The trial is sourced after the session's own wire values, so that its
# set_wire_rc lines stand. A file without them gets the wire values copied
# again from its layers, because set_wire_rc -layer copies them only when it
# is called. A relative name is taken from the repository, because the check
# runs in its own folder.
if {[info exists ::env(RC_TRIAL)] && $::env(RC_TRIAL) ne ""} {
  set trial [file join $::env(FLOW_ROOT) $::env(RC_TRIAL)]
  puts "rc: layer RC from $trial"
  source $trial
  set handle [open $trial]
  set trial_text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_wire_rc } $trial_text]} {
    set_wire_rc -signal -layer M3
    set_wire_rc -clock -layer $cts_clock_layer
  }
}
set check_out $::env(CHECK_OUT)
set corner_name [lindex $setup_corners 0]
set corner [sta::find_corner $corner_name]
set limit_capacitance 0.05
set limit_slack 15.0
set path_count 100
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "rc: FAIL $message"
}

# Sum wire and pin capacitance of every net
proc net_capacitance {corner} {
  set wire 0.0
  set total 0.0
  foreach net [get_nets -hierarchical *] {
    set wire [expr {$wire + [$net wire_capacitance $corner max]}]
    set total [expr {$total + [$net capacitance $corner max]}]
  }
  return [list $wire $total]
}

# Record the setup slack of every endpoint
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# Record slack, arrival and capture clock of the worst path to each endpoint, in ps
# An endpoint can close paths of several groups, so only its first path in
# slack order is kept.
proc path_times {corner_name count} {
  set times [dict create]
  foreach path [find_timing_paths -path_delay max -corner $corner_name -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $times $pin]} {
      dict set times $pin [list [get_property $path slack] [expr {[$path data_arrival_time] * 1e12}] \
        [expr {[$path target_clk_arrival] * 1e12}]]
    }
  }
  return $times
}

# Write the wire values of the estimate, in kohm and fF per um
set signal_resistance [expr {[est::wire_signal_resistance $corner] * 1e-9}]
set signal_capacitance [expr {[est::wire_signal_capacitance $corner] * 1e9}]
set clock_resistance [expr {[est::wire_clk_resistance $corner] * 1e-9}]
set clock_capacitance [expr {[est::wire_clk_capacitance $corner] * 1e9}]
set handle [open $check_out/$level.wire_rc.txt w]
puts $handle "corner $corner_name"
puts $handle [format "signal %.6E %.6E" $signal_resistance $signal_capacitance]
puts $handle [format "clock %.6E %.6E" $clock_resistance $clock_capacitance]
close $handle
puts [format "rc: wire values signal R %.4g C %.4g, clock R %.4g C %.4g per um" \
  $signal_resistance $signal_capacitance $clock_resistance $clock_capacitance]

# Estimate from placement with the flow's layer RC
# The top's stages price the port wires over u_part1 as M7, so the estimate
# here does too. The written file holds the mean-value estimate only.
estimate_parasitics -placement -spef_file $check_out/$level.estimate.spef
set port_wires $::env(FLOW_ROOT)/flow/$level/port_wires.tcl
if {[file exists $port_wires]} {
  source $port_wires
  price_port_wires
}
lassign [net_capacitance $corner] estimated_wire estimated_total
set estimated_slacks [endpoint_slacks]
set estimated_times [path_times $corner_name 5000]
puts [format "rc: estimate   wire %.2f pF, total %.2f pF, %d endpoints timed" \
  [expr {$estimated_wire * 1e12}] [expr {$estimated_total * 1e12}] [dict size $estimated_slacks]]

# Estimate from the global routes for comparison
# The routed stages repair on this estimate. Its figures are shown, not judged.
set routed_estimate [expr {![catch {estimate_parasitics -global_routing} message]}]
if {$routed_estimate} {
  lassign [net_capacitance $corner] routed_wire routed_total
  set routed_slacks [endpoint_slacks]
  puts [format "rc: global-route estimate wire %.2f pF, total %.2f pF" [expr {$routed_wire * 1e12}] [expr {$routed_total * 1e12}]]
} else {
  puts "rc: note no global-route estimate ($message)"
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $check_out/$level.spef
foreach name $stage_corners {
  read_spef -corner $name $check_out/$level.spef
}
lassign [net_capacitance $corner] extracted_wire extracted_total
puts [format "rc: extracted wire %.2f pF, total %.2f pF" [expr {$extracted_wire * 1e12}] [expr {$extracted_total * 1e12}]]
if {$extracted_total <= 0} {
  fail "extraction gave no capacitance"
} else {
  set error [expr {($estimated_total - $extracted_total) / $extracted_total}]
  set wire_error [expr {$extracted_wire > 0 ? ($estimated_wire - $extracted_wire) / $extracted_wire : 0}]
  puts [format "rc: total capacitance %+.2f%% of extracted (at most %.0f%%), wire alone %+.2f%%" \
    [expr {100 * $error}] [expr {100 * $limit_capacitance}] [expr {100 * $wire_error}]]
  if {abs($error) > $limit_capacitance} {
    fail [format "estimated total capacitance is %+.2f%% of extracted" [expr {100 * $error}]]
  }
  if {$routed_estimate} {
    puts [format "rc: global-route estimate total capacitance %+.2f%% of extracted" \
      [expr {100 * ($routed_total - $extracted_total) / $extracted_total}]]
  }
}

# Compare the worst paths
set extracted_times [path_times $corner_name $path_count]
set worst [lrange [dict keys $extracted_times] 0 [expr {$path_count - 1}]]
if {[llength $worst] < $path_count} {
  puts "rc: note only [llength $worst] endpoints have setup paths"
}
if {[llength $worst] == 0} {
  fail "no setup paths to compare"
}

# List each endpoint with the shares of arrival and capture clock
# A positive delta means the estimate was optimistic. The arrival and clock
# columns hold a dash where the endpoint was not among the estimate's worst.
set within 0
set largest 0.0
set largest_pin ""
set routed_largest 0.0
set handle [open $check_out/$level.slack.txt w]
puts $handle [format "%10s %10s %8s %8s %8s %8s  %s" estimate_ps extracted_ps delta_ps arrival clock routed endpoint]
foreach pin $worst {
  set extracted [lindex [dict get $extracted_times $pin] 0]
  if {[dict exists $estimated_slacks $pin]} {
    set estimated [dict get $estimated_slacks $pin]
  } elseif {[dict exists $estimated_times $pin]} {
    set estimated [lindex [dict get $estimated_times $pin] 0]
  } else {
    fail "endpoint $pin has no estimated slack"
    continue
  }
  set delta [expr {$estimated - $extracted}]
  set arrival_delta -
  set clock_delta -
  if {[dict exists $estimated_times $pin] && [dict exists $extracted_times $pin]} {
    lassign [dict get $estimated_times $pin] - estimated_arrival estimated_clock
    lassign [dict get $extracted_times $pin] - extracted_arrival extracted_clock
    set arrival_delta [format "%+.1f" [expr {$extracted_arrival - $estimated_arrival}]]
    set clock_delta [format "%+.1f" [expr {$estimated_clock - $extracted_clock}]]
  }
  set routed_delta -
  if {$routed_estimate && [dict exists $routed_slacks $pin]} {
    set routed_delta [expr {[dict get $routed_slacks $pin] - $extracted}]
    if {abs($routed_delta) > abs($routed_largest)} {
      set routed_largest $routed_delta
    }
    set routed_delta [format "%+.1f" $routed_delta]
  }
  puts $handle [format "%10.1f %10.1f %+8.1f %8s %8s %8s  %s" $estimated $extracted $delta $arrival_delta $clock_delta \
    $routed_delta $pin]
  if {abs($delta) > abs($largest)} {
    set largest $delta
    set largest_pin $pin
  }
  if {abs($delta) <= $limit_slack} {
    incr within
  }
}
close $handle
puts [format "rc: worst %d paths, slack estimate minus extracted at most %+.1f ps at %s (at most %.0f ps), %d within" \
  [llength $worst] $largest $largest_pin $limit_slack $within]
if {$routed_estimate} {
  puts [format "rc: global-route estimate minus extracted at most %+.1f ps on the same paths" $routed_largest]
}
puts "rc: each path in $check_out/$level.slack.txt"
if {abs($largest) > $limit_slack} {
  fail [format "slack differs by %+.1f ps at %s" $largest $largest_pin]
}

puts "rc: [expr {$failures ? "FAIL" : "PASS"}] $level, $failures faults"
exit [expr {$failures ? 1 : 0}]
