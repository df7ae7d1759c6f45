# Core clock trunk

proc add_buffer {master name x y input output} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put a delay cell in front of a buffer
# The cell goes next to the buffer and takes over its input net.
proc pad_before {buffer name pad_master} {
  global block
  set input [[$buffer findITerm A] getNet]
  set middle [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $middle
  lassign [$buffer getLocation] x y
  set pad [odb::dbInst_create $block $pad_master $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $middle
  $middle setSigType CLOCK
}

# Measure the spine
set spine_low 1e9
set spine_high -1e9
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, double([[$row getBBox] yMin]) / $dbu)}]
  set spine_high [expr {max($spine_high, double([[$row getBBox] yMax]) / $dbu)}]
}
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]

# Take the partitions off the port
# The tree builder would clock them from a macro tree of its own. Their pins
# wait on nets of their own for the trunk's taps.
set port_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ssu_part"} {
    set net [odb::dbNet_create $block "core_clk_[$inst getName]"]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    lappend partition_pins $iterm
  }
}
puts "clock: [llength $partition_pins] partition clock pins taken off the port"

# Build the register trees
# With the partitions gone the tree builder balances the top's registers,
# gated or not, from the port. Their root moves onto the trunk below.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list [lsearch -all -inline $kit_cts_buffers *_L] \
  -sink_clustering_enable {*}$cts_args
set register_loads [$port_net getITerms]
set register_net [odb::dbNet_create $block core_clk_registers]
$register_net setSigType CLOCK
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}

# Lay the trunk along the middle of the spine
# It climbs from the corner pin over u_part0 on M7 and runs east past the last
# partition column with a buffer at every step.
set trunk_master [[ord::get_db] findMaster $top_trunk_buffer]
set tap_master [[ord::get_db] findMaster $top_tap_buffer]
set pad_master [[ord::get_db] findMaster $top_pad_cell]
set entry_x [lindex [pin_centre [lindex [[$block findBTerm core_clk] getBPins] 0]] 0]
set far_x $entry_x
foreach iterm $partition_pins {
  set far_x [expr {max($far_x, [lindex [pin_centre $iterm] 0])}]
}
set steps [expr {int(ceil(($far_x - $entry_x) / $top_trunk_step))}]
set trunk {}
set previous $port_net
for {set index 0} {$index <= $steps} {incr index} {
  set x [expr {$entry_x + ($far_x - $entry_x) * $index / double($steps)}]
  set y $spine_middle
  # The first buffer sits on the spine's lowest row, so that the port's own
  # driver carries the shortest climb.
  if {$index == 0} {
    set y [expr {$spine_low + 0.5}]
  }
  set net [odb::dbNet_create $block "core_clk_trunk_net_$index"]
  $net setSigType CLOCK
  lappend trunk [list [add_buffer $trunk_master "core_clk_trunk_$index" $x $y $previous $net] $x $net]
  set previous $net
}
puts "clock: trunk of [llength $trunk] buffers from x = [format %.1f $entry_x] to [format %.1f $far_x] um"

proc nearest_node {trunk x} {
  set best [lindex $trunk 0]
  foreach node $trunk {
    if {abs([lindex $node 1] - $x) < abs([lindex $best 1] - $x)} {
      set best $node
    }
  }
  return $best
}

# Hang the register tree on the trunk
# Its root takes the trunk node nearest the tree's first buffer, so that the
# trunk up to there is common to the top's registers and the partitions and
# their hold checks get the credit for it.
set tree_x [lindex [pin_centre [lindex $register_loads 0]] 0]
set root_node [nearest_node $trunk $tree_x]
set register_root [add_buffer $trunk_master core_clk_register_root [lindex $root_node 1] $spine_low \
  [lindex $root_node 2] $register_net]

# Tap the trunk for each partition
# The last trunk buffer drives the far column's pins itself, since those are
# the latest and need no delay cells.
set taps {}
set last [lindex $trunk end]
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  set node [nearest_node $trunk $x]
  if {$node eq $last} {
    set net [$iterm getNet]
    $iterm disconnect
    odb::dbNet_destroy $net
    $iterm connect [lindex $node 2]
    lappend taps [list "" $iterm]
    continue
  }
  set inside [expr {$y < $spine_middle ? $y + 2.0 : $y - 2.0}]
  set name "core_clk_tap_[[$iterm getInst] getName]"
  lappend taps [list [add_buffer $tap_master $name $x $inside [lindex $node 2] [$iterm getNet]] $iterm]
}
detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the partition taps
# Each early tap gets as many delay cells as fit into its gap to the latest,
# which leaves the taps within one cell delay of each other.
for {set round 0} {$round < 12} {incr round} {
  set arrivals {}
  foreach tap $taps {
    lappend arrivals [rise_arrival [lindex $tap 1]]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set padded 0
  set line {}
  foreach tap $taps arrival $arrivals {
    lassign $tap buffer iterm
    lappend line "[[$iterm getInst] getName] [format %.1f $arrival]"
    set count [expr {int(floor(($latest - $arrival) / $top_pad_delay))}]
    if {$buffer eq ""} {
      if {$count > 0} {
        puts [format "clock: %s is %.1f ps early and has no tap to delay" [[$iterm getInst] getName] \
          [expr {$latest - $arrival}]]
      }
      continue
    }
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_before $buffer "[$buffer getName]_pad_${round}_$pad" $pad_master
    }
    incr padded $count
  }
  puts "clock: taps round $round: [join $line {, }] ps, $padded delay cells added"
  if {!$padded} {
    break
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# Delay the top's registers to meet the partitions' registers
# Their target is the latest tap plus the partition's own insertion delay
# and the lead.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set insertion [partition_insertion $::env(PART_LIB_SS) $top_tap_slew]
for {set round 0} {$round < 12} {incr round} {
  set register_mean [mean_clock_arrival core_clk ss]
  set target [expr {$latest + $insertion + $top_register_lead}]
  puts [format "clock: registers round %d: mean %.1f ps, target %.1f ps" $round $register_mean $target]
  set gap [expr {$target - $register_mean}]
  if {$gap <= $top_register_tolerance} {
    break
  }
  set count [expr {max(1, int(floor($gap / $top_pad_delay)))}]
  for {set pad 0} {$pad < $count} {incr pad} {
    pad_before $register_root "core_clk_register_pad_${round}_$pad" $pad_master
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
