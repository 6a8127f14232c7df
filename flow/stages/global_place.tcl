# ============================================================================
# global_place.tcl: timing- and routability-driven global placement
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/report.tcl

load_database 3_power

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]

set_thread_count $place_threads
global_placement -timing_driven -routability_driven -density $place_density
set_thread_count $max_threads

# Cells that the floorplan placed and held through global placement are
# released, so that legalization keeps their padding
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

report_cells 4_global_place
check_constrained

save_database 4_global_place
