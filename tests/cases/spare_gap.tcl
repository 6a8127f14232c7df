# ============================================================================
# spare_gap.tcl: a final database with the islands near one point removed
# ============================================================================

# Run from the project root as
#   GOOD_DB=build/quad/final.odb BAD_DB=build/quad/spare_defects/spare_gap.odb \
#   GAP_CELL=build/quad/spare_defects/farthest.txt LEVEL_SETUP=flow/dcr_quad/setup.tcl \
#   openroad -no_init -exit tests/cases/spare_gap.tcl
# GAP_CELL receives the name of the cell that the gap leaves farthest from
# the remaining islands.

source flow/lib/kit.tcl
source $::env(LEVEL_SETUP)
source flow/lib/rules.tcl
source flow/lib/spares.tcl
source [file dirname $::env(LEVEL_SETUP)]/spares.tcl

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set islands [spare_full_islands [spare_islands $block]]
set centres [spare_island_centres $islands]
if {[dict size $centres] < 2} {
    error "[dict size $centres] full islands in $::env(GOOD_DB): no gap can be made"
}

# The full island nearest the core's centre and every full island within
# the cell bound of it go, with their tie nets
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [spare_nearest $middle_x $middle_y $centres euclidean] first
lassign [dict get $centres $first] gap_x gap_y
set reach [ord::microns_to_dbu $spare_cell_reach]

set removed {}
dict for {island centre} $centres {
    lassign $centre x y
    if {hypot($x - $gap_x, $y - $gap_y) <= $reach} {
        lappend removed $island
    }
}
if {[llength $removed] == [dict size $centres]} {
    error "every full island lies within $spare_cell_reach um of $first: no island would be left"
}
# Spare cells and their tie nets are marked do-not-touch, which the
# database enforces on destroying them
foreach island $removed {
    foreach inst [dict get $islands $island] {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                $net setDoNotTouch 0
            }
        }
    }
    foreach inst [dict get $islands $island] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    dict unset centres $island
}

# Cells beyond reach of what is left, measured here on their own
set farthest ""
set farthest_distance 0
set beyond 0
foreach inst [spare_level_cells $block] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    dict for {island centre} $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $reach} {
        incr beyond
    }
    if {$nearest > $farthest_distance} {
        set farthest [$inst getName]
        set farthest_distance $nearest
    }
}
if {!$beyond} {
    error "removing [llength $removed] islands left every cell within $spare_cell_reach um"
}

set out [open $::env(GAP_CELL) w]
puts $out $farthest
close $out
write_db $::env(BAD_DB)
puts [format "Gap: islands %s removed around (%.2f, %.2f) um, %d cells beyond %.0f um, farthest %s at %.2f um" \
    [join $removed " "] [ord::dbu_to_microns $gap_x] [ord::dbu_to_microns $gap_y] $beyond $spare_cell_reach \
    $farthest [ord::dbu_to_microns [expr {round($farthest_distance)}]]]
