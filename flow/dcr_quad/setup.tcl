# ============================================================================
# setup.tcl: dcr_quad design settings for every stage
# ============================================================================

set design   dcr_quad
set sdc_file flow/constraints/dcr_quad.sdc

set macro_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# SRAM wrapper instances by their place in the stack, north to south
set macro_stack {
    list_bank_0  u_bank0.u_sram   R0
    list_bank_1  u_bank1.u_sram   MX
    tile_a       u_tile_a.u_sram  R0
    tile_b       u_tile_b.u_sram  MX
}

# Units of strip B, between the tiles; everything else lies in strip A
set strip_b_units {u_drain.* u_status.*}

set die_width          870.72
set core_margin_y      3.78
set target_utilization 0.52

# Routed cell area over the placed cell area without buffers, which the
# floorplan check holds the placement to at the 52% target. Release 1.3's
# trees gave 377,403 um2 routed over 304,878 um2 placed (run r35), 1.238,
# so the placement window is 42.0% plus or minus one point. The outline
# was sized at RTL freeze with release 1.0's x16 trees, 1.27 over the
# synthesized area (run r08: 373,188 um2 after the tree over 296,638 um2).
set area_growth        1.238
set macro_halo_x       4.80
set macro_halo_y       7.56
set macro_gap_y        3.78

# Strip rows of the outline fixed at RTL freeze (A between the list banks,
# B between the tiles): 870.72 x 1,568.70 um
set frozen_strip_rows  {153 32}

# Registers placed in rows at strip A's south edge, between these x in um
set close_registers {
    u_column_queue.close_done*
    u_column_queue.room*
    u_column_queue.column_word*
    u_control.compare_live*
    u_control.force_*
}
set close_register_box {250.08 580.32}

# Resets whose loads get a buffer tree by location at placement, one
# buffer master for each level from the registers up
set reset_tree_ports   {rst_raster_n rst_acq_n}
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Highest cell density in percent in the side column beside the tiles
set side_density       50

# Wire-length limits of the repair at placement and after the tree, in um.
# At placement they put repeaters on the list banks' long input wires, and
# after the tree on the nets through the side-region buffers, where most
# antenna violations lay (run r15: long nets 462 to 134, antenna nets on
# the global routes 107 to 37). A limit of 300 um after the tree cost the
# u_status counter path 0.2 ns.
set place_max_wire_length 300
set cts_max_wire_length   500

# Antenna repair calls on the global routes, ahead of detailed routing
set global_route_antenna_calls 1

# Antenna repair rounds on the detailed routes. A round reroutes every net
# it touches, and the stage has a time limit in backend.mk.
set antenna_rounds 2

# Pins lie between the side region's first power stripe pair and the east
# edge, clear of every Metal4 stripe. North pins in order from the west,
# then the south groups in order from the west.
set pin_size      {0.20 0.80}
set pin_window_x  {797.76 869.76}
set clock_spacing 4

# Rows kept free of cells under the south pins
set pin_escape_rows 3

set north_clock_pins {clk_raster clk_acq}
set north_pins       {cfg_arm rec_valid rec_data*}
set south_pin_groups {
    resets {rst_raster_n rst_acq_n}
    config {cfg_run cfg_snapshot cfg_flush_go cfg_flush_target* cfg_col_width* cfg_start_time*}
    status {status_sel* status_data* status_tiles* status_drained status_flushed status_overflow status_lost}
    drain  {drain_ready drain_valid drain_data*}
    scan   {scan_en test_mode scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44
set stripe_width      1.44
set stripe_spacing    1.44
set stripe_pitch      50.40
set stripe_first_x    790.56
set strap_width       0.96
set strap_pitch       30.24
set top_strap_width   2.20
set top_strap_pitch   75.60
set top_strap_offset  13.60

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

set max_threads   4
set place_threads 8
set place_density 0.62
