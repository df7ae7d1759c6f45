# Cells moved in the second ECO round of top_real23

# The build no longer reads this list. It ran in flow/top/eco_moves.tcl up to
# commit 6bd6066, on the netlist of top_real23, whose names it holds.

# The sign-off deck found V0.M1.AUX.3 at (435.27, 236.38) and (355.78,
# 210.46) um in top_real18 (two draws), each inside an OAI22 cell of the
# crossbar whose M1 pin a router via reaches 3 nm off, as in the partition.
# Each cell moves by the number of sites given, into the filler site at its
# right. The netlist's names of those two cells now stand elsewhere and no
# marker was found at them on top_real23; they stay, so that the layout
# changes only around the next entry. signoff_top7 found the same rule at
# (522.59, 207.76) um on top_real23, inside the OAI21 _36211_ of the fabric
# port; its right neighbour is a flip-flop, which legalizing moves instead.
set eco_moves {
  _32315_ 1
  _31301_ 1
  _36211_ 1
}
