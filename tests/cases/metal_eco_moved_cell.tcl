# ============================================================================
# metal_eco_moved_cell.tcl: change file that moves one filler cell
# ============================================================================

# A filler is a base-layer cell, so the metal-only ECO stage must refuse
# this change before it routes anything.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        puts "Moved [$inst getName] by its own width"
        break
    }
}
