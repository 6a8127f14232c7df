# ============================================================================
# eco.tcl: dcr_top timing ECO on the routed top
# ============================================================================

repair_design -cap_margin 20 -slew_margin 10
repair_timing -hold -hold_margin 0.01
repair_setup_by_sizing -repair_tns 100
repair_timing -hold -hold_margin 0.01

# Nets routed again lose their diodes' protection: a trial on run r13 left
# 3 nets over the ratio, and the top's rounds converge in minutes
set antenna_rounds 1
