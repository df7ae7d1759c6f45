# Cells moved in the second ECO round

# The sign-off deck found V0.M1.AUX.3 at (192.32, 167.26) and (30.90,
# 182.12) um in part_real15, each where a router via stands 3 nm off a
# cell's M1 pin. Each cell moves by the number of sites given.
set eco_moves {
  _118422_ 1
  _118340_ 1
}
