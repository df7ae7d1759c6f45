# Partition tap trim

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# List the delay cells in front of a tap, the nearest first
proc tap_pads {tap} {
  set pads {}
  set driver [net_driver [[$tap findITerm A] getNet]]
  while {$driver ne "NULL" && [string match "[$tap getName]_pad_*" [$driver getName]]} {
    lappend pads $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $pads
}

# Take a delay cell out, joining its loads to its input
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Trim the taps to the latest unpadded pin
# The taps were evened out on placement estimates, which rate the trunk's
# wires slower than their routes but not the delay cells, so a padded tap
# comes out late. Global routes still rate them slower, by up to half a cell
# delay against the delay cells. Each tap loses the cells that put it behind
# the latest partition pin without any, less that half.
proc trim_taps {pad_delay} {
  global block
  set padded {}
  set reference -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ssu_part"} {
      continue
    }
    set arrival [rise_arrival "[$inst getName]/core_clk"]
    set tap [net_driver [[$inst findITerm core_clk] getNet]]
    set pads {}
    if {$tap ne "NULL" && [string match core_clk_tap_* [$tap getName]]} {
      set pads [tap_pads $tap]
    }
    if {[llength $pads]} {
      lappend padded [list $inst $arrival $pads]
    } else {
      set reference [expr {max($reference, $arrival)}]
    }
  }
  if {$reference < -1e8} {
    puts "clock: every partition pin is padded, no taps trimmed"
    return 0
  }
  set removed 0
  foreach entry $padded {
    lassign $entry inst arrival pads
    set count [expr {min([llength $pads], int(ceil(($arrival - $reference) / $pad_delay + 0.5)))}]
    puts [format "clock: %s at %.1f ps against %.1f ps, %d of %d delay cells removed" [$inst getName] \
      $arrival $reference [expr {max($count, 0)}] [llength $pads]]
    for {set index 0} {$index < $count} {incr index} {
      remove_pad [lindex $pads $index]
      incr removed
    }
  }
  return $removed
}
