# Cells moved in the second ECO round of part_real15

# The build no longer reads this list. It ran in flow/part/eco_moves.tcl up to
# commit 4f25a7e, on the netlist of part_real15, whose names it holds; in
# part_real16 and part_real17 the same names stood for other cells, which the
# round moved by a site as well.

# The sign-off deck found V0.M1.AUX.3 at (192.32, 167.26) and (30.90,
# 182.12) um in part_real15, each where a router via stands 3 nm off a
# cell's M1 pin. Each cell moves by the number of sites given.
set eco_moves {
  _118422_ 1
  _118340_ 1
}
