# Router settings of the top's placement and clock tree stages

# Close every end within reach
# The repair otherwise stops at the worst end and leaves paths under the
# stage margin that it could still mend (RSZ-9945 in the clock tree log of
# the top's first layout with its port wires priced as M7; at placement
# +67.3 ps with dozens of ends on the decoder's load enable under 70).
set_opt_config -close_reachable 1
