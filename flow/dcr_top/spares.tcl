# ============================================================================
# spares.tcl: dcr_top spare-cell islands and their bounds
# ============================================================================

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------

# Role and master of each cell of a full island. The flip-flops take the
# level's most used scan flip-flop (scan_flop), found in the database.
set spare_roles {
    inv0    sg13g2_inv_1
    inv1    sg13g2_inv_1
    nand0   sg13g2_nand2_1
    nand1   sg13g2_nand2_1
    nor0    sg13g2_nor2_1
    nor1    sg13g2_nor2_1
    aoi0    sg13g2_a21oi_1
    mux0    sg13g2_mux2_1
    buf0    sg13g2_buf_8
    leaf0   sg13g2_buf_4
    delay0  sg13g2_dlygate4sd3_1
    delay1  sg13g2_dlygate4sd3_1
    flop0   scan_flop
    flop1   scan_flop
}

# Every input of a spare sits on a tie-low net, at most this many to a tie
# cell, and the flip-flops have tie cells of their own
set spare_tie       sg13g2_tielo
set spare_tie_loads 8

# The cells stand in rows as units, each with a tie cell (tie) of its own
# between or beside the cells that it ties off. The routed nets around an
# island are not moved, and tie nets that spanned the island found no free
# tracks in the dense parts of the rows, so each stays a few tracks long.
set spare_units {
    {tie flop0}
    {tie flop1}
    {buf0 tie leaf0}
    {aoi0 tie mux0}
    {nand0 tie nand1}
    {nor0 tie nor1}
    {inv0 tie inv1}
    {delay0 tie delay1}
}

# Satellites hold what a fix near a listed register needs
set spare_satellite_roles {
    inv0    sg13g2_inv_1
    inv1    sg13g2_inv_1
    nand0   sg13g2_nand2_1
    nor0    sg13g2_nor2_1
    aoi0    sg13g2_a21oi_1
    flop0   scan_flop
}
set spare_satellite_units {
    {tie flop0}
    {nand0 tie nor0}
    {inv0 aoi0 tie inv1}
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# Straight-line distance in um from every standard cell's centre to the
# centre of a full island (the mean of its cells' centres), and Manhattan
# distance from each listed register's centre to the nearest spare
# flip-flop, inverter and two-input gate
set spare_cell_reach     150.0
set spare_register_reach 40.0

# The registers of the capture control and of the register port, which
# sequence every capture and answer the register requests
set spare_registers {
    u_capture*
    u_registers*
}

# Islands are chosen for this much less than each bound, since an island's
# cells land a little off the chosen point. Satellites take centres on a
# grid of this pitch in um on every second row, full islands on a coarser
# one (pitch, every n-th row), since their cover spans every cell.
set spare_margin           6.0
set spare_satellite_margin 6.0
set spare_grid_pitch       10.08
set spare_grid_rows        2
set spare_cell_grid        {20.16 4}

# Sites that no spare may take besides held cells and their padding: the
# quads' halos in um (x, y), as the floorplan cuts the rows, and the rows
# of the north margin where the clock script puts the trunks' and leaves'
# buffers, read from it by index
set spare_halo        [list [expr {$channel_width / 2}] $quad_halo_y]
set spare_trunk_rows  [lsort -integer -unique [lmap name {
    trunk_row(clk_raster) trunk_row(clk_acq) leaf_row(clk_raster) leaf_row(clk_acq)
} {spare_script_value flow/dcr_top/clock.tcl $name}]]

# ----------------------------------------------------------------------------
# Free connections
# ----------------------------------------------------------------------------

# Gated branches are busy unless their gate opens in at most
# held_activity of the clock's edges on the workload, the share under
# which the clock script may hold a late branch at large buffers
set spare_clock_script flow/dcr_top/clock.tcl
set spare_quiet        {held_activity <=}

# Clock leaves within this many ns of the latest register take no new
# load, nor does any clk_acq leaf (0.007 ns of room)
set spare_late_window     0.05
set spare_excluded_clocks {clk_acq}

# Reset nets that reach the registers, behind the synchronizers
set spare_reset_roots $reset_tree_nets

# ----------------------------------------------------------------------------
# Placement with the design
# ----------------------------------------------------------------------------

# Full islands cover every site of the rows sampled on the cover grid (um
# pitch, every n-th row) and are checked against the finer check grid.
# The top has no utilization window, so the spare step sets no growth and
# makes no estimate, and its island limit only stops a runaway cover.
set spare_cover_grid   {10.08 4}
set spare_check_grid   {5.04 1}
set spare_islands_max  64
set spare_move_islands 0
