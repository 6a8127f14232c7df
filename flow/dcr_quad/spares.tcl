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
# between or beside the cells that it ties off. The routed nets around an
# island are not moved, and tie nets that spanned the island found no free
# tracks in the dense parts of the rows, so each stays a few cells long.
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

# Islands are chosen for this much less than each bound, since an island's
# cells land a little off the chosen point. Satellites take centres on a
# grid of this pitch in um on every second row, full islands on a coarser
# one (pitch, every n-th row), since their cover spans every cell.
set spare_margin           3.0
set spare_satellite_margin 6.0
set spare_grid_pitch       10.08
set spare_grid_rows        2
set spare_cell_grid        {20.16 4}

# A spare's pins need free Metal2 tracks over them and a free Metal3
# track along the unit, so that few routed nets make way for the tie nets
set spare_free_tracks 1

# Sites that no spare may take besides cells, padding and Metal1 wiring:
# the macros' halos in um (x, y) and no clock trunk rows
set spare_halo        [list $macro_halo_x $macro_halo_y]
set spare_trunk_rows  0

# Utilization of the core less macros and halos with spares counted, as
# the outline check counts it: at least the floor and at most the limit
set spare_utilization_floor 0.510
set spare_utilization       0.530

# Satellites stop at this utilization, so that the full islands' cells
# landing a little larger than planned keep the quad under the limit
set spare_utilization_aim   0.5295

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
