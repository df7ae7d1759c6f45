# Clock insertion and skew

source $::env(FLOW_ROOT)/scripts/checks/open_flat.tcl
set corner [lindex $corners 0]
set limit_total 650.0
set limit_trunk 330.0
set limit_tree 300.0
set limit_skew 120.0
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "clock: FAIL $message"
}

# Find the partition's entry pins
# These are the cell inputs on the partition's core_clk port, read from its
# netlist because the flat database keeps no hierarchical pins.
set handle [open $::env(PART_NETLIST)]
set text [read $handle]
close $handle
set entry_pins {}
foreach {match instance connections} [regexp -all -inline {\n\s*\S+\s+(\S+)\s*\(([^;]*?)\);} $text] {
  foreach {pin_match pin} [regexp -all -inline {\.(\w+)\s*\(\s*core_clk\s*\)} $connections] {
    lappend entry_pins "$instance/$pin"
  }
}
puts "clock: partition entry pins $entry_pins"
if {[llength $entry_pins] == 0} {
  fail "no cell input on the partition's core_clk port"
}

# Measure the late arrival at each entry
set trunk [dict create]
if {$level eq "top"} {
  set prefixes [lmap partition $partitions {string cat $partition /}]
} else {
  set prefixes [list ""]
}
foreach prefix $prefixes {
  set arrival 0.0
  foreach pin $entry_pins {
    set found [get_pins -quiet $prefix$pin]
    if {[llength $found] == 0} {
      fail "entry pin $prefix$pin is not in the design"
      continue
    }
    set arrival [expr {max($arrival, [get_property $found arrival_max_rise])}]
  }
  dict set trunk $prefix $arrival
}

# Collect register and SRAM clock pins
set sinks [all_registers -edge_triggered -clock_pins -clock core_clk]
puts "clock: [llength $sinks] register and SRAM clock pins on core_clk at $corner"
if {[llength $sinks] == 0} {
  fail "no clock pins found"
}

# Measure insertion at every sink
set earliest 1e9
set latest -1e9
set tree [dict create]
set count [dict create]
foreach prefix $prefixes {
  dict set tree $prefix [list 1e9 -1e9]
  dict set count $prefix 0
}
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6 || $arrival < -1e6} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  set owner ""
  if {$level eq "top" && [regexp {^(u_part\d)/} $name match partition]} {
    set owner $partition/
  }
  if {![dict exists $tree $owner]} {
    dict set tree $owner [list 1e9 -1e9]
    dict set count $owner 0
  }
  lassign [dict get $tree $owner] low high
  dict set tree $owner [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  dict incr count $owner
}
if {$unclocked > 0} {
  fail "$unclocked clock pins have no clock arrival"
}

# Report each part of the tree
puts [format "clock: %-10s %7s %9s %9s %9s" group sinks entry_ps tree_ps total_ps]
dict for {owner range} $tree {
  lassign $range low high
  set sink_count [dict get $count $owner]
  if {$sink_count == 0} {
    fail "[string trimright $owner /] has no clock pins"
    continue
  }
  if {[dict exists $trunk $owner]} {
    set entry [dict get $trunk $owner]
    set depth [expr {$high - $entry}]
    puts [format "clock: %-10s %7d %9.1f %9.1f %9.1f" [expr {$owner eq "" ? "ssu_part" : [string trimright $owner /]}] \
      $sink_count $entry $depth $high]
    if {$level eq "top" && $entry > $limit_trunk} {
      fail "trunk to $owner arrives at $entry ps, over $limit_trunk ps"
    }
    if {$depth > $limit_tree} {
      fail "tree of [string trimright $owner /] is $depth ps from its pin, over $limit_tree ps"
    }
  } else {
    puts [format "clock: %-10s %7d %9s %9s %9.1f" ssu_top $sink_count - - $high]
  }
  if {$high > $limit_total} {
    fail "insertion reaches $high ps in [expr {$owner eq "" ? $level : $owner}], over $limit_total ps"
  }
}

# Report skew over all sinks
set skew [expr {$latest - $earliest}]
puts [format "clock: insertion %.1f to %.1f ps, skew %.1f ps (at most %.0f)" $earliest $latest $skew $limit_skew]
puts "clock: earliest $earliest_pin"
puts "clock: latest $latest_pin"
if {$skew > $limit_skew} {
  fail "skew $skew ps is over $limit_skew ps"
}

puts "clock: [expr {$failures ? "FAIL" : "PASS"}] $level, $failures faults"
exit [expr {$failures ? 1 : 0}]
