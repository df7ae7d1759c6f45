# Flat session of a level

source $::env(TECH_TCL)
source $::env(FLOW_SETTINGS)
set level $::env(LEVEL)
set corners $::env(CORNERS)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5}
set check_out $::env(CHECK_OUT)
set sdc_name [file rootname [file tail $::env(SDC)]]
set scratch $check_out/flat_[pid]

proc stop {message} {
  puts "check: $message"
  puts "check: FAIL $::level"
  exit 1
}

# Check that every input is there
# A missing netlist or SPEF fails the check rather than timing a bare netlist.
set inputs [list $::env(PART_NETLIST) $::env(PART_SPEF) $::env(SDC)]
if {$level eq "top"} {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "input $path is missing"
  }
}
file mkdir $check_out

# Read the kit
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $kit_liberty($corner) $kit_macro_liberty] {
    read_liberty -corner $corner $lib
  }
}

# Read the netlists
puts "check: reading $::env(PART_NETLIST)"
read_verilog $::env(PART_NETLIST)
if {$level eq "top"} {
  puts "check: reading $::env(TOP_NETLIST)"
  read_verilog $::env(TOP_NETLIST)
  # Keep the hierarchy, without which read_spef -path refuses a partition's nets
  link_design -hier ssu_top
} else {
  link_design ssu_part
}

# Read constraints on the bare clock edges
# The tree is not yet marked built, so the sign-off SDC helper gives every
# port budget its clock alone. The budgets get their reference register below,
# once the parasitics are in.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the level's own parasitics
foreach corner $corners {
  read_spef -corner $corner [expr {$level eq "top" ? $::env(TOP_SPEF) : $::env(PART_SPEF)}]
}
puts "check: [llength [get_cells -hierarchical *]] cells read flat"

# Read each partition's parasitics into its copy
# A net through a partition pin is stitched from the top's SPEF and the
# partition's, and the annotation report does not see a missing half. Each
# such net must therefore have wire after the top's SPEF if it reaches a cell
# outside the partition, and gain wire from the partition's SPEF if it reaches
# a cell inside.
proc wire_per_scene {net} {
  lmap scene [sta::scenes] {$net wire_capacitance $scene max}
}
set crossings [dict create]
if {$level eq "top"} {
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      set inside 0
      set outside 0
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        if {[string match $partition/* [get_full_name [$connected next]]]} {
          incr inside
        } else {
          incr outside
        }
      }
      $connected finish
      dict lappend crossings $partition [list [get_full_name $pin] $net $inside $outside [wire_per_scene $net]]
    }
  }
}
set boundary_faults {}
set crossing_count 0
foreach partition [dict keys $crossings] {
  set before [lmap entry [dict get $crossings $partition] {wire_per_scene [lindex $entry 1]}]
  foreach corner $corners {
    read_spef -corner $corner -path $partition $::env(PART_SPEF)
  }
  foreach entry [dict get $crossings $partition] previous $before {
    lassign $entry name net inside outside top_only
    incr crossing_count
    foreach top_wire $top_only old_wire $previous new_wire [wire_per_scene $net] scene [sta::scenes] {
      if {$outside > 0 && $top_wire <= 0} {
        lappend boundary_faults "$name has no wire in the top's SPEF at [$scene name]"
      }
      if {$inside > 0 && $new_wire <= $old_wire} {
        lappend boundary_faults "$name gains no wire from the partition's SPEF at [$scene name]"
      }
    }
  }
}
if {$level eq "top"} {
  puts "check: $crossing_count nets through partition pins, [llength $boundary_faults] faults in their parasitics"
  foreach fault [lrange $boundary_faults 0 9] {
    puts "check:   $fault"
  }
  if {[llength $boundary_faults] > 0} {
    stop "the SPEFs do not cover every net through the partition pins"
  }
}

# Sort the drivers that no SPEF covers
# The extraction writes no net that has no wire, such as an output that drives
# nothing (an unused SRAM read bit or adder output). Each net without a load is
# read from a SPEF written here with an empty network, which changes no path.
# A net with a load is left without parasitics for the check to fail, and an
# output on no net has nothing to annotate.
sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set wireless [dict create]
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  # A pin on no net gives an empty list in a hierarchical session and NULL in a flat one
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || $net eq "NULL"} {
    continue
  }
  set others 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    if {[$connected next] ne $pin} {
      incr others
    }
  }
  $connected finish
  if {$others > 0} {
    continue
  }
  set scope ""
  set local_pin $name
  set local_net [get_full_name $net]
  set head [lindex [split $name /] 0]
  if {$level eq "top" && $head in $partitions} {
    set scope $head
    set local_pin [string range $name [string length $head/] end]
    set local_net [string range $local_net [string length $head/] end]
  }
  dict lappend wireless $scope [list $local_net $local_pin]
}

# Write and read the empty networks
# Each file is named by the session's process, because the clock and timing
# checks of a level can run side by side. Names are escaped as the extraction
# escapes them, and a pin keeps its bus index.
proc spef_name {name} {
  regsub -all {\\(.)} $name {\1} plain
  regsub -all {([^A-Za-z0-9_])} $plain {\\\1}
}
set wireless_count 0
dict for {scope drivers} $wireless {
  set path ${scratch}_[expr {$scope eq "" ? $level : $scope}]_empty.spef
  set handle [open $path w]
  puts $handle "*SPEF \"ieee 1481-1999\""
  puts $handle "*DESIGN \"[expr {$scope eq "" && $level eq "top" ? "ssu_top" : "ssu_part"}]\""
  puts $handle "*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"scripts/checks/open_flat.tcl\"\n*VERSION \"\""
  puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $handle "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach driver $drivers {
    lassign $driver net pin
    set parts [split $pin /]
    set node "[join [lmap part [lrange $parts 0 end-1] {spef_name $part}] /]:[lindex $parts end]"
    puts $handle "*D_NET [spef_name $net] 0\n*CONN\n*I $node O\n*CAP\n1 $node 0\n*END\n"
    incr wireless_count
  }
  close $handle
  foreach corner $corners {
    if {$scope eq ""} {
      read_spef -corner $corner $path
    } else {
      read_spef -corner $corner -path $scope $path
    }
  }
  file delete $path
}
puts "check: $wireless_count nets without load or wire read as empty networks"

# Count port budgets from the level's own registers
# The sign-off SDC helper counts each port budget from the register whose
# clock arrival lies nearest the mean over the registers it sees. The top's
# own sign-off sees the partitions as macros, so its mean is over the top's
# registers alone, while this session also holds the 150,000 registers of
# the partitions, whose tree is deeper. The mean is therefore taken here over
# the level's own rising-edge registers (at the top none under u_partN, and
# no SRAM or clock gate), midway between early and late arrival at each
# corner, and the register nearest it at every corner becomes the reference.
set references [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$level eq "top" && [lindex [split $name /] 0] in $partitions} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    set times {}
    foreach corner $corners {
      sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
      foreach {match found early late} [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $text] {
        if {$found eq $clock_name && [string is double -strict $early] && [string is double -strict $late]} {
          dict set times $corner [expr {($early + $late) / 2 - $edge}]
        }
      }
    }
    if {[dict size $times] == [llength $corners]} {
      dict set arrivals $name [list $pin $times]
    }
  }
  if {[dict size $arrivals] == 0} {
    puts "check: $clock_name reaches no register of the $level, so its port budgets count from its edge"
    continue
  }
  set means [dict create]
  foreach corner $corners {
    set sum 0.0
    dict for {name entry} $arrivals {
      set sum [expr {$sum + [dict get [lindex $entry 1] $corner]}]
    }
    dict set means $corner [expr {$sum / [dict size $arrivals]}]
  }
  set best_name ""
  set best_off 1e30
  foreach name [lsort [dict keys $arrivals]] {
    set off 0.0
    dict for {corner time} [lindex [dict get $arrivals $name] 1] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    if {$off < $best_off} {
      set best_off $off
      set best_name $name
    }
  }
  lassign [dict get $arrivals $best_name] best_pin best_times
  dict set references $clock_name $best_pin
  foreach corner $corners {
    puts [format "check: %s at %s: mean arrival %.1f ps over %d registers of the %s, reference %.1f ps at %s" \
      $clock_name $corner [dict get $means $corner] [dict size $arrivals] $level [dict get $best_times $corner] $best_name]
  }
}

# Read back the port delays as set
set bare_sdc $scratch.bare.sdc
write_sdc -digits 6 $bare_sdc
set handle [open $bare_sdc]
set lines [split [read $handle] \n]
close $handle
file delete $bare_sdc
set delays {}
set own_references 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line match direction]} {
    continue
  }
  if {[string first " -reference_pin " $line] >= 0} {
    incr own_references
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line match clock_name] || ![dict exists $references $clock_name]} {
    continue
  }
  if {![regexp {\[get_ports \{(.+)\}\]$} $line match port]} {
    stop "cannot read the port of: $line"
  }
  lappend delays [list $direction $port $clock_name [regexp { -clock_fall} $line] $line]
}

# Set every port delay again with its reference register
# Each delay is removed first while it has no reference pin, because OpenSTA
# is unstable after an input delay with a reference pin is replaced.
foreach key [lsort -unique [lmap delay $delays {lrange $delay 0 3}]] {
  lassign $key direction port clock_name fall
  unset_${direction}_delay -clock $clock_name {*}[expr {$fall ? "-clock_fall" : ""}] [get_ports $port]
}
foreach delay $delays {
  lassign $delay direction port clock_name fall line
  set reference [dict get $references $clock_name]
  set command [string map [list { [get_ports } { -reference_pin $reference [get_ports }] $line]
  eval $command
}

# Check the constraints as timed
set timed_sdc $check_out/flat_${level}_${sdc_name}_[join $corners _].sdc
write_sdc -digits 6 $timed_sdc
set handle [open $timed_sdc]
set referenced [regexp -all -line {^set_(input|output)_delay .* -reference_pin } [read $handle]]
close $handle
if {$referenced != [llength $delays] + $own_references} {
  stop "$referenced port delays have a reference pin after setting [llength $delays]"
}
puts "check: [llength $delays] port delays count from their reference register, constraints as timed in $timed_sdc"
