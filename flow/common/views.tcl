# Timing view of one corner

# Read the constraints without driving cells
# The top's own drivers then count, and no slow-corner cell is named in a
# fast view.
set ::sdc_no_drivers 1
source $::env(FLOW_ROOT)/flow/common/open.tcl
set corner $::env(VIEW_CORNER)

# Free the scan enable
# The functional constraints hold scan_en at 0, which leaves the view without
# a check on it. The top times scan_en into each partition in shift mode.
unset_case_analysis [get_ports scan_en]

# Annotate the extracted wires
read_spef -corner $corner $results/$design.spef

# Write the view
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib
puts "views: wrote $results/${design}_$corner.lib"
