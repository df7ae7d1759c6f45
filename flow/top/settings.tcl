# Top settings

source $::env(FLOW_ROOT)/flow/settings.tcl

# Run
set threads 4

# Floorplan
set top_edge 2.16
set top_channel 10.8
set top_spine 60.48
set top_spine_halo 2.16
set top_snap_x 0.432
set top_row_pair 0.54

# Pins
set top_pin_layer M7
set top_pin_side_layer M6
set top_clock_corner 6.0

# Power grid
set top_strap_pitch 8.75
set top_strap_width 1.6
set top_spine_pitch 21.6
set top_bump_pitch 35.0
set top_bump_pad 16.0

# Placement
set place_density 0.35

# Clock tree
set top_trunk_buffer BUFx12f_ASAP7_75t_L
set top_trunk_step 80.0
set top_tap_pad_cell BUFx2_ASAP7_75t_L
set top_tap_pad_delay 17.5
set top_register_pad_cell HB4xp67_ASAP7_75t_L
set top_register_pad_delay 65.0
set top_register_tolerance 10.0
set top_tap_slew 20.0

# Routing
# The crossbar's horizontal wires crowd the middle of the spine, so the top
# keeps more of each layer's tracks for global routing than a partition.
set route_layer_adjustment 0.12
