# Last steps of the top's second ECO round

# Move port cells onto their wires' columns, return SLVT cells with slack to
# LVT, then swap the cells that sign-off timed short to SLVT
# The round swaps on its own extraction, since the twins keep every wire, and
# saves the layout again after the swap.
if {$parasitics eq "extracted"} {
  source $flow_dir/top/port_detours.tcl
  source $flow_dir/top/vt_return.tcl
  source $flow_dir/top/eco_swaps.tcl
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
}
