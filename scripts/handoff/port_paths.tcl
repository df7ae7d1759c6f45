# Port paths of one corner

set session $::env(PORT_SESSION)
set out $::env(PORT_PATHS)
puts "port paths: $session session, writing $out"

# Read the netlist with its wires, or the model in its wrapper
if {$session eq "netlist"} {
  source $::env(KIT_TCL)
  set corner $::env(PORT_CORNER)
  foreach lib [concat $kit_liberty($corner) $kit_macro_liberty $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(PORT_NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(PORT_SPEF)
} else {
  read_liberty $::env(PORT_MODEL)
  read_verilog $::env(PORT_NETLIST)
  link_design $::env(DESIGN)_readback
}

# Read the constraints with the port budgets at the clock pins
# The model has no registers, so budgets counted from the mean register
# arrival would differ between the sessions. Both take them from the ideal
# edge instead, and the clocks are then propagated through the tree.
set ::sdc_no_drivers 1
set ::clock_tree_built 0
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Find the worst path of each port, check and capture clock
set rows {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set done 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[incr done] % 200 == 0} {
    puts "port paths: $done ports"
  }
  if {$name in $clock_ports} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
      # A bound set without clock latency ends on no clock
      set capture [get_property $end endpoint_clock]
      set clock [expr {$capture in {NULL {}} ? "none" : [get_name $capture]}]
      set slack [get_property $end slack]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
    }
    dict for {clock slack} $worst {
      lappend rows [list $name $check $clock $slack]
    }
  }
}

# Write the table
set handle [open $out w]
puts $handle "port\tcheck\tclock\tslack_ps"
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row \t]
}
close $handle
puts "port paths: [llength $rows] rows"
