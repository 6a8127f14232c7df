# ============================================================================
# place.tcl: port buffers, repair and detailed placement
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/fanout_tree.tcl
source flow/lib/spares.tcl

load_database 4_global_place

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]

# Partial blockages steer global placement only. The legalizer reads them
# as full blockages and fails on the cells inside.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Reset trees by location in place of the resizer's buffer chains
if {[info exists reset_tree_ports]} {
    foreach port $reset_tree_ports {
        set stripped [fanout_tree_strip $port]
        set built [fanout_tree [fanout_tree_port_net $port] 8 $reset_tree_buffers reset_tree_$port]
        puts "Reset tree $port: $stripped buffers removed, $built placed"
    }
}

buffer_ports
repair_design -max_wire_length $place_max_wire_length

# Setup repair without new buffers, which strung dozens of buffers along
# side paths that it then failed to close, 0.46 ns worse in all
repair_timing -setup -skip_buffering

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
source [file dirname $::env(LEVEL_SETUP)]/spares.tcl
spare_hold_registers [ord::get_db_block] $spare_registers

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cells 5_place
report_timing 5_place
check_constrained

save_database 5_place
