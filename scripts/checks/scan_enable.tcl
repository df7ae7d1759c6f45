# Scan enable timing in shift mode

source $::env(FLOW_ROOT)/flow/common/open.tcl
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "scan_en: FAIL $message"
}

# Read the level's extraction at every corner
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} {
  puts "scan_en: FAIL $spef is missing"
  exit 1
}
foreach corner $stage_corners {
  read_spef -corner $corner $spef
}
puts "scan_en: [file tail $::env(STAGE_IN)] with $spef, constraints $::env(SDC)"

# Follow scan_en through its buffers and inverters to every load
# Each load is sorted by kind: the scan flops' SE pins, the clock gates'
# test enables and the partitions' own scan_en pins.
proc load_kind {pin} {
  global kit_scan_flop_prefix
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {$master eq "ssu_part"} {
    return partition
  }
  if {[string match ${kit_scan_flop_prefix}* $master] && $name eq "SE"} {
    return scan_flop
  }
  if {[string match ICG* $master] && $name eq "SE"} {
    return clock_gate
  }
  return other
}

set port [get_ports -quiet scan_en]
if {![llength $port]} {
  puts "scan_en: FAIL the level has no scan_en port"
  exit 1
}
set loads [dict create]
set tree_cells 0
set pending [list [get_nets -of_objects $port]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      incr tree_cells
      lappend pending [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]]
      continue
    }
    dict set loads [get_full_name $pin] [load_kind $pin]
  }
}
puts "scan_en: [dict size $loads] loads behind $tree_cells buffers and inverters"
if {![dict size $loads]} {
  fail "scan_en reaches no load"
}

# Find the worst path from scan_en to each endpoint
# One path an endpoint, setup and hold, over every corner of the session.
proc endpoint_slacks {delay} {
  set slacks [dict create]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
set setup [endpoint_slacks max]
set hold [endpoint_slacks min]
puts "scan_en: [dict size $setup] endpoints timed for setup, [dict size $hold] for hold"

# Tally each kind of load
puts [format "scan_en: %-10s %7s %7s %7s %10s %10s" kind loads setup hold "setup ps" "hold ps"]
foreach kind {scan_flop clock_gate partition other} {
  set count 0
  set setup_count 0
  set hold_count 0
  set worst_setup 1e9
  set worst_hold 1e9
  set untimed {}
  dict for {pin pin_kind} $loads {
    if {$pin_kind ne $kind} {
      continue
    }
    incr count
    if {[dict exists $setup $pin]} {
      incr setup_count
      set worst_setup [expr {min($worst_setup, [dict get $setup $pin])}]
    }
    if {[dict exists $hold $pin]} {
      incr hold_count
      set worst_hold [expr {min($worst_hold, [dict get $hold $pin])}]
    }
    if {![dict exists $setup $pin] || ![dict exists $hold $pin]} {
      lappend untimed $pin
    }
  }
  puts [format "scan_en: %-10s %7d %7d %7d %10s %10s" $kind $count $setup_count $hold_count \
    [expr {$setup_count ? [format %.1f $worst_setup] : "-"}] [expr {$hold_count ? [format %.1f $worst_hold] : "-"}]]
  if {[llength $untimed]} {
    fail "[llength $untimed] $kind loads without a setup and a hold check from scan_en, such as [lindex $untimed 0]"
  }
  if {$count == 0 && ($kind in {scan_flop clock_gate} || ($kind eq "partition" && $level eq "top"))} {
    fail "scan_en reaches no $kind"
  }
  if {$setup_count && $worst_setup < 0} {
    fail [format "setup from scan_en to a %s misses by %.1f ps" $kind [expr {-$worst_setup}]]
  }
  if {$hold_count && $worst_hold < 0} {
    fail [format "hold from scan_en to a %s misses by %.1f ps" $kind [expr {-$worst_hold}]]
  }
}

puts "scan_en: [expr {$failures ? "FAIL" : "PASS"}] $level, $failures faults"
exit [expr {$failures ? 1 : 0}]
