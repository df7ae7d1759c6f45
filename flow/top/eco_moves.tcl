# Cells moved in the second ECO round

# Each entry names a cell of the present netlist and the sites it moves by.
# The list is empty until a sign-off DRC run of the present layout finds a
# V0.M1.AUX.3 marker in a cell.
set eco_moves {}
