# Cells moved in the second ECO round

# The top's sign-off deck found V0.M1.AUX.3 inside the partition's copies at
# partition coordinates (73.16, 177.80), (77.52, 177.80), (188.11, 179.15)
# and (190.67, 180.50) um in part_real17 (signoff_top9), each where a router
# via stands 3 nm off a cell's M1 pin; the partition's own run had drawn
# other windows. Each cell moves by the number of sites given.
set eco_moves {
  _109728_ 1
  _119231_ 1
  _109126_ 1
  _108475_ 1
}
