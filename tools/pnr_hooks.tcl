# Router settings

# Keep the session's effort at the default for repeatable runs
set_effort normal

# Bound the skew that the tree builder may spend on timing
set tool_cts_args [list -max_skew $cts_max_skew]

# Count wiring faults by metal alone
# The router's own check lists opens, dead ends, rings and joints. A ring is
# redundant metal on a connected net, so it is counted apart.
proc tool_wiring_faults {} {
  utl::teeStringBegin
  set total [check_wiring -verbose]
  set text [utl::teeStringEnd]
  set loops [regexp -all -line {^Loop } $text]
  list [expr {$total - $loops}] $loops
}
