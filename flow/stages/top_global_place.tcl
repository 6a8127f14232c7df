# ============================================================================
# top_global_place.tcl: dcr_top global placement around the fixed quads
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/report.tcl
source flow/dcr_top/constrained.tcl

# Two runs, as at the quad (flow/stages/global_place.tcl): the first from
# the database with the full islands, the second with every spare fixed
set from [expr {[info exists ::env(GLOBAL_PLACE_FROM)] ? $::env(GLOBAL_PLACE_FROM) : "3_power"}]
set to   [expr {[info exists ::env(GLOBAL_PLACE_TO)] ? $::env(GLOBAL_PLACE_TO) : "4_global_place"}]
load_database $from

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]

# Timing-driven only. The quads block every routing layer over three
# quarters of the die, so the congestion estimate of routability mode
# overflows there whatever the placement, and its rounds change nothing.
set_thread_count $place_threads
global_placement -timing_driven -density $place_density
set_thread_count $max_threads

report_cells $to
check_top_constrained

save_database $to
