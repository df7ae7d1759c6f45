# Estimated against extracted parasitics

source $::env(FLOW_ROOT)/flow/common/open.tcl
set_thread_count $::env(CHECK_THREADS)

# Try a fitted layer RC before the flow takes it up
# set_wire_rc copies a layer's values when it is called, so it is repeated
# here with the session's layers.
if {[info exists ::env(RC_TRIAL)] && $::env(RC_TRIAL) ne ""} {
  puts "rc: layer RC from $::env(RC_TRIAL)"
  source $::env(RC_TRIAL)
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer $cts_clock_layer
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

# Estimate from placement with the flow's layer RC
estimate_parasitics -placement
lassign [net_capacitance $corner] estimated_wire estimated_total
set estimated_slacks [endpoint_slacks]
foreach path [find_timing_paths -path_delay max -corner $corner_name -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  dict set estimated_slacks [get_full_name $pin] [get_property $path slack]
}
puts [format "rc: estimate   wire %.2f pF, total %.2f pF, %d endpoints timed" \
  [expr {$estimated_wire * 1e12}] [expr {$estimated_total * 1e12}] [dict size $estimated_slacks]]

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
}

# Compare the worst paths
set worst {}
foreach path [find_timing_paths -path_delay max -corner $corner_name -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[lsearch -exact $worst $pin] < 0} {
    lappend worst $pin
  }
}
set worst [lrange $worst 0 [expr {$path_count - 1}]]
if {[llength $worst] < $path_count} {
  puts "rc: note only [llength $worst] endpoints have setup paths"
}
if {[llength $worst] == 0} {
  fail "no setup paths to compare"
}
set largest 0.0
set largest_pin ""
set handle [open $check_out/$level.slack.txt w]
puts $handle [format "%10s %10s %8s  %s" estimate_ps extracted_ps delta_ps endpoint]
foreach pin $worst {
  set object [get_pins -quiet $pin]
  if {[llength $object] == 0} {
    set object [get_ports $pin]
  }
  set extracted [get_property $object slack_max]
  if {![dict exists $estimated_slacks $pin]} {
    fail "endpoint $pin has no estimated slack"
    continue
  }
  set estimated [dict get $estimated_slacks $pin]
  set delta [expr {$estimated - $extracted}]
  puts $handle [format "%10.1f %10.1f %+8.1f  %s" $estimated $extracted $delta $pin]
  if {abs($delta) > abs($largest)} {
    set largest $delta
    set largest_pin $pin
  }
}
close $handle
puts [format "rc: worst %d paths, slack estimate minus extracted at most %+.1f ps at %s (at most %.0f ps)" \
  [llength $worst] $largest $largest_pin $limit_slack]
puts "rc: each path in $check_out/$level.slack.txt"
if {abs($largest) > $limit_slack} {
  fail [format "slack differs by %+.1f ps at %s" $largest $largest_pin]
}

puts "rc: [expr {$failures ? "FAIL" : "PASS"}] $level, $failures faults"
exit [expr {$failures ? 1 : 0}]
