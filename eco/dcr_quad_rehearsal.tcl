# ============================================================================
# dcr_quad_rehearsal.tcl: quad rehearsal change in spare cells
# ============================================================================

# The patch dcr_quad_rehearsal.patch in gates:
#   close_shift       <= close                 (on the boundaries' gated clock)
#   force_after_close' = force_after_close & ~close_shift
#                      = NOR(~force_after_close, close_shift)
# close_done_reg's data pin carries close, and force_after_close_reg's
# output reaches the close decision through one gate.

set close             [eco_pin_net u_column_queue.close_done_reg D]
set force_after_close [eco_pin_net u_control.force_after_close_reg Q]

set close_shift [eco_flop close_shift $close u_compare.u_boundary_gate.u_cell \
                     u_control.force_after_close_reg {u_control.force_after_close_reg}]

set after_n    [eco_gate sg13g2_inv_1  force_after_close_n    [list A $force_after_close]]
set after_held [eco_gate sg13g2_nor2_1 force_after_close_held [list A $after_n B $close_shift]]

eco_move_loads $force_after_close $after_held
