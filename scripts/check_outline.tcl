# ============================================================================
# check_outline.tcl: quad utilization, channels between quads, die outline
# ============================================================================

# Run from the project root as
#   OUTLINE_QUAD_DB=build/quad/final.odb OUTLINE_TOP_DB=build/top/final.odb \
#   openroad -no_init -exit scripts/check_outline.tcl
# Placed or routed databases serve alike. The run fails when a check fails
# or cannot be judged.

# The quad's SRAM halos, kept apart from the top's setup, which has a
# quad_halo_y of its own for the halo around the quads
source flow/dcr_quad/setup.tcl
set sram_halo_x $macro_halo_x
set sram_halo_y $macro_halo_y
source flow/dcr_top/setup.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The quad's outline grows in whole rows of its two strips, about 0.3
# points of utilization a row, and the flow sizes it to 52% within one
# point. The same point is allowed here on every standard cell, repair
# buffers included, so a miss shows that the outline lost its planned room.
set target_util    0.52
set util_tolerance 0.01
set max_channel    40.0
set aspect         2.0

set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-14s %s" $name $detail]
    } else {
        puts [format "FAIL  %-14s %s" $name $detail]
        incr ::failures
    }
}

proc open_block {variable} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        puts "FAIL  check_outline: $variable does not name a database"
        exit 1
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $::env($variable)} message]} {
        puts "FAIL  check_outline: $::env($variable) not read: $message"
        exit 1
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts "FAIL  check_outline: $::env($variable) holds no design"
        exit 1
    }
    return [$chip getBlock]
}

proc um {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin]
                  && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

# Area covered by rectangles {x0 y0 x1 y1}, overlaps counted once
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

# ----------------------------------------------------------------------------
# Quad utilization
# ----------------------------------------------------------------------------

set quad [open_block OUTLINE_QUAD_DB]
set core [$quad getCoreArea]
set core_x0 [um $quad [$core xMin]]
set core_y0 [um $quad [$core yMin]]
set core_x1 [um $quad [$core xMax]]
set core_y1 [um $quad [$core yMax]]

set cell_area 0.0
set cells     0
set kept_out  {}
set macros    0
foreach inst [$quad getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        incr macros
        lappend kept_out [list \
            [expr {max([um $quad [$box xMin]] - $sram_halo_x, $core_x0)}] \
            [expr {max([um $quad [$box yMin]] - $sram_halo_y, $core_y0)}] \
            [expr {min([um $quad [$box xMax]] + $sram_halo_x, $core_x1)}] \
            [expr {min([um $quad [$box yMax]] + $sram_halo_y, $core_y1)}]]
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    incr cells
    set cell_area [expr {$cell_area + [um $quad [$master getWidth]] * [um $quad [$master getHeight]]}]
}

set core_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area [union_area $kept_out]
set free_area  [expr {$core_area - $macro_area}]
if {$macros == 0 || $cells == 0 || $free_area <= 0} {
    puts "FAIL  check_outline: [$quad getName] has $macros macros, $cells cells and $free_area um2 outside them"
    exit 1
}
set utilization [expr {$cell_area / $free_area}]
verdict utilization [expr {abs($utilization - $target_util) <= $util_tolerance}] \
    [format "[$quad getName] %.2f %%: %d cells of %.0f um2 on %.0f um2 of core less %d macros and halos, target %.0f %% within %.0f point" \
        [expr {100 * $utilization}] $cells $cell_area $free_area $macros \
        [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]

# ----------------------------------------------------------------------------
# Channels between quads
# ----------------------------------------------------------------------------

set top [open_block OUTLINE_TOP_DB]

set placed {}
foreach name $quad_instances {
    set inst [$top findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
        puts "FAIL  check_outline: no placed quad $name in [$top getName]"
        exit 1
    }
    lappend placed [list [[$inst getBBox] xMin] $inst]
}
set placed [lsort -integer -index 0 $placed]

set channel_text {}
set crowded {}
set widths_ok 1
for {set i 1} {$i < [llength $placed]} {incr i} {
    set west [lindex $placed $i-1 1]
    set east [lindex $placed $i 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top_y  [expr {min([$west_box yMax], [$east_box yMax])}]
    set width  [um $top [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {$width <= 0 || $width > $max_channel || $top_y <= $bottom} {
        set widths_ok 0
    }
    lappend channel_text [format "%s|%s %.2f um" [$west getName] [$east getName] $width]

    # Plain: no standard cell and no row inside the channel
    set channel [odb::Rect x [$west_box xMax] $bottom [$east_box xMin] $top_y]
    foreach inst [$top getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[overlaps [$inst getBBox] $channel]} {
            lappend crowded [$inst getName]
        }
    }
    foreach row [$top getRows] {
        if {[overlaps [$row getBBox] $channel]} {
            lappend crowded "row [$row getName]"
        }
    }
}
verdict channels [expr {$widths_ok && ![llength $crowded]}] \
    "[join $channel_text {, }], at most $max_channel um; [llength $crowded] cells or rows inside [lrange $crowded 0 4]"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$top getDieArea]
set die_width  [um $top [$die dx]]
set die_height [um $top [$die dy]]
verdict outline [expr {abs([$die dx] - $aspect * [$die dy]) <= 1}] \
    [format "[$top getName] die %.2f x %.2f um, %.4f mm2, width over height %.4f, target %.0f:1" \
        $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
        [expr {double([$die dx]) / [$die dy]}] $aspect]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_outline: $failures checks failed"
    exit 1
}
puts "check_outline: all checks passed"
