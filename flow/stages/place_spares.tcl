# ============================================================================
# place_spares.tcl: spare-cell islands and satellites placed with the design
# ============================================================================
#
# Specification, section 7.2. The step runs twice at each level:
#
#   SPARES_PHASE=islands     before global placement, on the power stage's
#                            database: the full islands on the cover of the
#                            standard-cell rows, and satellites for the
#                            listed registers that the floorplan already
#                            holds (the quad's close registers)
#   SPARES_PHASE=satellites  after a first global placement: satellites for
#                            the listed registers that the spares so far
#                            leave beyond the 40 um bound, at the registers'
#                            global-placement positions. The listed
#                            registers are then held where they stand, and
#                            global placement runs again with every spare
#                            fixed.
#
# Every spare cell is named spare_*, placed as compact rows of units with
# the padding rule of section 5.3, LOCKED (fixed) and marked do-not-touch, and each
# unit's inputs sit on the tie-low net of the unit's own tie cell.

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl
source [file dirname $::env(LEVEL_SETUP)]/spares.tcl

set phase $::env(SPARES_PHASE)
if {$phase ni {islands satellites}} {
    error "SPARES_PHASE must be islands or satellites, not $phase"
}
load_database $::env(SPARES_FROM)
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc cell_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Masters and island units
# ----------------------------------------------------------------------------

set scan_masters [spare_scan_masters $block]
if {![dict size $scan_masters]} {
    error "no scan flip-flop in the database"
}
set scan_flop [lindex $scan_masters 0]
puts "Spares: scan flip-flops by master: [join [lmap {name count} $scan_masters {string cat $name " " $count}] {, }]"

set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
if {$tie_master eq "NULL" || [lindex $tie_low 0] ne $spare_tie} {
    error "no tie master $spare_tie"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc role_masters {roles} {
    set masters {}
    foreach {role name} $roles {
        if {$name eq "scan_flop"} {
            set name $::scan_flop
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name for the spare role $role"
        }
        dict set masters $role $master
    }
    return $masters
}

proc master_inputs {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# Units of an island: each stands in one row with its own tie cell beside
# the cells that it ties off, and a padded cell has a free site on each
# side within the unit. A unit is {width slots}, each slot {kind role
# master offset} with kind cell, tie or gap. Returns {units cells area}.
proc island_units {masters unit_specs} {
    set units {}
    set unit_roles {}
    set tie_count 0
    foreach unit $unit_specs {
        set slots {}
        set offset 0
        set loads 0
        foreach role $unit {
            if {$role eq "tie"} {
                set kind tie
                set master $::tie_master
                set role tie$tie_count
                incr tie_count
            } else {
                if {![dict exists $masters $role]} {
                    error "spare unit $unit: no role $role in the island"
                }
                set kind cell
                set master [dict get $masters $role]
                incr loads [llength [master_inputs $master]]
                lappend unit_roles $role
            }
            set padded [spare_padded $master]
            if {$padded} {
                lappend slots [list gap "" "" $offset]
                incr offset
            }
            lappend slots [list $kind $role $master $offset]
            incr offset [expr {[$master getWidth] / $::site_width}]
            if {$padded} {
                lappend slots [list gap "" "" $offset]
                incr offset
            }
        }
        if {$loads > $::spare_tie_loads} {
            error "spare unit $unit: $loads inputs on one tie cell, at most $::spare_tie_loads"
        }
        lappend units [list $offset $slots]
    }
    if {[lsort $unit_roles] ne [lsort [dict keys $masters]]} {
        error "the spare units hold [lsort $unit_roles], the island [lsort [dict keys $masters]]"
    }
    set area [expr {$tie_count * [cell_area $::tie_master]}]
    dict for {role master} $masters {
        set area [expr {$area + [cell_area $master]}]
    }
    return [list [lsort -integer -decreasing -index 0 $units] [expr {[dict size $masters] + $tie_count}] $area]
}

foreach {kind roles specs} [list i $spare_roles $spare_units s $spare_satellite_roles $spare_satellite_units] {
    set masters [role_masters $roles]
    lassign [island_units $masters $specs] units($kind) island_count($kind) island_area($kind)
    set island_sites($kind) [tcl::mathop::+ {*}[lmap unit $units($kind) {lindex $unit 0}]]
    puts [format "Spares: %s holds %d cells and %d tie cells in %d units, %.2f um2" \
        [expr {$kind eq "i" ? "a full island" : "a satellite"}] [dict size $masters] \
        [expr {$island_count($kind) - [dict size $masters]}] [llength $units($kind)] $island_area($kind)]
}

# ----------------------------------------------------------------------------
# Area and the utilization estimate
# ----------------------------------------------------------------------------

# Standard-cell area of the design and of the spares, and the core less
# macros and halos, as scripts/check_outline.tcl counts them
proc standard_area {block} {
    set design 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        if {[spare_is_spare $inst]} {
            set spares [expr {$spares + [cell_area $master]}]
        } else {
            set design [expr {$design + [cell_area $master]}]
        }
    }
    return [list $design $spares]
}

proc union_area {rects} {
    set xs {}
    set ys {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set left  [lindex $xs $i-1]
        set right [lindex $xs $i]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set bottom [lindex $ys $j-1]
            set top    [lindex $ys $j]
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
                    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $area
}

set core [$block getCoreArea]
set kept_out {}
lassign $spare_halo halo_x halo_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend kept_out [list [expr {max([um [$box xMin]] - $halo_x, [um [$core xMin]])}] \
        [expr {max([um [$box yMin]] - $halo_y, [um [$core yMin]])}] \
        [expr {min([um [$box xMax]] + $halo_x, [um [$core xMax]])}] \
        [expr {min([um [$box yMax]] + $halo_y, [um [$core yMax]])}]]
}
set free_area [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]]) - [union_area $kept_out]}]

# Routed utilization estimated from the netlist: the design's cells grow
# by the measured placed-to-routed factor (buffers, the trees, hold and
# the timing ECO), the spares do not
# Routed utilization estimated from the netlist before global placement:
# its standard-cell area times the growth measured from there to the
# routed and repaired database, plus the spare area. Global placement's
# timing-driven rounds buffer the netlist by an amount that varies from
# run to run (2,377 to 2,687 buffers in trials), so the satellite phase
# reads the netlist area that the island phase stored in the database. A
# level without a utilization window (the top) sets no growth and is not
# estimated.
set estimated [info exists spare_growth]
if {$estimated} {
    if {$phase eq "islands"} {
        set netlist_area [lindex [standard_area $block] 0]
        odb::dbDoubleProperty_create $block spare_netlist_area $netlist_area
    } else {
        set property [odb::dbDoubleProperty_find $block spare_netlist_area]
        if {$property eq "NULL"} {
            error "no netlist area stored by the island phase in $::env(SPARES_FROM)"
        }
        set netlist_area [$property getValue]
    }
}
proc utilization_estimate {} {
    lassign [standard_area $::block] design spares
    return [expr {($::netlist_area * $::spare_growth + $spares) / $::free_area}]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Sites taken by fixed cells and spares, and reserved: macro halos,
# blockages and, at the top, the clock trunk rows. Cells that global
# placement may still move take none.
set reserved [spare_reserved_boxes $block $spare_halo $spare_trunk_rows]

# The site map, with a second free site kept on the right of every held
# listed register, where a register sized up in place grows
proc site_map {} {
    spare_site_map $::block $::reserved
    foreach inst $::registers {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        foreach index [spare_row_range [$box yMin] [$box yMax]] {
            set site [lindex [dict get $::spare_rows $index] 3]
            spare_mark $index [expr {[$box xMax] + $site}] [expr {[$box xMax] + 2 * $site}] p {.}
        }
    }
}
set cell_margin     [ord::microns_to_dbu $spare_margin]

# A cell centre lies within half the check grid's pitch of a check point
# in its row, so the check points must stay that much, and half a micron
# more, inside the cell bound
set check_reach [expr {[ord::microns_to_dbu $spare_cell_reach] - [ord::microns_to_dbu [expr {[lindex $spare_check_grid 0] / 2.0 + 0.5}]]}]
set register_margin [ord::microns_to_dbu $spare_satellite_margin]
set register_reach  [ord::microns_to_dbu $spare_register_reach]
set cell_reach      [ord::microns_to_dbu $spare_cell_reach]
set room            [ord::microns_to_dbu 25.0]
set limit [expr {[[$block getDieArea] dx] + [[$block getDieArea] dy]}]

# Candidate centres on a grid of pitch (um) on every rows-th row, where
# the free sites within 25 um hold the island share times over, so that
# its cells stay close to its centre
proc candidate_centres {kind share pitch rows} {
    set pitch [ord::microns_to_dbu $pitch]
    set candidates {}
    dict for {index row} $::spare_rows {
        lassign $row row_x row_y row_top site count
        if {(($row_y - $::spare_row_base) / $::spare_row_height) % $rows} continue
        set y [expr {($row_y + $row_top) / 2}]
        for {set x [expr {$row_x + $pitch / 2}]} {$x < $row_x + $count * $site} {incr x $pitch} {
            if {[spare_free_near $x $y $::room] >= $share * $::island_sites($kind)} {
                lappend candidates [list $x $y]
            }
        }
    }
    return $candidates
}

# Points of the standard-cell rows that the cell bound must cover: the
# centre of every site on a grid of pitch (um) on every rows-th row, held
# and reserved sites included, since the floorplan's close registers, the
# port buffers and the tie cells of the SRAM pins stand there
proc row_points {pitch rows} {
    set pitch [ord::microns_to_dbu $pitch]
    set points {}
    dict for {index row} $::spare_rows {
        lassign $row row_x row_y row_top site count
        if {(($row_y - $::spare_row_base) / $::spare_row_height) % $rows} continue
        set y [expr {($row_y + $row_top) / 2}]
        for {set x [expr {$row_x + $site / 2}]} {$x < $row_x + $count * $site} {incr x $pitch} {
            lappend points [list $x $y]
        }
        lappend points [list [expr {$row_x + $count * $site - $site / 2}] $y]
    }
    return $points
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Marks a unit's sites as taken and its gaps as padding, and returns the
# sums of its cells' centres
proc claim_unit {index start slots} {
    lassign [dict get $::spare_rows $index] row_x row_y row_top
    set sum_x 0
    set sum_y 0
    foreach slot $slots {
        lassign $slot kind role master offset
        if {$kind eq "gap"} {
            spare_claim $index [expr {$start + $offset}] 1 0 p
            continue
        }
        set cell_width [expr {[$master getWidth] / $::site_width}]
        spare_claim $index [expr {$start + $offset}] $cell_width 0
        incr sum_x [expr {$row_x + ($start + $offset) * $::site_width + $cell_width * $::site_width / 2}]
        incr sum_y [expr {($row_y + $row_top) / 2}]
    }
    return [list $sum_x $sum_y]
}

# Sites for one island's units, widest first, each aimed at the point that
# brings the mean of the island's cells back to its centre. Units must
# stand on free sites with a free site on each side, so that the placer's
# padding of the design's cells next to them holds. Returns {sites mean_x
# mean_y} with one {index start} a unit.
proc plan_island {kind x y} {
    set placed 0
    set sum_x 0
    set sum_y 0
    set pull [ord::microns_to_dbu 25.0]
    set sites {}
    set total $::island_count($kind)
    foreach unit $::units($kind) {
        lassign $unit width slots
        set cells [llength [lsearch -all -index 0 -not $slots gap]]
        set left [expr {$total - $placed}]
        set aim_x [expr {min(max(($total * $x - $sum_x) / $left, $x - $pull), $x + $pull)}]
        set aim_y [expr {min(max(($total * $y - $sum_y) / $left, $y - $pull), $y + $pull)}]
        set found [spare_find_site $aim_x $aim_y $width 1 $::limit]
        if {![llength $found]} {
            error "no free sites for a spare unit near ([um $x], [um $y]) um"
        }
        lassign $found distance index start
        set ::farthest [expr {max($::farthest, $distance)}]
        lassign [claim_unit $index $start $slots] unit_x unit_y
        spare_claim $index [expr {$start - 1}] 1 0 p
        spare_claim $index [expr {$start + $width}] 1 0 p
        incr sum_x $unit_x
        incr sum_y $unit_y
        incr placed $cells
        lappend sites [list $index $start]
    }
    return [list $sites [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

proc trial_island {kind x y} {
    set saved [array get ::spare_text]
    set farthest $::farthest
    set planned [plan_island $kind $x $y]
    array set ::spare_text $saved
    set ::farthest $farthest
    return $planned
}

# One island's instances on its planned sites, locked and do-not-touch, and
# in each unit the tie net from its tie cell to every input of the unit's
# other cells
proc build_island {kind prefix x y} {
    lassign [plan_island $kind $x $y] sites mean_x mean_y
    if {$kind eq "i"} {
        set ::centre_offset [expr {max($::centre_offset, int(hypot($mean_x - $x, $mean_y - $y)))}]
    }
    foreach unit $::units($kind) site $sites {
        lassign $site index start
        set net ""
        set loads {}
        foreach slot [lindex $unit 1] {
            lassign $slot slot_kind role master offset
            if {$slot_kind eq "gap"} continue
            set inst [odb::dbInst_create $::block $master ${prefix}_$role]
            spare_place $inst $index [expr {$start + $offset}]
            $inst setPlacementStatus LOCKED
            lappend ::spare_cells $inst
            if {$slot_kind eq "tie"} {
                set net [odb::dbNet_create $::block ${prefix}_${role}_net]
                $net setSigType SIGNAL
                [$inst findITerm [lindex $::tie_low 1]] connect $net
            } else {
                foreach name [master_inputs $master] {
                    lappend loads [$inst findITerm $name]
                }
            }
        }
        foreach iterm $loads {
            $iterm connect $net
        }
        lappend ::tie_nets $net
    }
}

# Next free island number of a kind
proc next_number {kind} {
    set last -1
    foreach inst [$::block getInsts] {
        if {[regexp "^spare_${kind}(\[0-9\]+)_" [$inst getName] -> number]} {
            set last [expr {max($last, [scan $number %d])}]
        }
    }
    return [expr {$last + 1}]
}

# ----------------------------------------------------------------------------
# Listed registers
# ----------------------------------------------------------------------------

set registers {}
dict for {pattern insts} [spare_pattern_registers $block $spare_registers] {
    if {![llength $insts]} {
        error "no register matches $pattern"
    }
    lappend registers {*}$insts
}
puts "Spares: [llength $registers] listed registers"

site_map
set sites [spare_site_counts]
puts [format "Spares: sites free %d, held cells %d, padding %d, reserved %d" \
    [dict get $sites .] [dict get $sites X] [dict get $sites p] [dict get $sites r]]

# Centres of the cells of each fix kind that a satellite would place at
# x, y, the map left as it was
proc trial_fix_points {x y {kind s}} {
    lassign [trial_island $kind $x $y] sites
    set points {}
    foreach unit $::units($kind) site $sites {
        lassign $site index start
        lassign [dict get $::spare_rows $index] row_x row_y row_top
        foreach slot [lindex $unit 1] {
            lassign $slot slot_kind role master offset
            if {$slot_kind ne "cell"} continue
            set width [$master getWidth]
            foreach {kind patterns} $::spare_fix_kinds {
                foreach pattern $patterns {
                    if {[string match $pattern $role]} {
                        dict lappend points $kind [list $role \
                            [expr {$row_x + ($start + $offset) * $::site_width + $width / 2}] [expr {($row_y + $row_top) / 2}]]
                    }
                }
            }
        }
    }
    return $points
}

# Kinds of fix that each register still lacks within reach, from the
# spares placed so far, as {inst kinds} pairs
proc register_needs {insts reach} {
    set points [spare_fix_points [spare_islands $::block]]
    set needs {}
    foreach inst $insts {
        lassign [spare_centre $inst] x y
        set kinds {}
        foreach {kind patterns} $::spare_fix_kinds {
            set near 0
            foreach entry [expr {[dict exists $points $kind] ? [dict get $points $kind] : {}}] {
                lassign $entry name cx cy
                if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend kinds $kind
            }
        }
        if {[llength $kinds]} {
            lappend needs $inst $kinds
        }
    }
    return $needs
}

# Registers whose every lacking kind a trial satellite brings within reach
proc trial_count {trial needs reach} {
    set count 0
    foreach {inst kinds} $needs {
        lassign [spare_centre $inst] rx ry
        set met 1
        foreach kind $kinds {
            set reached 0
            foreach point [expr {[dict exists $trial $kind] ? [dict get $trial $kind] : {}}] {
                lassign $point role px py
                if {abs($px - $rx) + abs($py - $ry) <= $reach} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                set met 0
                break
            }
        }
        incr count $met
    }
    return $count
}

# Satellites for registers beyond the bound less the margin. Each round
# tries a satellite at every grid point within reach of an open register
# and builds the one that brings the most open registers within reach of
# every fix kind. Registers that no satellite brings within the margin,
# where the rows around them are full, then take one that brings them
# within the bound itself, since they no longer move. Returns the
# registers left beyond the bound less the margin.
proc place_satellites {insts} {
    set aim [expr {$::register_reach - $::register_margin}]
    set left [place_satellites_within $insts $aim]
    if {[llength $left]} {
        place_satellites_within $left $::register_reach
        set left [dict keys [register_needs $left $aim]]
    }
    return $left
}

proc place_satellites_within {insts aim} {
    set grid [candidate_centres s 1 $::spare_grid_pitch $::spare_grid_rows]
    set bin [ord::microns_to_dbu 20]
    array set binned {}
    foreach candidate $grid {
        lassign $candidate cx cy
        lappend binned([expr {$cx / $bin}],[expr {$cy / $bin}]) $candidate
    }
    set needs [register_needs $insts $aim]
    while {[llength $needs]} {
        set tried {}
        foreach {inst kinds} $needs {
            lassign [spare_centre $inst] x y
            foreach key [spare_cover_bins $x $y $aim $bin] {
                if {![info exists binned($key)]} continue
                foreach candidate $binned($key) {
                    lassign $candidate cx cy
                    if {abs($cx - $x) + abs($cy - $y) <= $aim} {
                        dict set tried $candidate 1
                    }
                }
            }
        }
        set best ""
        set best_count 0
        foreach candidate [dict keys $tried] {
            set count [trial_count [trial_fix_points {*}$candidate] $needs $aim]
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        if {$best eq ""} break
        build_island s [format spare_s%02d [next_number s]] {*}$best
        set needs [register_needs [dict keys $needs] $aim]
    }
    return [dict keys $needs]
}

# Full islands moved onto the listed registers' clusters, so that they
# serve both bounds and fewer satellites are needed. Each round tries every
# full island at every cell-grid candidate within reach of a register that
# lacks a fix kind, where every row point that only this island covers
# stays within the cell bound less the margin and the island's centre
# offset, and moves the island that brings the most such registers within
# reach. An island moves once. Returns the number of islands moved.
proc move_islands {insts points reach aim} {
    set slack [ord::microns_to_dbu 3.0]
    set grid [candidate_centres i 1 {*}$::spare_cell_grid]
    set moved 0
    set done {}
    for {set round 0} {$round < [dict size [spare_full_islands [spare_islands $::block]]]} {incr round} {
        set needs [register_needs $insts $aim]
        if {![llength $needs]} break
        set centres [spare_island_centres [spare_full_islands [spare_islands $::block]]]

        # Row points that each island alone covers
        array unset own
        foreach point $points {
            lassign $point px py
            set covering {}
            dict for {island centre} $centres {
                lassign $centre cx cy
                if {hypot($px - $cx, $py - $cy) <= $reach} {
                    lappend covering $island
                    if {[llength $covering] > 1} break
                }
            }
            if {[llength $covering] == 1} {
                lappend own([lindex $covering 0]) $point
            }
        }

        set tried {}
        foreach candidate $grid {
            lassign $candidate cx cy
            foreach {inst kinds} $needs {
                lassign [spare_centre $inst] x y
                if {abs($cx - $x) + abs($cy - $y) <= $aim} {
                    lappend tried $candidate
                    break
                }
            }
        }
        set best ""
        set best_count 1
        foreach candidate $tried {
            lassign $candidate cx cy
            set count [trial_count [trial_fix_points $cx $cy i] $needs $aim]
            if {$count <= $best_count} continue
            dict for {island centre} $centres {
                if {[dict exists $done $island]} continue
                set fits 1
                foreach point [expr {[info exists own($island)] ? $own($island) : {}}] {
                    lassign $point px py
                    if {hypot($px - $cx, $py - $cy) > $reach - $slack} {
                        set fits 0
                        break
                    }
                }
                if {$fits} {
                    set best [list $island $candidate]
                    set best_count $count
                    break
                }
            }
        }
        if {$best eq ""} break
        lassign $best island candidate
        destroy_island spare_$island
        site_map
        build_island i spare_$island {*}$candidate
        dict set done $island 1
        incr moved
        puts [format "Spares: island %s moved to (%.2f, %.2f) um for %d listed registers" $island \
            [um [lindex $candidate 0]] [um [lindex $candidate 1]] $best_count]
    }
    return $moved
}

# Row points beyond reach of every full island's actual centre, as
# {x y island distance}, nearest island named without its prefix
proc uncovered_points {points reach} {
    set centres [spare_island_centres [spare_full_islands [spare_islands $::block]]]
    set open {}
    foreach point $points {
        lassign $point px py
        lassign [spare_nearest $px $py $centres euclidean] island distance
        if {$distance > $reach} {
            lappend open [list $px $py $island $distance]
        }
    }
    return [lsort -real -decreasing -index 3 $open]
}

# Moves one of the three islands nearest an open point to the aim, on a
# grid of about a row and two sites around its own, whose trial centre
# leaves the fewest check points within 200 um of it open, if that closes
# the point and leaves fewer open than before. Returns 1 on a move.
proc repair_cover {px py points reach} {
    set centres [spare_island_centres [spare_full_islands [spare_islands $::block]]]
    set order [lsort -real -index 1 [lmap {island centre} $centres {
        list $island [expr {hypot($px - [lindex $centre 0], $py - [lindex $centre 1])}]
    }]]
    set near_reach [ord::microns_to_dbu 200]
    set step_x [expr {2 * $::site_width}]
    set step_y $::spare_row_height
    foreach entry [lrange $order 0 2] {
        set island [lindex $entry 0]
        lassign [dict get $centres $island] cx cy
        lassign [dict get $::aims spare_$island] ax ay

        # Distance from each nearby point to the other islands
        set nearby {}
        foreach point $points {
            lassign $point qx qy
            if {abs($qx - $cx) > $near_reach || abs($qy - $cy) > $near_reach} continue
            set other ""
            dict for {name centre} $centres {
                if {$name eq $island} continue
                set distance [expr {hypot($qx - [lindex $centre 0], $qy - [lindex $centre 1])}]
                if {$other eq "" || $distance < $other} {
                    set other $distance
                }
            }
            lappend nearby [list $qx $qy $other]
        }

        set now_open 0
        foreach point $nearby {
            lassign $point qx qy other
            if {$other > $reach && hypot($qx - $cx, $qy - $cy) > $reach} {
                incr now_open
            }
        }

        destroy_island spare_$island
        site_map
        set best ""
        set best_open $now_open
        for {set dx -4} {$dx <= 4} {incr dx} {
            for {set dy -2} {$dy <= 2} {incr dy} {
                set aim [list [expr {$ax + $dx * $step_x}] [expr {$ay + $dy * $step_y}]]
                lassign [trial_island i {*}$aim] sites mean_x mean_y
                if {hypot($px - $mean_x, $py - $mean_y) > $reach} continue
                set left 0
                foreach point $nearby {
                    lassign $point qx qy other
                    if {$other > $reach && hypot($qx - $mean_x, $qy - $mean_y) > $reach} {
                        incr left
                    }
                }
                if {$left < $best_open} {
                    set best $aim
                    set best_open $left
                }
            }
        }
        if {$best eq ""} {
            set best [list $ax $ay]
        }
        build_island i spare_$island {*}$best
        dict set ::aims spare_$island $best
        if {$best_open < $now_open} {
            puts [format "Spares: island %s built again %.2f um from its aim, %d check points near it left open" \
                $island [um [expr {round(hypot([lindex $best 0] - $ax, [lindex $best 1] - $ay))}]] $best_open]
            return 1
        }
    }
    return 0
}

# Takes an island's cells and tie nets out of the database
proc destroy_island {prefix} {
    foreach net [$::block getNets] {
        if {[string match ${prefix}_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
    foreach inst [$::block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        set index [lsearch -exact $::spare_cells $inst]
        set ::spare_cells [lreplace $::spare_cells $index $index]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net [$::block getNets] {
        if {![string match ${prefix}_* [$net getName]]} continue
        set index [lsearch -exact $::tie_nets $net]
        set ::tie_nets [lreplace $::tie_nets $index $index]
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# The phases
# ----------------------------------------------------------------------------

set spare_cells {}
set tie_nets {}
set farthest 0
set centre_offset 0
set misses {}

if {$phase eq "islands"} {
    set held [lsearch -all -inline -not [lmap inst $registers {expr {[$inst isFixed] ? $inst : ""}}] {}]

    # Full islands cover every site of the standard-cell rows within the
    # straight-line bound less the margin, so that wherever placement puts
    # a cell an island's centre lies within reach. The cover is run plain
    # and with each of twelve sweeps, and the smallest is kept.
    set points [row_points {*}$spare_cover_grid]
    set check_points [row_points {*}$spare_check_grid]
    set candidates [candidate_centres i 1 {*}$spare_cell_grid]
    lassign [spare_cover $points $candidates [expr {$cell_reach - $cell_margin}] euclidean] centres missed
    puts [format "Spares: %d candidate centres, %d full islands cover %d row points within %.0f um less %.0f um, %d points beyond every candidate" \
        [llength $candidates] [llength $centres] [llength $points] [um $cell_reach] [um $cell_margin] [llength $missed]]
    if {[llength $missed]} {
        lappend misses "[llength $missed] row points beyond every candidate island, first at [lmap p [lrange $missed 0 2] {lmap v $p {um $v}}] um"
    }
    if {[llength $centres] > $spare_islands_max} {
        lappend misses "[llength $centres] full islands, at most $spare_islands_max"
    }
    set number 0
    set aims {}
    foreach centre $centres {
        set prefix [format spare_i%02d $number]
        build_island i $prefix {*}$centre
        dict set aims $prefix $centre
        incr number
    }

    # An island's cells land a little off its aim. For a check point left
    # beyond the check reach, the islands nearest it try aims on a small
    # grid around their own, each judged by its trial centre, and the aim
    # that leaves fewest check points open near the island is built. Where
    # no aim closes the point, a new island goes to the candidate that
    # reaches the most points still open.
    for {set round 0} {$round < 48} {incr round} {
        set open [uncovered_points $check_points $check_reach]
        if {![llength $open]} break
        lassign [lindex $open 0] px py
        if {![repair_cover $px $py $check_points $check_reach]} {
            set best ""
            set best_count 0
            foreach candidate $candidates {
                lassign $candidate cx cy
                set count 0
                foreach point $open {
                    lassign $point ox oy
                    if {hypot($ox - $cx, $oy - $cy) <= $check_reach - $cell_margin} {
                        incr count
                    }
                }
                if {$count > $best_count} {
                    set best $candidate
                    set best_count $count
                }
            }
            if {$best eq ""} break
            set prefix [format spare_i%02d [next_number i]]
            build_island i $prefix {*}$best
            dict set aims $prefix $best
            puts [format "Spares: island %s added for %d check points left open" [string range $prefix 6 end] $best_count]
        }
    }

    # Satellites beside the listed registers that the floorplan holds
    puts "Spares: [llength $held] listed registers held by the floorplan"
    if {$spare_move_islands} {
        move_islands $held $check_points $check_reach [expr {$register_reach - $register_margin}]
    }
    set left [place_satellites $held]
} else {
    # The listed registers first take the nearest legal sites to their
    # global-placement positions, with the padding of section 5.3 and one
    # more free site on the right, where a register sized up in place
    # grows, and are
    # LOCKED there, like the spares, so that the second placement and the
    # place stage's legalization leave them where the satellites are
    # chosen for them
    set held 0
    set moved 0
    foreach inst $registers {
        if {[$inst isFixed]} continue
        set master [$inst getMaster]
        lassign [spare_centre $inst] x y
        set width [expr {[$master getWidth] / $site_width}]
        set padded [spare_padded $master]
        set found [spare_find_site $x $y [expr {$width + 1}] $padded $limit]
        if {![llength $found]} {
            error "no legal site for the listed register [$inst getName]"
        }
        lassign $found distance index start
        spare_place $inst $index $start
        spare_claim $index $start $width $padded
        spare_claim $index [expr {$start + $width + 1}] 1 0 p
        $inst setPlacementStatus LOCKED
        set moved [expr {max($moved, $distance)}]
        incr held
    }
    puts [format "Spares: %d listed registers legalized and held for the second placement, moved at most %.2f um" $held [um $moved]]
    set points [row_points {*}$spare_cover_grid]
    set check_points [row_points {*}$spare_check_grid]
    if {$spare_move_islands} {
        move_islands $registers $check_points $check_reach [expr {$register_reach - $register_margin}]
    }
    set left [place_satellites $registers]
}
# The margin allows for moves that the listed registers, LOCKED here and
# FIRM from the place stage on, no longer make, so a register that no
# satellite brings within it passes if the spares reach it within the
# bound itself. The spacing check holds the bound after the place stage,
# the trees and on the final database.
if {[llength $left]} {
    set beyond [dict keys [register_needs $left $register_reach]]
    if {[llength $beyond]} {
        lappend misses "[llength $beyond] listed registers beyond [um $register_reach] um of a spare of each kind: [lrange [lmap inst $beyond {$inst getName}] 0 9]"
    }
    set inside [lmap inst $left {expr {$inst in $beyond ? [continue] : [$inst getName]}}]
    if {[llength $inside]} {
        puts [format "Spares: %d listed registers within %.1f um but beyond %.1f um, which no satellite brings closer: %s" \
            [llength $inside] [um $register_reach] [um [expr {$register_reach - $register_margin}]] [lrange $inside 0 9]]
    }
}

# Supplies first, since the database refuses connections to a cell or net
# marked do-not-touch; the new cells and their tie nets are then marked
global_connect
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts {}
foreach inst [$block getInsts] {
    if {[spare_is_spare $inst]} {
        dict incr counts [[$inst getMaster] getName]
    }
}
lassign [standard_area $block] design_area spare_area
set islands [spare_islands $block]
set full [spare_full_islands $islands]
puts [format "Spares: %d cells placed in this phase, %d in all: %d full islands and %d satellites" \
    [llength $spare_cells] [tcl::mathop::+ {*}[dict values $counts]] [dict size $full] \
    [expr {[dict size $islands] - [dict size $full]}]]
puts "Spares: by master [join [lmap {name count} [lsort -stride 2 $counts] {string cat $name " " $count}] {, }]"
puts [format "Spares: area %.1f um2, %.2f%% of the design's %.1f um2; unit farthest %.2f um from its aim" \
    $spare_area [expr {100.0 * $spare_area / $design_area}] $design_area [um $farthest]]
if {$estimated} {
    set estimate [utilization_estimate]
    puts [format "Spares: routed utilization estimate %.2f%% (netlist %.1f um2 x %.3f + spares %.1f um2 over %.1f um2), limit %.2f%%" \
        [expr {100.0 * $estimate}] $netlist_area $spare_growth $spare_area $free_area [expr {100.0 * $spare_estimate_limit}]]
    if {$estimate > $spare_estimate_limit} {
        lappend misses [format "routed utilization estimate %.2f%% above %.2f%%" [expr {100.0 * $estimate}] [expr {100.0 * $spare_estimate_limit}]]
    }
} else {
    puts "Spares: no utilization window at this level, no estimate"
}

# Island spread: each full island's cells' farthest distance from its centre
set spread 0
dict for {island insts} $full {
    lassign [dict get [spare_island_centres [dict create $island $insts]] $island] cx cy
    foreach inst $insts {
        lassign [spare_centre $inst] x y
        set spread [expr {max($spread, int(hypot($x - $cx, $y - $cy)))}]
    }
}
puts [format "Spares: island spread at most %.2f um, centres at most %.2f um from their cover points" [um $spread] [um $centre_offset]]
if {[dict size $full] > $spare_islands_max} {
    lappend misses "[dict size $full] full islands, at most $spare_islands_max"
}

# The finely sampled row points judged against the islands' actual centres
if {[info exists check_points]} {
    set actual [dict values [spare_island_centres $full]]
    set far 0
    set worst_point 0
    foreach point $check_points {
        lassign $point px py
        set nearest ""
        foreach centre $actual {
            lassign $centre cx cy
            set distance [expr {hypot($px - $cx, $py - $cy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set worst_point [expr {max($worst_point, $nearest)}]
        if {$nearest > $check_reach} {
            incr far
        }
    }
    puts [format "Spares: check points at most %.2f um from a full island's centre, at most %.2f um allowed" \
        [um [expr {round($worst_point)}]] [um $check_reach]]
    if {$far} {
        lappend misses "$far check points beyond [um $check_reach] um of every full island's centre"
    }
}

# Registers placed so far: the reach of the bound at this phase
set placed [lsearch -all -inline -not [lmap inst $registers {expr {[$inst isPlaced] ? $inst : ""}}] {}]
lassign [spare_fix_bound $placed [spare_fix_points $islands] $register_reach] worst beyond
dict for {kind entry} $worst {
    puts [format "Spares: %s worst %.2f um (%s)" $kind [um [lindex $entry 0]] [lindex $entry 1]]
}
puts "Spares: [llength $beyond] of [llength $placed] placed listed registers beyond [um $register_reach] um"

if {[llength $misses]} {
    foreach miss $misses {
        puts "Spares: FAIL $miss"
    }
    error "spare placement failed: [llength $misses] misses"
}

save_database $::env(SPARES_TO)
