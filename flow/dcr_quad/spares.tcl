# ============================================================================
# spares.tcl: dcr_quad spare-cell islands and their bounds
# ============================================================================

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------

# Role and master of each cell of a full island. The flip-flops take the
# level's most used scan flip-flop (scan_flop), found in the database.
#
# The quad's islands are smaller than the top's. Its utilization window
# (at most 53.0%, section 5.1 of the specification) leaves about 6,390 um2
# above the routed quad's 52.12%, which the top's island of 322.96 um2
# with two flip-flops and eight tie cells took 24 times over (10,026 um2
# with its satellites in run r41). A quad island keeps one flip-flop, one
# NAND and one NOR, and ties up to eight inputs to each tie cell.
set spare_roles {
    inv0    sg13g2_inv_1
    inv1    sg13g2_inv_1
    nand0   sg13g2_nand2_1
    nor0    sg13g2_nor2_1
    aoi0    sg13g2_a21oi_1
    mux0    sg13g2_mux2_1
    buf0    sg13g2_buf_8
    leaf0   sg13g2_buf_4
    delay0  sg13g2_dlygate4sd3_1
    delay1  sg13g2_dlygate4sd3_1
    flop0   scan_flop
}

# Every input of a spare sits on a tie-low net, at most this many to a tie
# cell, and the flip-flops have tie cells of their own
set spare_tie       sg13g2_tielo
set spare_tie_loads 8

# The cells stand in rows as units, each with a tie cell (tie) of its own
# between or beside the cells that it ties off, so that each tie net stays
# a few cells long
set spare_units {
    {tie flop0}
    {delay0 buf0 tie leaf0 delay1}
    {aoi0 tie mux0}
    {inv0 nand0 tie nor0 inv1}
}

# Satellites hold what a fix near a listed register needs: a flip-flop,
# an inverter and a two-input gate
set spare_satellite_roles {
    inv0    sg13g2_inv_1
    nand0   sg13g2_nand2_1
    flop0   scan_flop
}
set spare_satellite_units {
    {tie flop0}
    {inv0 tie nand0}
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

# The registers of the close-and-advance decision (specification, sections
# 2.4 and 2.5): the entry flags that hold each boundary compare and the
# selects that present them, the reached flags that count the columns
# still to close, the open column's state, and the registers of the
# column queue and control that take the decision in its cycle. Every
# pattern must match a register.
#
# The 231 boundary registers (u_compare.boundary*) are left out. The close
# only shifts them through their clock gate, and they span the comparator
# array, about 380 by 470 um: held to 40 um with the rest, they needed 63
# islands in a trial on the placed quad where these registers need 13,
# more than the utilization limit below leaves room for.
set spare_registers {
    u_window.g_entry*.flag*
    u_window.g_present*.flag_select*
    u_compare.reached_flag*
    u_compare.column_reached*
    u_column_queue.close_done*
    u_column_queue.room*
    u_control.compare_live*
    u_control.force_*
}

# Islands are chosen for this much less than each bound (um). The listed
# registers are legalized and locked before their satellites are chosen,
# so the satellites' margin only covers a register resized in place.
# Satellites take centres on a grid of this pitch in um on every second
# row, full islands on a coarser one (pitch, every n-th row).
set spare_margin           2.0
set spare_satellite_margin 1.0
set spare_grid_pitch       10.08
set spare_grid_rows        2
set spare_cell_grid        {20.16 4}

# Sites that no spare may take besides held cells and their padding: the
# macros' halos in um (x, y), and no clock trunk rows
set spare_halo        [list $macro_halo_x $macro_halo_y]
set spare_trunk_rows  {}

# ----------------------------------------------------------------------------
# Free connections
# ----------------------------------------------------------------------------

# Gated branches are busy unless the clock script counts their gate as
# quiet: open in less than quiet_activity of the clock's edges on the
# workload, by the script's own table
set spare_clock_script flow/dcr_quad/clock.tcl
set spare_quiet        {quiet_activity <}

# Clock leaves within this many ns of the latest register take no new
# load
set spare_late_window     0.05
set spare_excluded_clocks {}

# Reset nets that reach the registers, from the ports
set spare_reset_roots $reset_tree_ports

# ----------------------------------------------------------------------------
# Placement with the design
# ----------------------------------------------------------------------------

# Full islands cover every site of the rows sampled on the cover grid (um
# pitch, every n-th row), at most this many islands, and are checked and
# moved again against the finer check grid
set spare_cover_grid   {10.08 2}
set spare_check_grid   {2.52 1}
set spare_islands_max  24

# Full islands move onto the listed registers' clusters after the first
# global placement where the cell bound allows, to serve both bounds
set spare_move_islands 1

# Routed utilization estimate: the netlist's cell area before global
# placement times its growth to the routed and repaired database, plus
# the spare area, at most the limit (run r43: 304,884.5 um2 at the power
# stage, 378,326.0 um2 routed and repaired). The 52.95% aimed at leaves no
# room for the 23 full islands that cover the rows and the 13 to 15
# satellites that the listed registers need (52.96% to 52.99% in stage
# trials before run r44), so the limit is the window's own 53.0%, which
# the outline check holds on the routed quad.
set spare_growth          1.241
set spare_estimate_limit  0.5300
