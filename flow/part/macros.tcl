# Partition outline and macro columns

# Find the macros by master
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $kit_macro_masters} {
    dict lappend found $master [$inst getName]
  }
}
foreach master $kit_macro_masters {
  if {![dict exists $found $master]} {
    error "macros: no instance of $master"
  }
  dict set found $master [lsort -dictionary [dict get $found $master]]
}
set banks_low [dict get $found fakeram_256x128]
set banks_high [dict get $found fakeram_256x64]
set buffers [dict get $found fakeram7_64x256]
if {[llength $banks_low] != 4 || [llength $banks_high] != 4 || [llength $buffers] != 3} {
  error "macros: expected 4 + 4 banks and 3 buffers, found [llength $banks_low] + [llength $banks_high] and [llength $buffers]"
}

# Form the columns
# Sorted by name, the n-th bank of each size belongs to direction n, and a
# direction's two banks stack into one column. Pins sit on the west edge in R0
# and on the east edge in MY. Stacked SRAMs stand part_stack_gap apart,
# because a wire to the lowest pin of the upper one otherwise breaks M4
# spacing to the obstruction of the lower one.
proc master_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc column {name insts orient} {
  global part_stack_gap
  set width 0.0
  set height [expr {-$part_stack_gap}]
  foreach inst $insts {
    lassign [master_size $inst] inst_width inst_height
    set width [expr {max($width, $inst_width)}]
    set height [expr {$height + $inst_height + $part_stack_gap}]
  }
  dict create name $name insts $insts orient $orient width $width height $height
}
set columns [list \
  [column bank0 [list [lindex $banks_low 0] [lindex $banks_high 0]] MY] \
  [column bank1 [list [lindex $banks_low 1] [lindex $banks_high 1]] R0] \
  [column bank2 [list [lindex $banks_low 2] [lindex $banks_high 2]] MY] \
  [column buffers $buffers R0] \
  [column bank3 [list [lindex $banks_low 3] [lindex $banks_high 3]] R0]]

# Derive the outline
# The core holds the macros and the grown cell area at the target
# utilization, which counts the halos as free area. Its height is the row
# count, from the tallest column with its escape and far halo up, at which
# three partitions and two channels across, two partitions and the spine up
# come closest to the die aspect.
set row_height 0.27
set x_grid 0.432
set column_height 0.0
set column_width 0.0
foreach column $columns {
  set column_height [expr {max($column_height, [dict get $column height])}]
  set column_width [expr {$column_width + [dict get $column width]}]
}
set logic_area [expr {$cell_area * $part_cell_growth / $part_utilization}]
set needed [expr {$macro_area + $logic_area}]
set margin $part_core_margin
set least_rows [expr {int(ceil(($column_height + $part_escape + $part_far_halo) / (2 * $row_height)))}]
set best_error 1e9
for {set rows $least_rows} {$rows <= 2 * $least_rows} {incr rows} {
  set height [expr {$rows * 2 * $row_height}]
  set width [expr {ceil($needed / $height / $x_grid) * $x_grid}]
  set die_across [expr {3 * ($width + 2 * $margin) + 2 * $top_channel + 2 * $top_edge}]
  set die_up [expr {2 * ($height + 2 * $margin) + $top_spine + 2 * $top_edge}]
  set error [expr {abs($die_across / $die_up - $part_die_aspect)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
    set die_aspect [expr {$die_across / $die_up}]
  }
}
set logic_width [expr {$core_width - $column_width - $part_macro_gap}]
if {$logic_width < 12 * $part_pin_halo} {
  error "macros: logic regions of [format %.1f $logic_width] um are too narrow"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "macros: %.0f um2 of macros and %.0f um2 of logic at %.0f%%" \
  $macro_area $logic_area [expr {100 * $part_utilization}]]
puts [format "macros: core %.3f x %.3f um, die %.3f x %.3f um, %.1f um of logic width, %.1f um band, unit aspect %.3f" \
  $core_width $core_height $die_width $die_height $logic_width \
  [expr {$core_height - $column_height - $part_far_halo}] $die_aspect]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TECH_DIR)/tracks.tcl

# Share the logic width among the regions
# The west and east regions hold the logic of the banks whose pins face them,
# and the middle region the rest, with the engine. Each region is as wide as
# its share of the registers, and at least part_region_min wide.
set registers [dict create west 0 middle 0 east 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set region middle
  set name [string map {\\ ""} [$inst getName]]
  foreach {side prefixes} $part_region_members {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set region $side
      }
    }
  }
  dict incr registers $region
}
set register_total [expr {max(1, [dict get $registers west] + [dict get $registers middle] + [dict get $registers east])}]
set width_west [expr {max($part_region_min, $logic_width * [dict get $registers west] / $register_total)}]
set width_east [expr {max($part_region_min, $logic_width * [dict get $registers east] / $register_total)}]
set width_middle [expr {$logic_width - $width_west - $width_east}]
if {$width_middle < $part_region_min} {
  error [format "macros: the middle region is %.1f um wide" $width_middle]
}
set regions [list $width_west $width_middle $width_east]
foreach side {west middle east} width $regions {
  puts [format "macros: %-6s region %5.1f um wide for %5d registers" $side $width [dict get $registers $side]]
}

# Lay the columns from west to east
# Three logic regions lie between bank0 and bank1, bank2 and the buffers, and
# the buffers and bank3. bank1 and bank2 stand back to back. The columns are
# walls to every layer but M6, so the engine must stay whole in the middle.
set site_width 0.054
set x $margin
set gaps [list [lindex $regions 0] $part_macro_gap [lindex $regions 1] [lindex $regions 2] 0]
foreach column $columns gap $gaps {
  set y [expr {$margin + $part_far_halo}]
  foreach inst [dict get $column insts] {
    lassign [master_size $inst] inst_width inst_height
    set inst_x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name $inst -location [list $inst_x $y] -orientation [dict get $column orient]
    set y [expr {$y + $inst_height + $part_stack_gap}]
  }
  set x [expr {$inst_x + [dict get $column width] + $gap}]
}
if {$x > $margin + $core_width + 0.01} {
  error "macros: columns end at $x, past the core"
}
