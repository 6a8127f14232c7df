# ============================================================================
# finish.tcl: fill, final database, extraction and final reports
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl

set ::clock_tree_built 1
load_database $::env(FINISH_FROM)
set_thread_count $route_threads

# Database name written, final unless FINISH_TO names another
set finish_to [expr {[info exists ::env(FINISH_TO)] ? $::env(FINISH_TO) : "final"}]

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
write_db      $build_dir/$finish_to.odb
write_def     $build_dir/$finish_to.def
write_verilog $build_dir/$finish_to.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$finish_to.spef
read_spef $build_dir/$finish_to.spef

report_cells $finish_to
report_timing $finish_to
report_corners $finish_to
report_clock_tree $finish_to
check_antennas -report_file $report_dir/${finish_to}_antenna.rpt
check_constrained
