# ============================================================================
# top_cts.tcl: dcr_top clock trunks and trees, repair at both corners
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/fanout_tree.tcl
source flow/lib/backend.tcl
source flow/dcr_top/constrained.tcl
source flow/dcr_top/trunks.tcl

load_database 6_scan

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $place_threads

# Trunks and branches route on Metal4 and Metal5, whose resistance is a
# quarter of the platform's clock wire estimate
set_wire_rc -clock -layers {Metal4 Metal5}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

source [file dirname $::env(LEVEL_SETUP)]/clock.tcl
detailed_placement

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
leave_quad_hold
estimate_parasitics -placement
report_clock_tree 7_cts_tree
report_clock_power 7_cts_tree
report_branches 7_cts_tree
report_corners 7_cts_tree

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Setup repair takes the worst endpoints only, and no buffers, which it
# strung in long chains on side paths after placement
repair_design
repair_timing -setup -skip_buffering -repair_tns $setup_repair_share
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_tree 7_cts
report_clock_power 7_cts
report_branches 7_cts
report_cells 7_cts
report_timing 7_cts
report_corners 7_cts
check_top_constrained

save_database 7_cts
