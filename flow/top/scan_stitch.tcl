# Top scan chains

# Chains 48 to 53 take the core_clk flops, chains 54 and 55 the fabric_clk
# flops. The partitions' chains 0 to 47 are wired straight through in the source.
set chain_plan {core_clk {48 6} fabric_clk {54 2}}

# Find the clock port behind a clock pin
# Before the tree a flop's clock comes from the port or from a clock gate.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [clock_root [$pin getNet]]
      }
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set by_name [dict create]
set units [dict create]
foreach inst [$block getInsts] {
  if {[string match ${kit_scan_flop_prefix}* [[$inst getMaster] getName]]} {
    dict set by_name [$inst getName] $inst
  }
}
dict for {name inst} $by_name {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $clock]} {
    error "scan: $name is clocked from '$clock', which has no chains"
  }

  # Keep each synchronizer's stages next to each other
  # A first stage may feed only its second stage, so the chain runs from one
  # to the other and never ends on a first stage.
  if {[string match *.stage2* $name]} {
    continue
  }
  set members [list $inst]
  set anchor $inst
  if {[string match *.stage1* $name]} {
    set partner [string map {.stage1 .stage2} $name]
    if {[dict exists $by_name $partner]} {
      set anchor [dict get $by_name $partner]
      lappend members $anchor
    }
  }
  lassign [$anchor getLocation] x y
  dict lappend units $clock [list $members $x $y]
}
dict for {name inst} $by_name {
  if {[string match *.stage2* $name]} {
    set first [string map {.stage2 .stage1} $name]
    if {![dict exists $by_name $first]} {
      lassign [$inst getLocation] x y
      dict lappend units [clock_root [[$inst findITerm CLK] getNet]] [list [list $inst] $x $y]
    }
  }
}

# Free the scan outputs from their ties
# The source drives the top's own scan outputs low through buffers from one
# tie cell. The buffers go, and the tie cell if nothing else uses it.
dict for {clock plan} $chain_plan {
  lassign $plan first count
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $bterm disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match TIE* $master_name]} {
        odb::dbInst_destroy $inst
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
          set tie [[lindex [$input_net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0} {
          odb::dbNet_destroy $input_net
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitch each clock's flops in bands along the spine
# A chain takes a band of equal count, runs east along the south half of the
# spine and returns west along the north half, so both ends are at its west end.
set scan_enable [port_net $block scan_en]
set spine_middle [expr {($spine_low + $spine_high) / 2.0 * $dbu}]
set stitched 0
dict for {clock plan} $chain_plan {
  lassign $plan first count
  set clock_units [lsort -integer -index 1 [dict get $units $clock]]
  set per_chain [expr {int(ceil(double([llength $clock_units]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set band [lrange $clock_units [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set out {}
    set back {}
    foreach unit $band {
      if {[lindex $unit 2] < $spine_middle} {
        lappend out $unit
      } else {
        lappend back $unit
      }
    }
    set order [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]]
    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0
    foreach unit $order {
      foreach inst [lindex $unit 0] {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [output_net $block $inst]
        incr length
      }
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    incr stitched $length
    puts "scan: chain $chain on $clock has $length flops"
  }
}
puts "scan: $stitched of [dict size $by_name] scan flops stitched"
if {$stitched != [dict size $by_name]} {
  error "scan: [expr {[dict size $by_name] - $stitched}] scan flops left out of the chains"
}
