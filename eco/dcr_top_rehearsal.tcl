# ============================================================================
# dcr_top_rehearsal.tcl: top rehearsal change in spare cells
# ============================================================================

# The patch dcr_top_rehearsal.patch in gates:
#   start_toggle    <= ~start_toggle      (on the configuration's gated clock)
#   copy_cycles[31] <= ~start_toggle      (in place of cycle_count[31])
# The toggle's own inverse is a NOR whose second input stays on its
# tie-low net. A NAND with capture_start would put a ninth load on that
# net, and one with cfg_snapshot would reroute a net that runs to all four
# quads.

set toggle [eco_flop start_toggle {} u_capture.u_gate_config.u_cell {u_capture.cfg_start_time[0]_reg} \
                {u_capture.u_gate_config.u_cell u_snapshot.copy_cycles[31]_reg}]

set toggle_next [eco_gate sg13g2_nor2_1 start_toggle_next [list A $toggle]]
eco_connect start_toggle D $toggle_next

set parity [eco_gate sg13g2_inv_1 start_parity [list A $toggle] {u_snapshot.copy_cycles[31]_reg}]
eco_move_pins {u_snapshot.copy_cycles[31]_reg/D} $parity
