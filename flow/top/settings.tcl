# Top settings

source $::env(FLOW_ROOT)/flow/settings.tcl

# Run
set threads 6

# Floorplan
set top_spine_halo 2.16
set top_snap_x 0.432
set top_row_pair 0.54

# Pins
set top_pin_layer M7
set top_pin_side_layer M6
set top_clock_corner 6.0
set top_pin_size {0.032 0.070}
set top_pin_distance 0.128
# Shares of the free span along the south edge: an input's wire keeps three
# times the spacing on M7, and fabric_clk keeps room on both sides.
set top_input_pin_share 3.0
set top_clock_pin_share 8.0

# Power grid
set top_strap_pitch 8.75
set top_strap_width 1.6
set top_part_m8_width 1.6
set top_spine_pitch 21.6
set top_spine_m5_pitch 5.4
set top_spine_m7_pitch 10.8
set top_bump_pitch 35.0
set top_bump_pad 16.0

# Placement
set place_density 0.35

# Repair cells
# The A pin of the HB delay cells lies between two M1 tracks on every other
# site, where the router reaches it only against the M1 corner spacing. The
# top repairs hold with buffers instead.
set top_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
lappend kit_dont_use_pnr {*}$top_dont_use
set top_swap_buffer BUFx2_ASAP7_75t_L

# Clock tree
# The trunk and most of the register tree route on M6, so their wires are
# estimated there. The trunk's buffers are SLVT, because their own delay is
# most of each stage.
set cts_clock_layer M6
set top_trunk_buffer BUFx16f_ASAP7_75t_SL
# A buffer every 130 um. Every 170 um read 7 ps sooner at the clock tree but
# 22 ps later once routed (355 ps, top_real11); every 230 um and BUFx24 in
# place of BUFx16f were slower already at the clock tree.
set top_trunk_step 130.0
set top_tap_buffer BUFx12f_ASAP7_75t_SL
set top_pad_cell BUFx2_ASAP7_75t_L
set top_pad_delay 17.5
set top_register_tolerance 10.0
# The top's registers are clocked this much after the partitions' mean
# register (before, where negative). At +40 ps (top_real8b, on the part_real7
# views) hold repair put 12,500 buffers on the partition outputs into the
# crossbar's input registers, whose fast-corner clock-to-output is only 200
# to 230 ps after the partition pin, and those buffers sat on the ready paths
# too. The partition inputs need only about 100 ps of hold after the pin, so
# an earlier top costs them nothing, and the crossbar's setup paths from
# partition outputs keep about 150 ps once the hold buffers are gone.
set top_register_lead -15.0
set top_tap_slew 20.0
# The chain order walks every scan port, and the partitions' chains end at
# their first pin.
set scan_chains 56

# Routed ECO
set top_port_buffer_cell BUFx2_ASAP7_75t_L
# The last round returns SLVT cells on paths with slack to their LVT twins
# until this share of the cells with transistors, two points under the cap,
# so that a later repair has room before it reaches the cap.
set top_slvt_goal 0.30
set top_lvt_suffix _L

# Shift mode
# The reset pins take a chain of buffers behind their port buffers, until
# every path from them holds in shift mode with this much over the ECO's
# hold margin, because the chain's new nets are timed unextracted.
set top_reset_ports {core_rst_n fabric_rst_n}
set top_reset_delay_cell BUFx2_ASAP7_75t_L
set top_reset_hold_extra 10.0
set top_reset_delay_limit 40

# Routing
set top_input_ndr spaced_inputs
set top_input_m7_spacing 0.096
# The crossbar's horizontal wires crowd the middle of the spine, so the top
# keeps more of each layer's tracks for global routing than a partition.
set route_layer_adjustment 0.12

# Finishing
set top_fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
