# Scan chain order by clock leaf

# Walk each chain from its scan input
# Repair may have put buffers between a flop and the next one's SI. They are
# walked through and collected, since the chain no longer needs them once it
# is stitched again. Where the walk stops early, the last flop found keeps its
# place and its old links, so the rest of the chain stays as it was.
proc next_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] {}]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isCore]
        || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set found [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    if {[llength $found]} {
      return [list [lindex $found 0] [concat $inst [lindex $found 1]]]
    }
  }
  return {}
}
proc chain_flops {block chain} {
  set flops {}
  set buffers {}
  set seen [dict create]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set found [next_flop $net 10]
    if {[llength $found] == 0 || [dict exists $seen [lindex $found 0]]} {
      break
    }
    lassign $found inst path
    dict set seen $inst 1
    lappend flops $inst
    lappend buffers {*}$path
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops $buffers]
}

# Group the flops of each chain by clock net
# Neighbours on one leaf share their whole clock path, so the early and late
# derates cancel on their hold check. Across leaves they do not, and most
# links then need a hold buffer. Groups follow one another in the order in
# which the placed chain first reaches them. The first and last flops stay
# where they are, so the paths from and to the scan ports are kept.
proc leaf_crossings {flops} {
  set count 0
  set previous ""
  foreach inst $flops {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $clock ne $previous} {
      incr count
    }
    set previous $clock
  }
  return $count
}
set links 0
set removed 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [chain_flops $block $chain] flops buffers
  if {[llength $flops] < 3} {
    continue
  }
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat [lindex $flops 0] {*}[dict values $groups] [lindex $flops end]]
  incr crossings_before [leaf_crossings $flops]
  incr crossings_after [leaf_crossings $ordered]
  incr links [llength $ordered]
  puts "scan: chain $chain ordered over [llength $ordered] flops"

  # Stitch the chain again in the new order
  set previous [lindex $ordered 0]
  foreach inst [lrange $ordered 1 end] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    set previous $inst
  }

  # Remove the buffers that now drive nothing
  foreach inst [lreverse $buffers] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "scan: $links flops, $crossings_before links between clock leaves before and $crossings_after after"
puts "scan: $removed buffers of the old order removed"
