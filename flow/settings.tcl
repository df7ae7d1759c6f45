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
set synth_pin_trees 16

# Floorplan
# The outline is sized for the synthesized cell area grown by scan flops,
# taps, clock tree and repair: 13,545 um2 became 16,957 um2 in part_real9.
set part_utilization 0.62
set part_cell_growth 1.25
# Six partitions in two rows of three, with the channels, the spine and the
# die edges, make a die of this aspect
set part_die_aspect 1.5
set top_edge 2.16
set top_channel 10.8
set top_spine 60.48
set part_row_halo 1.0
set part_pin_halo 2.0
set part_pin_pitch 0.144
set part_escape 10.0
set part_far_halo 2.0
set part_macro_gap 0.5
set part_stack_gap 0.54
set part_core_margin 1.08
set part_strap_pitch 2.7
set tap_distance 25

# Logic regions
# Registers under these names go to the west and east regions, whose banks
# face them. All others, the engine among them, go to the middle.
set part_region_members {
  west {{u_banks.g_bank[0].} {u_banks.g_bank[1].}}
  east {{u_banks.g_bank[3].}}
}
set part_region_min 12.0

# Placement
set place_setup_margin 70
set place_density 0.70
set place_pad_pins 8
set place_pad_sites 1
set scan_chains 8
set scan_enable_driver BUFx4_ASAP7_75t_L

# Clock tree
set cts_setup_margin 35
set cts_hold_margin 15
set cts_max_skew 40
# The tree is built of SLVT BUFx12 stages, which count in the SLVT cap. With
# LVT stages too, the taller outline's tree reached 303.8 ps against its
# 300 ps budget (p10).
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}
# Each SRAM hangs on the register tree by a branch of two buffers, at a point
# chosen so that its clock pin lands within cts_sram_window of the registers'
# median. The branch takes about cts_sram_delay, and each micron of wire to the
# SRAM about cts_sram_wire. At most cts_sram_tries points are timed.
set cts_sram_buffer BUFx12f_ASAP7_75t_L
set cts_sram_delay 60
set cts_sram_wire 0.3
set cts_sram_window 8
set cts_sram_tries 16
set cts_clock_layer M5

# Routing
set route_layer_adjustment 0.25
set route_global_setup_margin 15
set route_setup_margin 0
set route_hold_margin 5

# Routed ECO
# Sign-off timed hold about 4 ps worse than the flow's extraction (and at the
# typical corner too, which the flow leaves out), so the ECO repairs to these
# margins on the routed extraction.
set eco_setup_margin 5
set eco_hold_margin 8
# Sign-off's slew limit equals the cells' own; the ECO keeps this much
# (percent) below it
set eco_slew_margin 10
# Rounds of detailed routing, and the reach around each violation within
# which cells' nets route again
set eco_route_rounds 3
set eco_route_reach 1.0
