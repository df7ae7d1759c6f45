# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid
# Rails on M1 and M2 and straps on M5 to M7 feed the top's own cells. The
# M8 and M9 straps form the mesh under the bumps, and M9 runs the full height
# of the die across both rows of partitions.

# Line the mesh up with the bumps
# The bumps form a checkerboard centred on the die, and the strap pitch is a
# quarter of the bump pitch. With the first strap a quarter strap pitch off a
# bump column, every pad covers two straps of its own net.
proc bump_origin {length} {
  global top_bump_pitch top_bump_pad
  set count [expr {int(floor(($length - $top_bump_pad) / $top_bump_pitch)) + 1}]
  return [expr {($length - ($count - 1) * $top_bump_pitch) / 2.0}]
}
proc strap_offset {origin core_low} {
  global top_strap_pitch
  set first [expr {$origin + $top_strap_pitch / 4.0 - $core_low}]
  return [expr {$first - floor($first / $top_strap_pitch) * $top_strap_pitch}]
}
set m9_offset [strap_offset [bump_origin $die_width] $top_edge]
set m8_offset [strap_offset [bump_origin $die_height] $top_edge]

# Keep the spine's own M6 straps off its edges
# A strap along a partition's edge would sit where the wires from the
# partition pins and the south pins turn into the spine.
set m6_first [expr {$spine_low + $top_spine_pitch / 4.0 - $top_edge}]
set m6_offset [expr {$m6_first - floor($m6_first / $top_spine_pitch) * $top_spine_pitch}]
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch $top_spine_m5_pitch -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch $top_spine_pitch -offset $m6_offset
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.256 -pitch $top_spine_m7_pitch -offset 2.0
add_pdn_stripe -grid spine -layer M8 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# V6 cuts of the default array stand too close for the deck's V6 spacing.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
# V8 cuts need the wider pitch, or the layout fails the GDS wire check.
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions
# Each partition's M6 straps are its supply pins, and stacked vias join the
# M9 straps down to them wherever the two cross on one net.
# Over a partition, half the M9 straps of a net lie under no bump pad of it.
# M8 straps in the gaps between the partition's M6 strap pairs tie every M9
# strap of a net to its neighbours, so that all of them carry bump current
# down to the partition, and they leave the stacks' landings on M6 free. The
# partition's pairs repeat every 5.4 um, and the gaps' centres lie 4.485 um
# above a pair-repeat from the outline's lower edge in R0 and 3.615 um in MX,
# so each orientation has a grid of its own.
proc partition_grid {name orient gap_centre} {
  global top_part_m8_width
  define_pdn_grid -name $name -macro -cells ssu_part -orient $orient -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer M8 -width $top_part_m8_width -pitch 10.8 \
    -spacing [expr {5.4 - $top_part_m8_width}] -offset $gap_centre
  # The stack's M7 pads take the width of its cut array, and M7 may be at most
  # 0.64 um wide across its direction (M7.W.2, 1,440 markers in top_real12 at
  # five columns of cuts), so the array keeps two columns.
  add_pdn_connect -grid $name -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}
partition_grid partitions_r0 R0 4.485
partition_grid partitions_mx MX 3.615

pdngen
