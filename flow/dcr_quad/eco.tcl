# ============================================================================
# eco.tcl: dcr_quad timing ECO on the routed quad
# ============================================================================

# Slew and capacitance first, then hold, then setup, with the margins that
# the stage sets for its parasitics (none on sign-off's own; on those, the
# flow's 0.05 ns hold margin took 196 buffers and congested the SRAM pins).
# Setup repair sizes and swaps pins only: with buffering it stopped with
# RSZ-0074 on run r11, and sizing alone took that run from -0.801 to
# -0.553 ns at sign-off.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -skip_buffering -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
