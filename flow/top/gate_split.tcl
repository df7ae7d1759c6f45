# Clock gate split

# Longest stretch of spine that one gate's registers may cover, in um
set top_gate_span 100.0
# Fewest loads that a copy of a gate takes
set top_gate_least 16

# Give each clock gate one copy for every stretch of spine its registers cover
# The fabric port's FIFO entries hold 221 to 256 registers each, which follow
# their pins along 330 to 380 um of the spine. With one gate an entry, the tree
# builder hangs each entry on one gated root whose first nets run 200 um and
# more; once routed, one such stage took 107 ps and put the entry's registers
# 65 ps after the rest of the top (top_trial22). A copy of the gate for each
# stretch of at most top_gate_span um, placed among its registers, moves that
# distance into the ungated tree, which the tree builder balances. Every copy
# shares the gate's clock, enable and test enable, so each register keeps its
# gating function.
proc split_clock_gates {span} {
  global dbu
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL"} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set gated [$output getNet]

    # Order the gate's loads along the spine
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set loads [lsort -real -index 0 $loads]

    # Cut the loads into stretches of at most the span
    # A stretch of fewer than top_gate_least loads joins its neighbour.
    set groups {}
    set group {}
    set start 0
    foreach load $loads {
      if {[llength $group] && [lindex $load 0] - $start > $span * $dbu} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start [lindex $load 0]
      }
      lappend group $load
    }
    lappend groups $group
    set merged {}
    foreach group $groups {
      if {[llength $merged] && ([llength $group] < $::top_gate_least || [llength [lindex $merged end]] < $::top_gate_least)} {
        lset merged end [concat [lindex $merged end] $group]
      } else {
        lappend merged $group
      }
    }
    set groups $merged
    set count [llength $groups]
    if {$count < 2} {
      continue
    }

    # One copy of the gate a stretch, among its loads
    # The first stretch keeps the gate itself.
    set name [$inst getName]
    for {set part 0} {$part < $count} {incr part} {
      set group [lindex $groups $part]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set x [expr {int($sum_x / [llength $group])}]
      set y [expr {int($sum_y / [llength $group])}]
      if {$part == 0} {
        $inst setLocation $x $y
        continue
      }
      set copy [odb::dbInst_create $block $master "${name}_split$part"]
      set net [odb::dbNet_create $block "[$gated getName]_split$part"]
      $net setSigType CLOCK
      foreach mterm [$master getMTerms] {
        set term [$mterm getName]
        set source [$inst findITerm $term]
        if {[$mterm getSigType] in {POWER GROUND} || [$source getNet] eq "NULL"} {
          continue
        }
        if {$term eq "GCLK"} {
          [$copy findITerm $term] connect $net
        } else {
          [$copy findITerm $term] connect [$source getNet]
        }
      }
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr gates
  }
  global_connect
  puts "place: $gates clock gates over $span um of spine split, $copies copies added"
}
