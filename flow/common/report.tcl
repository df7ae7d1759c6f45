# Stage reports

# Write figures of a stage
# One JSON file a stage holds what runs/runs.csv and the checks read.
proc stage_report {stage {margin 0}} {
  global results kit_slvt_suffix setup_corners hold_corners slvt_cap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *$kit_slvt_suffix [$master getName]]} {
      incr slvt
    }
  }
  set setup_wns 1e9
  set setup_tns 0.0
  foreach corner $setup_corners {
    set setup_wns [expr {min($setup_wns, [worst_slack -max -corner $corner])}]
    set setup_tns [expr {min($setup_tns, [total_negative_slack -max -corner $corner])}]
  }
  set hold_wns 1e9
  foreach corner $hold_corners {
    set hold_wns [expr {min($hold_wns, [worst_slack -min -corner $corner])}]
  }
  set figures [list \
    stage $stage cells $cells cell_area_um2 [format %.1f $cell_area] \
    slvt_share [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]] \
    setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] \
    hold_wns_ps [format %.1f $hold_wns] \
    setup_margin_ps $margin margin_met [expr {$setup_wns >= $margin ? "yes" : "no"}] \
    slvt_within_cap [expr {$cells && double($slvt) / $cells <= $slvt_cap ? "yes" : "no"}]]
  set text "\{"
  set first 1
  foreach {key value} $figures {
    if {!$first} {
      append text ", "
    }
    set first 0
    if {[string is double -strict $value]} {
      append text "\"$key\": $value"
    } else {
      append text "\"$key\": \"$value\""
    }
  }
  append text "\}"
  set handle [open $results/$stage.json w]
  puts $handle $text
  close $handle
  puts "report: $text"
}
