# Scan flop swap

# Replace every plain flop by its scan twin
# DFFHQNx<n> becomes SDFHx<n>, which keeps QN, so the chains invert at every
# stage. The reset synchronizers use the asynchronous flop and stay as they are.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master_name -> drive]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  } elseif {[string match DFF* $master_name] || [string match SDF* $master_name]} {
    if {$master_name ne $kit_reset_flop} {
      error "scan: $name is a $master_name, which has no scan twin"
    }
    incr kept
  }
}
puts "scan: $swapped flops swapped to scan flops, $kept reset synchronizer flops kept"
