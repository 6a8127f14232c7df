# ============================================================================
# top_finish.tcl: dcr_top fill, final database, extraction and reports
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/dcr_top/constrained.tcl
source flow/dcr_top/trunks.tcl

set ::clock_tree_built 1
load_database $::env(FINISH_FROM)
leave_quad_hold
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_cells final
report_timing final
report_corners final
report_clock_tree final
report_branches final
report_trunk_layers
check_antennas -report_file $report_dir/final_antenna.rpt
check_top_constrained
