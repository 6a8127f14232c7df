# ============================================================================
# global_place.tcl: timing- and routability-driven global placement
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/report.tcl

# Two runs (specification, section 7.2): the first from the database with
# the full islands (GLOBAL_PLACE_FIRST=1) places the design so that the
# satellites can be chosen by the listed registers' positions; the second
# places it again with every spare cell fixed
set first [expr {[info exists ::env(GLOBAL_PLACE_FIRST)] && $::env(GLOBAL_PLACE_FIRST)}]
set from  [expr {[info exists ::env(GLOBAL_PLACE_FROM)] ? $::env(GLOBAL_PLACE_FROM) : "3_power"}]
set to    [expr {[info exists ::env(GLOBAL_PLACE_TO)] ? $::env(GLOBAL_PLACE_TO) : "4_global_place"}]
load_database $from

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]

set_thread_count $place_threads
global_placement -timing_driven -routability_driven -density $place_density
set_thread_count $max_threads

# After the second run, cells that the floorplan held through global
# placement are released, so that legalization keeps their padding. The
# spare cells and the listed registers that the spare step held are
# LOCKED and stay fixed.
if {!$first} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

report_cells $to
check_constrained

save_database $to
