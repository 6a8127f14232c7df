# ============================================================================
# floorplan_defects.tcl: placed quad with one defect per floorplan check
# ============================================================================

# Reads GOOD_DB and writes BAD_DB, which the floorplan check must reject
# on each of the checks that the flow's make file lists as defects

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Tile A mirrored, so its pins face away from strip B
set tile_a [$block findInst u_tile_a.u_sram]
$tile_a setPlacementStatus PLACED
$tile_a setOrient MX
$tile_a setPlacementStatus LOCKED

# A drain pin on the west edge
place_pin -pin_name drain_ready -layer Metal3 -location {0 600} -pin_size {0.80 0.20} -force_to_die_boundary

# One reserved Metal5 track left open
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal5"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

# A flip-flop without scan, placed in tile B's halo
set tile_b [[$block findInst u_tile_b.u_sram] getBBox]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] defect_plain_flop]
$flop setLocation [expr {[$tile_b xMax] + 480}] [expr {[$tile_b yMax] + 3780}]
$flop setPlacementStatus PLACED

# Logic area outside the utilization window: 150 unplaced scan flip-flops,
# 9,525 um2, 1.3 points of the rows
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
for {set index 0} {$index < 150} {incr index} {
    odb::dbInst_create $block $master defect_extra_flop_$index
}

write_db $::env(BAD_DB)
