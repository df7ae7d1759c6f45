# Flow settings

# Run
set threads 8
set place_seed 42

# Technology
set slvt_cap 0.32
set setup_corners {ss}
set hold_corners {ss ff}

# Synthesis
set synth_setup_margin 70
set synth_effort medium

# Floorplan
# The outline is sized for the synthesized cell area grown by scan flops,
# taps, clock tree and repair, which added about 15% on the first runs.
set part_utilization 0.62
set part_cell_growth 1.15
set part_row_halo 1.0
set part_pin_halo 2.0
set part_escape 8.0
set part_macro_gap 0.5
set part_stack_gap 0.54
# Shares of the logic width west, middle and east. The engine needs one
# region of its own, because the SRAM columns are crossed only on M6.
set part_region_shares {0.2 0.6 0.2}
set part_core_margin 1.08
set tap_distance 25

# Placement
set place_setup_margin 70
set place_density 0.70
set scan_chains 8
set scan_enable_driver BUFx4_ASAP7_75t_L

# Clock tree
set cts_setup_margin 35
set cts_hold_margin 15
set cts_max_skew 40
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_sram_buffer BUFx4_ASAP7_75t_L
set cts_clock_layer M5

# Routing
set route_layer_adjustment 0.25
set route_global_setup_margin 15
set route_setup_margin 0
set route_hold_margin 5
