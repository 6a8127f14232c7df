# ============================================================================
# eco.tcl: dcr_quad timing ECO on the routed quad
# ============================================================================

# Nets that the repair touches are estimated with the quad's fitted wire
# values; the others keep sign-off's parasitics
source [file dirname $::env(LEVEL_SETUP)]/parasitics.tcl

# Slew and capacitance first, then hold, then setup. Hold is repaired to
# sign-off's own parasitics with 0.01 ns of margin: with the flow's 0.05 ns
# it took 196 buffers and congested the SRAM pins, and with none run r13
# kept -0.006 ns at the fast corner.
# Setup repair sizes and swaps pins only: with buffering it stopped with
# RSZ-0074 on run r11, and sizing alone took that run from -0.801 to
# -0.553 ns at sign-off.
# The record inputs' hold read 0.028 ns better here than at sign-off
# (run r30: +0.008 ns against -0.020 ns at the fast corner, on hold buffers
# that the ECO had routed), so the acquisition clock's hold repair keeps
# 0.04 ns more than its constraint
set_clock_uncertainty -hold 0.09 [get_clocks clk_acq]

repair_design
repair_timing -hold -hold_margin 0.01
repair_setup_by_sizing -repair_tns 100
repair_timing -hold -hold_margin 0.01
