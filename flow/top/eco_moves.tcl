# Cells moved in the second ECO round

# Each entry names a cell of the present netlist and the sites it moves by.
# The flow deck's V0.M1.AUX.3 rule, run over the whole of top_real27's GDS,
# marked (209.33, 249.89) um in _31884_ and (398.76, 220.19) um in _36600_,
# both OAI22x1, each where a router via stands off a cell's M1 pin.
set eco_moves {
  _31884_ 1
  _36600_ 1
}
