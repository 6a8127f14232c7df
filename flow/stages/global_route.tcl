# ============================================================================
# global_route.tcl: input diodes and global routing
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/lib/trunk_route.tcl

set ::clock_tree_built 1
load_database 7_cts

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $route_threads

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes at the inputs
# ----------------------------------------------------------------------------

# The quad's abstract carries no antenna values, so the top cannot see the
# wire that it adds to a gate inside the quad. Every gate on an input gets
# a diode beside it.
set diode_master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
        [$diode findITerm [lindex $antenna_diode 1]] connect $net
        set box [$gate getBBox]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "Input diodes: $diodes"
detailed_placement
check_placement -verbose
global_connect

# Clock trunk cells stay where their pins can be reached from Metal4
place_trunk_cells [port_trunk_nets $north_clock_pins]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Layer capacity of the level
source [file dirname $::env(LEVEL_SETUP)]/routing.tcl

# The database is saved with its overflow so that the congestion can be
# looked at. Detailed routing refuses a database with overflow.
global_route -guide_file $build_dir/8_global_route.guide \
    -congestion_iterations 30 \
    -congestion_report_file $report_dir/8_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_timing 8_global_route
report_corners 8_global_route

# ----------------------------------------------------------------------------
# Capacitance and slew on the global routes
# ----------------------------------------------------------------------------

# The placement estimate missed an SRAM output over its 64 fF and an SRAM
# input's slew (run r09), so the limits are repaired once more on the
# global routes, with margin, and the changed nets are routed again. The
# slew margin of 60% buffers every net that slews over 1.0 ns at the slow
# corner. A sg13g2_nand3_1, which has no larger size, drove 147 fF at
# 1.99 ns on the path into u_control.compare_live_reg in run r49, which
# the ECO's sizing could not mend (-0.276 ns at sign-off).
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 60
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------

# Diodes and jumpers go in before detailed routing, so that no repair round
# reroutes long nets after it. Each call routes the nets it changed again.
set antenna_before [check_antennas -report_file $report_dir/8_antenna_global.rpt]
for {set call 0} {$call < $global_route_antenna_calls} {incr call} {
    repair_antennas [lindex $antenna_diode 0] -iterations 1 -ratio_margin 20
}
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_antennas.rpt
set antenna_after [check_antennas -report_file $report_dir/8_antenna_global.rpt]
puts "Antenna on the global routes: $antenna_before nets before $global_route_antenna_calls repair calls, $antenna_after after"

estimate_parasitics -global_routing
report_timing 8_global_route_repaired
report_corners 8_global_route_repaired

save_database 8_global_route
