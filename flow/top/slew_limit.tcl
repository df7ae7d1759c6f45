# The slew limit
# The kit gives every pin one limit, which the report of the worst pin shows.
utl::teeStringBegin
report_check_types -max_slew
set text [utl::teeStringEnd]
set slew_limit ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*\S+\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line all limit]} {
    set slew_limit $limit
    break
  }
}
if {$slew_limit eq ""} {
  error "eco: no slew limit in the report of the worst slew"
}
