# ============================================================================
# antenna.tcl: antenna check and repair on the detailed routes
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/lib/trunk_route.tcl

set ::clock_tree_built 1
load_database 8_route_unrepaired

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $route_threads

# Rounds of diode insertion and rerouting, bounded by the level's setting.
# The stage runs under the level's time limit (make), since a round can
# hold the router for over an hour (run r11).
set route_args [list \
    -output_drc $report_dir/8_route_drc.rpt \
    -save_guide_updates \
    -drc_report_iter_step 5 \
    -verbose 1]

# The clock trunks stay held through the rounds, since the router stops
# on FIXED wiring (DRT-0053) and would leave a diode on a trunk unwired
hold_trunk_routes [fixed_wiring_nets]

# Repair on the global routes rerouted the congested nets once for every
# diode, so diodes go in on the detailed routes
set rounds 0
set block [ord::get_db_block]
while {[check_antennas -report_file $report_dir/8_antenna.rpt] && $rounds < $antenna_rounds} {
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend placed $inst [$inst getPlacementStatus]
        }
    }
    repair_antennas [lindex $antenna_diode 0] -iterations 1 -ratio_margin 20

    # Diodes go in beside their gates without the padding of the cells
    # around them, so they are legalized before the routes are mended.
    # The routed cells stay locked: the router does not follow a moved
    # pin, and run r24 left six nets open where legalization had moved
    # their cells. FIRM cells are locked too, since legalization flips
    # them: run r47 left four nets of a listed register open.
    foreach {inst status} $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $placed {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
release_trunk_routes
set violations [check_antennas -report_file $report_dir/8_antenna.rpt]
puts "Antenna: $violations nets over the rule after $rounds of $antenna_rounds repair rounds"

save_database 8_route
