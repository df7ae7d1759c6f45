# Scan chain stitch

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${kit_scan_flop_prefix}* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan: $flop_count scan flops for $scan_chains chains"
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

# Free the scan outputs from their ties
# The source ties scan_out low. The tie cells go, and each port is driven by
# the last flop of its chain.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Order the flops by place
# Each chain takes a vertical band of equal count, runs south along its west
# half and returns north along its east half, so that both ends lie near the
# scan pins on the spine edge.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double($flop_count) / $scan_chains))}]
set scan_enable [port_net $block scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $band $half end]]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry [concat $down $up] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $block $inst]
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts "scan: chain $chain has [llength $band] flops"
}
puts "scan: $flop_count flops in $scan_chains chains"
