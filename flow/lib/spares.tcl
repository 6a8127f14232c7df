# ============================================================================
# spares.tcl: spare-cell islands, free sites and bounds
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc spare_is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# Island and role of a spare cell's name, spare_<island>_<role>, with
# island i<NN> a full island and s<NN> a satellite
proc spare_name_parts {name} {
    if {![regexp {^spare_([is][0-9]+)_([a-z]+[0-9]+)$} $name -> island role]} {
        return {}
    }
    return [list $island $role]
}

proc spare_signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

proc spare_padded {master} {
    return [expr {[string match CORE* [$master getType]]
                  && [spare_signal_pins $master] >= $::padding_pin_count}]
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every placed instance that is not a macro, a filler or a spare
proc spare_level_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
        if {![$inst isPlaced] || [spare_is_spare $inst]} continue
        lappend cells $inst
    }
    return $cells
}

# Flip-flops and latches, clock gates left out
proc spare_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"}]
}

# Registers by master among the scan flip-flops
proc spare_scan_masters {block} {
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[spare_is_spare $inst] || ![spare_is_register $inst]} continue
        if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
        dict incr counts [$master getName]
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

# Registers that match each pattern, pattern by pattern
proc spare_pattern_registers {block patterns} {
    set matched {}
    foreach pattern $patterns {
        dict set matched $pattern {}
    }
    foreach inst [$block getInsts] {
        if {[spare_is_spare $inst] || ![spare_is_register $inst]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict lappend matched $pattern $inst
                break
            }
        }
    }
    return $matched
}

# The listed registers held FIRM once legalized, so that no later
# detailed placement (scan, the trees, hold repair, the timing ECO) moves
# them away from their satellites. Every pattern must match.
proc spare_hold_registers {block patterns} {
    set held 0
    dict for {pattern insts} [spare_pattern_registers $block $patterns] {
        if {![llength $insts]} {
            error "no register matches $pattern"
        }
        foreach inst $insts {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    puts "Spares: $held listed registers held placed"
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Spare cells by island
proc spare_islands {block} {
    set islands {}
    foreach inst [$block getInsts] {
        if {![spare_is_spare $inst]} continue
        set parts [spare_name_parts [$inst getName]]
        if {![llength $parts]} {
            error "spare cell [$inst getName] is not named spare_<island>_<role>"
        }
        dict lappend islands [lindex $parts 0] $inst
    }
    return $islands
}

# Full islands alone, satellites left out
proc spare_full_islands {islands} {
    set full {}
    dict for {island insts} $islands {
        if {[string match i* $island]} {
            dict set full $island $insts
        }
    }
    return $full
}

# Distance in dbu, Manhattan or Euclidean
proc spare_distance {dx dy metric} {
    if {$metric eq "euclidean"} {
        return [expr {hypot($dx, $dy)}]
    }
    return [expr {abs($dx) + abs($dy)}]
}

# Centre of each island, the mean of its cells' centres
proc spare_island_centres {islands} {
    set centres {}
    dict for {island insts} $islands {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [spare_centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $insts]
        dict set centres $island [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $centres
}

# Nearest island to a point and its distance in dbu
proc spare_nearest {x y centres {metric manhattan}} {
    set best ""
    set best_distance 0
    dict for {island centre} $centres {
        lassign $centre cx cy
        set distance [spare_distance [expr {$x - $cx}] [expr {$y - $cy}] $metric]
        if {$best eq "" || $distance < $best_distance} {
            set best $island
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Worst distance from cells to their nearest island, as
# {distance cell island}, and the cells beyond reach (dbu)
proc spare_bound {cells centres reach {metric manhattan}} {
    set worst [list -1 "" ""]
    set beyond {}
    foreach inst $cells {
        lassign [spare_centre $inst] x y
        lassign [spare_nearest $x $y $centres $metric] island distance
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance [$inst getName] $island]
        }
        if {$distance > $reach} {
            lappend beyond [list [$inst getName] $distance]
        }
    }
    return [list $worst [lsort -real -index 1 -decreasing $beyond]]
}

# Spare cells that a fix near a register takes, by kind and role pattern
set spare_fix_kinds {
    flop     {flop*}
    inverter {inv*}
    gate     {nand* nor*}
}

# Centres of the spare cells of each fix kind, over islands and satellites
proc spare_fix_points {islands} {
    set points {}
    foreach {kind patterns} $::spare_fix_kinds {
        dict set points $kind {}
    }
    dict for {island insts} $islands {
        foreach inst $insts {
            set role [lindex [spare_name_parts [$inst getName]] 1]
            foreach {kind patterns} $::spare_fix_kinds {
                foreach pattern $patterns {
                    if {[string match $pattern $role]} {
                        dict lappend points $kind [list [$inst getName] {*}[spare_centre $inst]]
                    }
                }
            }
        }
    }
    return $points
}

# Manhattan distance from each register to the nearest spare of each fix
# kind. Returns {worst beyond}: worst a dict of kind to {distance register
# spare}, beyond the registers with some kind past reach as {name distance
# kind}, farthest first (dbu).
proc spare_fix_bound {registers points reach} {
    set worst {}
    set beyond {}
    foreach inst $registers {
        lassign [spare_centre $inst] x y
        set far 0
        set far_kind ""
        foreach {kind entries} $points {
            set best ""
            set best_name ""
            foreach entry $entries {
                lassign $entry name cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_name $name
                }
            }
            if {$best eq ""} {
                set best Inf
            }
            if {![dict exists $worst $kind] || $best > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $best [$inst getName] $best_name]
            }
            if {$best > $reach && $best > $far} {
                set far $best
                set far_kind $kind
            }
        }
        if {$far_kind ne ""} {
            lappend beyond [list [$inst getName] $far $far_kind]
        }
    }
    return [list $worst [lsort -real -index 1 -decreasing $beyond]]
}

# ----------------------------------------------------------------------------
# Reserved areas
# ----------------------------------------------------------------------------

# Boxes that no spare may overlap, as {kind x0 y0 x1 y1} in dbu: full
# placement blockages, macro halos and the trunk rows: trunk_rows lists
# rows north of the macros by index from the south (0 the first row
# wholly north of them), where the clock script puts the trunks' buffers.
# The rows are known from the floorplan on, before any trunk cell exists.
proc spare_reserved_boxes {block halo trunk_rows} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        # A partial blockage only steers global placement's density, and
        # the place stage removes it before legalization
        if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} continue
        set box [$blockage getBBox]
        lappend boxes [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $halo halo_x halo_y
    set halo_x [ord::microns_to_dbu $halo_x]
    set halo_y [ord::microns_to_dbu $halo_y]
    set macro_top ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list halo [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        if {$macro_top eq "" || [$box yMax] > $macro_top} {
            set macro_top [$box yMax]
        }
    }
    if {[llength $trunk_rows]} {
        if {$macro_top eq ""} {
            error "trunk rows asked for in a level without macros"
        }
        set margin_rows {}
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] >= $macro_top} {
                lappend margin_rows [[$row getBBox] yMin]
            }
        }
        set margin_rows [lsort -integer -unique $margin_rows]
        foreach index $trunk_rows {
            if {$index >= [llength $margin_rows]} {
                error "trunk row $index beyond the [llength $margin_rows] rows north of the macros"
            }
            set row_y [lindex $margin_rows $index]
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[$box yMin] == $row_y} {
                    lappend boxes [list trunk_row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# ----------------------------------------------------------------------------
# Site map
# ----------------------------------------------------------------------------

# Each row is a string with one character a site: . free, X a held cell
# or a spare, p padding, r reserved. Cells that placement may still move
# take no sites.
# spare_rows holds {x0 y0 y1 site count orient} for each row index, and
# every row lies on one grid of row heights.
proc spare_row_range {y0 y1} {
    set found {}
    set height $::spare_row_height
    set first [expr {max(0, ($y0 - $::spare_row_base) / $height)}]
    for {set k $first} {$::spare_row_base + $k * $height < $y1} {incr k} {
        set row_y [expr {$::spare_row_base + $k * $height}]
        if {[dict exists $::spare_rows_at $row_y] && $row_y + $height > $y0} {
            lappend found {*}[dict get $::spare_rows_at $row_y]
        }
    }
    return $found
}

proc spare_mark {index x0 x1 char {only ""}} {
    lassign [dict get $::spare_rows $index] row_x row_y row_top site count
    set first [expr {max(0, ($x0 - $row_x) / $site)}]
    set last  [expr {min($count - 1, ($x1 - $row_x + $site - 1) / $site - 1)}]
    if {$first > $last} return
    if {$only eq ""} {
        set ::spare_text($index) [string replace $::spare_text($index) $first $last \
            [string repeat $char [expr {$last - $first + 1}]]]
        return
    }
    for {set i $first} {$i <= $last} {incr i} {
        if {[string index $::spare_text($index) $i] in $only} {
            set ::spare_text($index) [string replace $::spare_text($index) $i $i $char]
        }
    }
}

proc spare_site_map {block reserved} {
    set ::spare_rows {}
    set rows_at {}
    array unset ::spare_text
    set index 0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set count [$row getSiteCount]
        dict set ::spare_rows $index [list [$box xMin] [$box yMin] [$box yMax] $site $count [$row getOrient]]
        set ::spare_text($index) [string repeat . $count]
        dict lappend rows_at [$box yMin] $index
        set ::spare_row_height [$box dy]
        incr index
    }
    set ::spare_rows_at $rows_at
    set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $rows_at]]

    foreach entry $reserved {
        lassign $entry kind x0 y0 x1 y1
        foreach index [spare_row_range $y0 $y1] {
            spare_mark $index $x0 $x1 r
        }
    }

    set padded {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        if {![$inst isFixed] && ![spare_is_spare $inst]} continue
        set box [$inst getBBox]
        set indices [spare_row_range [$box yMin] [$box yMax]]
        foreach index $indices {
            spare_mark $index [$box xMin] [$box xMax] X
        }
        if {[spare_padded [$inst getMaster]]} {
            lappend padded [list $indices [$box xMin] [$box xMax]]
        }
    }
    foreach entry $padded {
        lassign $entry indices x0 x1
        foreach index $indices {
            set site [lindex [dict get $::spare_rows $index] 3]
            spare_mark $index [expr {$x0 - $site}] $x0 p {. r}
            spare_mark $index $x1 [expr {$x1 + $site}] p {. r}
        }
    }
}

# Free sites by kind over every row
proc spare_site_counts {} {
    set counts {}
    foreach index [array names ::spare_text] {
        set text $::spare_text($index)
        foreach char {. X p r} {
            dict incr counts $char [expr {[string length $text] - [string length [string map [list $char ""] $text]]}]
        }
    }
    return $counts
}

# Free sites within reach (dbu) of a point
proc spare_free_near {x y reach} {
    set free 0
    foreach index [spare_row_range [expr {$y - $reach}] [expr {$y + $reach}]] {
        lassign [dict get $::spare_rows $index] row_x row_y row_top site count
        set first [expr {max(0, ($x - $reach - $row_x) / $site)}]
        set last  [expr {min($count - 1, ($x + $reach - $row_x) / $site)}]
        if {$first > $last} continue
        incr free [regexp -all {\.} [string range $::spare_text($index) $first $last]]
    }
    return $free
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Nearest legal position of a cell of width sites to a point, as
# {distance index site}, or {} when none lies within limit (dbu). A padded
# cell needs a free site on each side as well.
proc spare_find_site {x y width padded limit} {
    set reach [ord::microns_to_dbu 40]
    while 1 {
        set best {}
        foreach index [spare_row_range [expr {$y - $reach}] [expr {$y + $reach}]] {
            lassign [dict get $::spare_rows $index] row_x row_y row_top site count
            set dy [expr {abs(($row_y + $row_top) / 2 - $y)}]
            if {[llength $best] && $dy >= [lindex $best 0]} continue
            set first [expr {max(0, ($x - $reach - $row_x) / $site)}]
            set last  [expr {min($count - 1, ($x + $reach - $row_x) / $site)}]
            if {$first > $last} continue
            set text [string range $::spare_text($index) $first $last]
            set need [expr {$width + ($padded ? 2 : 0)}]
            set offset [expr {$padded ? 1 : 0}]
            # Wanted first site of the cell, centred on x
            set wanted [expr {round(double($x - $row_x) / $site - $width / 2.0) - $first}]
            foreach run [regexp -all -inline -indices {\.+} $text] {
                lassign $run a b
                if {$b - $a + 1 < $need} continue
                set low  [expr {$a + $offset}]
                set high [expr {$b - $offset - $width + 1}]
                set start [expr {min(max($wanted, $low), $high)}]
                set centre [expr {$row_x + ($first + $start) * $site + $width * $site / 2}]
                set distance [expr {abs($centre - $x) + $dy}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $index [expr {$first + $start}]]
                }
            }
        }
        if {[llength $best] && [lindex $best 0] <= $reach} {
            return $best
        }
        if {$reach >= $limit} {
            return $best
        }
        set reach [expr {min(2 * $reach, $limit)}]
    }
}

# Marks a cell of width sites from start in a row as taken, with its
# padding sites, or with char the sites alone
proc spare_claim {index start width padded {char X}} {
    set count [lindex [dict get $::spare_rows $index] 4]
    set last [expr {$start + $width - 1}]
    set ::spare_text($index) [string replace $::spare_text($index) $start $last [string repeat $char $width]]
    if {$padded} {
        foreach side [list [expr {$start - 1}] [expr {$last + 1}]] {
            if {$side >= 0 && $side < $count} {
                set ::spare_text($index) [string replace $::spare_text($index) $side $side p]
            }
        }
    }
}

# Places an instance on a claimed site in the row's orientation
proc spare_place {inst index start} {
    lassign [dict get $::spare_rows $index] row_x row_y row_top site count orient
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $start * $site}] $row_y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Greedy cover
# ----------------------------------------------------------------------------

# Chooses centres among candidates ({x y}, dbu) until every point lies
# within reach of one. Plain greedy takes the candidate that reaches the
# most points not yet covered; gains only fall as points are covered, so
# a candidate is counted again only when it comes to the top. Anchored
# greedy takes the first uncovered point in a sweep across the level and,
# among the candidates that reach it, the one that reaches the most; it
# tiles a uniformly filled region with fewer centres. The cover is run
# plain and with each sweep (by default twelve: along the axes, the
# diagonals and four directions between), and the one that leaves the
# fewest points and then has the fewest centres is kept. Returns
# {centres uncovered}.
proc spare_cover {points candidates reach {metric manhattan} {sweeps {{1 0} {-1 0} {0 1} {0 -1} {1 1} {1 -1} {-1 1} {-1 -1} {2 1} {1 2} {2 -1} {1 -2}}}} {
    set ::spare_euclidean [expr {$metric eq "euclidean"}]
    set best [spare_cover_run $points $candidates $reach ""]
    foreach sweep $sweeps {
        set result [spare_cover_run $points $candidates $reach $sweep]
        if {[llength [lindex $result 1]] < [llength [lindex $best 1]]
            || ([llength [lindex $result 1]] == [llength [lindex $best 1]]
                && [llength [lindex $result 0]] < [llength [lindex $best 0]])} {
            set best $result
        }
    }
    return $best
}

proc spare_cover_run {points candidates reach sweep} {
    set bin [ord::microns_to_dbu 10]
    array set members {}
    set index 0
    foreach point $points {
        lassign $point x y
        lappend members([expr {$x / $bin}],[expr {$y / $bin}]) $index
        set open($index) 1
        incr index
    }

    set chosen {}
    if {$sweep eq ""} {
        set queue {}
        foreach candidate $candidates {
            set gain [spare_cover_gain $candidate $reach $bin members open $points]
            if {$gain > 0} {
                lappend queue [list $gain $candidate]
            }
        }
        set queue [lsort -integer -index 0 $queue]
        while {[array size open] && [llength $queue]} {
            set candidate [lindex $queue end 1]
            set queue [lrange $queue 0 end-1]
            set gain [spare_cover_gain $candidate $reach $bin members open $points]
            if {$gain == 0} continue
            if {[llength $queue] && $gain < [lindex $queue end 0]} {
                set position [lsearch -bisect -integer -index 0 $queue $gain]
                set queue [linsert $queue [expr {$position + 1}] [list $gain $candidate]]
                continue
            }
            lappend chosen $candidate
            spare_cover_take $candidate $reach $bin members open $points
        }
    } else {
        array set nearby {}
        foreach candidate $candidates {
            lassign $candidate x y
            lappend nearby([expr {$x / $bin}],[expr {$y / $bin}]) $candidate
        }
        lassign $sweep sign_x sign_y
        set order [lsort -integer -index 1 [lmap point $points index [lsearch -all $points *] {
            list $index [expr {$sign_x * [lindex $point 0] + $sign_y * [lindex $point 1]}]
        }]]
        set unreached {}
        foreach entry $order {
            set anchor [lindex $entry 0]
            if {![info exists open($anchor)]} continue
            lassign [lindex $points $anchor] x y
            set best ""
            set best_gain 0
            foreach key [spare_cover_bins $x $y $reach $bin] {
                if {![info exists nearby($key)]} continue
                foreach candidate $nearby($key) {
                    lassign $candidate cx cy
                    if {($::spare_euclidean ? hypot($cx - $x, $cy - $y) : abs($cx - $x) + abs($cy - $y)) > $reach} continue
                    set gain [spare_cover_gain $candidate $reach $bin members open $points]
                    if {$gain > $best_gain} {
                        set best $candidate
                        set best_gain $gain
                    }
                }
            }
            if {$best eq ""} {
                lappend unreached $anchor
                unset open($anchor)
                continue
            }
            lappend chosen $best
            spare_cover_take $best $reach $bin members open $points
        }
        foreach anchor $unreached {
            set open($anchor) 1
        }
    }

    # A centre whose points all lie within reach of another is dropped,
    # the latest chosen first
    set covers [lmap centre $chosen {spare_cover_points {*}$centre $reach $points}]
    array set reached {}
    foreach covered $covers {
        foreach member $covered {
            incr reached($member)
        }
    }
    set kept {}
    for {set i [expr {[llength $chosen] - 1}]} {$i >= 0} {incr i -1} {
        set covered [lindex $covers $i]
        set needed 0
        foreach member $covered {
            if {$reached($member) < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            set kept [linsert $kept 0 [lindex $chosen $i]]
            continue
        }
        foreach member $covered {
            incr reached($member) -1
        }
    }
    return [list $kept [lmap member [array names open] {lindex $points $member}]]
}

# Points within reach of a chosen centre leave the bins
proc spare_cover_take {candidate reach bin members_name open_name points} {
    upvar 1 $members_name members $open_name open
    lassign $candidate cx cy
    foreach key [spare_cover_bins $cx $cy $reach $bin] {
        if {![info exists members($key)]} continue
        set kept {}
        foreach member $members($key) {
            lassign [lindex $points $member] x y
            if {($::spare_euclidean ? hypot($x - $cx, $y - $cy) : abs($x - $cx) + abs($y - $cy)) <= $reach} {
                unset open($member)
            } else {
                lappend kept $member
            }
        }
        set members($key) $kept
    }
}

# Indices of the points within reach of a centre
proc spare_cover_points {x y reach points} {
    set found {}
    set index 0
    foreach point $points {
        lassign $point px py
        if {($::spare_euclidean ? hypot($px - $x, $py - $y) : abs($px - $x) + abs($py - $y)) <= $reach} {
            lappend found $index
        }
        incr index
    }
    return $found
}

proc spare_cover_bins {x y reach bin} {
    set keys {}
    for {set bx [expr {($x - $reach) / $bin}]} {$bx <= ($x + $reach) / $bin} {incr bx} {
        for {set by [expr {($y - $reach) / $bin}]} {$by <= ($y + $reach) / $bin} {incr by} {
            lappend keys $bx,$by
        }
    }
    return $keys
}

# Points not yet covered within reach of a candidate, counted bin by bin
proc spare_cover_gain {candidate reach bin members_name open_name points} {
    upvar 1 $members_name members $open_name open
    lassign $candidate x y
    set gain 0
    for {set bx [expr {($x - $reach) / $bin}]} {$bx <= ($x + $reach) / $bin} {incr bx} {
        set x0 [expr {$bx * $bin}]
        set dx_far  [expr {max(abs($x0 - $x), abs($x0 + $bin - $x))}]
        set dx_near [expr {$x < $x0 ? $x0 - $x : ($x > $x0 + $bin ? $x - $x0 - $bin : 0)}]
        for {set by [expr {($y - $reach) / $bin}]} {$by <= ($y + $reach) / $bin} {incr by} {
            if {![info exists members($bx,$by)]} continue
            set y0 [expr {$by * $bin}]
            set dy_far  [expr {max(abs($y0 - $y), abs($y0 + $bin - $y))}]
            if {($::spare_euclidean ? hypot($dx_far, $dy_far) : $dx_far + $dy_far) <= $reach} {
                incr gain [llength $members($bx,$by)]
                continue
            }
            set dy_near [expr {$y < $y0 ? $y0 - $y : ($y > $y0 + $bin ? $y - $y0 - $bin : 0)}]
            if {($::spare_euclidean ? hypot($dx_near, $dy_near) : $dx_near + $dy_near) > $reach} continue
            foreach member $members($bx,$by) {
                lassign [lindex $points $member] px py
                if {($::spare_euclidean ? hypot($px - $x, $py - $y) : abs($px - $x) + abs($py - $y)) <= $reach} {
                    incr gain
                }
            }
        }
    }
    return $gain
}

# ----------------------------------------------------------------------------
# Settings read from another flow script
# ----------------------------------------------------------------------------

# The value of a plain set command in a script, read without running the
# rest of it
proc spare_script_value {file name} {
    set source [open $file]
    set text [read $source]
    close $source
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*set\s+(\S+)\s} $command -> variable] && $variable eq $name} {
            set reader [interp create -safe]
            set value [$reader eval $command]
            interp delete $reader
            return $value
        }
        set command ""
    }
    error "$file sets no $name"
}
