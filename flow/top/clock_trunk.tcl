# Core clock trunk

# Read the clock arrival at a pin
# The mean of the early and late rising arrival at the slow corner, in ps.
proc rise_arrival {pin} {
  set text [with_output_to_variable report {report_arrival -scene ss -digits 3 $pin}]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "clock: no rising arrival of core_clk at $pin"
}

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
set die_middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0}]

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
# gated or not, from the corner pin.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list [lsearch -all -inline $kit_cts_buffers *_L] \
  -sink_clustering_enable {*}$cts_args
set register_loads [$port_net getITerms]
set register_net [odb::dbNet_create $block core_clk_registers]
$register_net setSigType CLOCK
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}
set register_root [add_buffer [[ord::get_db] findMaster $top_trunk_buffer] core_clk_register_root \
  {*}[pin_centre [lindex [[$block findBTerm core_clk] getBPins] 0]] $port_net $register_net]

# Lay the trunk along the middle of the spine
# It climbs from the corner pin over u_part0 on M7 and runs east past the last
# partition column with a buffer at every step.
set trunk_master [[ord::get_db] findMaster $top_trunk_buffer]
set tap_pad [[ord::get_db] findMaster $top_tap_pad_cell]
set register_pad [[ord::get_db] findMaster $top_register_pad_cell]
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
  set net [odb::dbNet_create $block "core_clk_trunk_$index"]
  $net setSigType CLOCK
  lappend trunk [list [add_buffer $trunk_master "core_clk_trunk_$index" $x $spine_middle $previous $net] $x $net]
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

# Tap the trunk for each partition
set taps {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  set node [nearest_node $trunk $x]
  set inside [expr {$y < $spine_middle ? $y + 2.0 : $y - 2.0}]
  set name "core_clk_tap_[[$iterm getInst] getName]"
  lappend taps [list [add_buffer $trunk_master $name $x $inside [lindex $node 2] [$iterm getNet]] $iterm]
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
    set count [expr {int(floor(($latest - $arrival) / $top_tap_pad_delay))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_before $buffer "[$buffer getName]_pad_${round}_$pad" $tap_pad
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
# Their target is the latest tap plus the partition's own insertion delay.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set insertion [partition_insertion $::env(PART_LIB_SS) $top_tap_slew]
for {set round 0} {$round < 12} {incr round} {
  set register_mean [mean_clock_arrival core_clk ss]
  set target [expr {$latest + $insertion}]
  puts [format "clock: registers round %d: mean %.1f ps, target %.1f ps" $round $register_mean $target]
  set gap [expr {$target - $register_mean}]
  if {$gap <= $top_register_tolerance} {
    break
  }
  # Coarse steps with the long delay cell, the last ones with the short
  set count [expr {int(floor($gap / $top_register_pad_delay))}]
  set master $register_pad
  if {$count == 0} {
    set count [expr {max(1, int(floor($gap / $top_tap_pad_delay)))}]
    set master $tap_pad
  }
  for {set pad 0} {$pad < $count} {incr pad} {
    pad_before $register_root "core_clk_register_pad_${round}_$pad" $master
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
