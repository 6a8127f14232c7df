# ============================================================================
# top_place.tcl: dcr_top port buffers, repair and detailed placement
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/fanout_tree.tcl
source flow/dcr_top/constrained.tcl
source flow/lib/spares.tcl

load_database 4_global_place

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Reset trees by location in place of the resizer's buffer chains
set block [ord::get_db_block]
foreach net_name $reset_tree_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no reset net $net_name"
    }
    set stripped [fanout_tree_strip_net $net]
    set built [fanout_tree $net 8 $reset_tree_buffers reset_tree_$net_name]
    puts "Reset tree $net_name: $stripped buffers removed, $built placed"
}

# Setup repair sees every corner loaded, of which the slow one binds
buffer_ports
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# The listed registers of the spare cells' 40 um bound are held where
# legalization put them (specification, section 7.2)
source flow/dcr_top/spares.tcl
spare_hold_registers [ord::get_db_block] $spare_registers

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cells 5_place
report_timing 5_place
check_top_constrained

save_database 5_place
