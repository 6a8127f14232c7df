# ============================================================================
# cts.tcl: clock trees, timing repair at both corners, legal placement
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/fanout_tree.tcl
source flow/lib/backend.tcl

load_database 6_scan

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $place_threads

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

source [file dirname $::env(LEVEL_SETUP)]/clock.tcl
detailed_placement

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Registers on tree nets get leaves of their own
if {[info exists tree_register_leaf]} {
    set count [leaf_tree_registers $clock_ports $tree_register_leaf $cluster_size]
    puts "7_cts_tree: $count leaf buffers for registers on tree nets"
    estimate_parasitics -placement
}

# Gated branches that must not lag the registers that feed them. A move
# loads the tree above other branches and can shift a branch's reference
# after the branch was aligned, so a second pass takes up what the first
# one shifted.
if {[info exists aligned_branches]} {
    foreach pass {1 2} {
        foreach branch $aligned_branches {
            align_gated_branch {*}$branch
        }
    }
}

# Leaves whose registers come before the level's floor
if {[info exists leaf_floor]} {
    dict for {clock floor} $leaf_floor {
        set count [raise_early_leaves $clock $floor $leaf_floor_cells]
        puts "7_cts_tree: $clock leaves raised to the floor of $floor ns with $count delay cells"
    }
}

report_clock_tree 7_cts_tree
report_clock_power 7_cts_tree
report_corners 7_cts_tree
if {[info exists tree_window]} {
    dict for {clock window} $tree_window {
        check_tree_window 7_cts_tree $clock {*}$window
    }
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Routing buffers of the level
set side_routes [file dirname $::env(LEVEL_SETUP)]/side_routes.tcl
if {[file exists $side_routes]} {
    source $side_routes
    detailed_placement
}

# Setup repair takes the worst endpoints only, and no buffers, which it
# strung in long chains on side paths after placement
repair_design -max_wire_length $cts_max_wire_length
repair_timing -setup -skip_buffering -setup_margin $setup_repair_margin -repair_tns $setup_repair_share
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
report_cells 7_cts
report_timing 7_cts
report_corners 7_cts
check_constrained

save_database 7_cts
