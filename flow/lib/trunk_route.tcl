# ============================================================================
# trunk_route.tcl: clock trunks drawn on Metal4 and Metal5
# ============================================================================

# The detailed router reaches a trunk cell's Metal1 pin with short Metal2
# and Metal3 wires, so the trunk nets are drawn here with one via stack at
# each cell pin. They are held as special nets, which the detailed router
# routes around, and afterwards become wiring of type FIXED, which later
# rounds of the router keep.

set trunk_checked_layers {Metal2 Metal3 Metal4 Metal5}
set trunk_run_layer      Metal5
set trunk_drop_layer     Metal4
set trunk_drop_via       Via4_YX

# First via on a Metal1 pin by the shape of its Metal1 pad, then the rest
# of the stack. The _s vias carry pads of the layers' minimum area, so the
# stack needs no patch of metal.
set trunk_pin_vias   {Via1_XY_s Via1_YY_s}
set trunk_stack_vias {Via2_YX_s Via3_XY_s}
set trunk_port_via   Via3_XY_s

# Spacing of Metal2 to Metal5 from a shape of at least the given width,
# widest first. The trunk's own shapes are all narrow.
set trunk_spacing {10.0 0.60 0.39 0.24 0.0 0.21}
# Terminals closer than this in y share one Metal5 run
set trunk_group_span 20.0
# Tracks tried on each side of the wanted one
set trunk_run_tries    60
set trunk_column_tries 120
set trunk_bin_size     10.0

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# From each clock port through single-load buffers to the first net with
# more than one load
proc port_trunk_nets {ports} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        while {$net ne "NULL"} {
            lappend nets $net
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A"} break
            set output [[[lindex $loads 0] getInst] findITerm X]
            if {$output eq "NULL"} break
            set net [$output getNet]
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc trunk_dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# A master's rectangle placed with its instance
proc trunk_place {inst rect} {
    set box    [$inst getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $rect x0 y0 x1 y1
    switch [$inst getOrient] {
        R0      {set placed [list $x0 $y0 $x1 $y1]}
        MX      {set placed [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]}
        MY      {set placed [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1]}
        R180    {set placed [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]]}
        default {error "[$inst getName]: orientation [$inst getOrient] is not handled"}
    }
    lassign $placed x0 y0 x1 y1
    return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}

# Metal rectangles of a via at x, y as {layer rect ...}
proc trunk_via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

proc trunk_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        error "no via $name in the technology"
    }
    return $via
}

# Half width and half height of a via's pad on a layer
proc trunk_pad_half {name layer} {
    foreach box [[trunk_via $name] getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            return [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
        }
    }
    error "via $name has no $layer pad"
}

# A wire from x0, y0 to x1, y1 at the layer's width, ends extended by half
# the width
proc trunk_wire_rect {layer x0 y0 x1 y1} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

# The wire whose shape is a rectangle, the inverse of trunk_wire_rect
proc trunk_rect_wire {layer x0 y0 x1 y1} {
    set half [expr {[$layer getWidth] / 2}]
    if {$x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        return [list wire [$layer getName] [expr {$x0 + $half}] $y [expr {$x1 - $half}] $y]
    }
    set x [expr {($x0 + $x1) / 2}]
    return [list wire [$layer getName] $x [expr {$y0 + $half}] $x [expr {$y1 - $half}]]
}

# Metal shapes of a route, which is a list of {wire layer x0 y0 x1 y1} and
# {via name x y}
proc trunk_route_shapes {route} {
    set shapes {}
    foreach item $route {
        if {[lindex $item 0] eq "wire"} {
            lassign $item kind layer x0 y0 x1 y1
            lappend shapes $layer [trunk_wire_rect $layer $x0 $y0 $x1 $y1]
        } else {
            lassign $item kind name x y
            lappend shapes {*}[trunk_via_shapes [trunk_via $name] $x $y]
        }
    }
    return $shapes
}

# Positions for a pad centre between low and high: track positions first,
# then positions midway between tracks, then the middle on the
# manufacturing grid. Each comes with its rank.
proc trunk_positions {low high pitch} {
    set positions {}
    for {set k [expr {int(ceil(double($low) / $pitch))}]} {$k * $pitch <= $high} {incr k} {
        lappend positions [list [expr {$k * $pitch}] 0]
    }
    if {[llength $positions]} {
        return $positions
    }
    set half [expr {$pitch / 2}]
    for {set k [expr {int(ceil(double($low - $half) / $pitch))}]} {$k * $pitch + $half <= $high} {incr k} {
        lappend positions [list [expr {$k * $pitch + $half}] 1]
    }
    if {[llength $positions] || $low > $high} {
        return $positions
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    return [list [list [expr {($low + $high) / 2 / $grid * $grid}] 2]]
}

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------

# Shapes on the checked layers in bins of the region, each with its owner:
# a net's name, an instance's name for its obstructions, or obstruction
proc trunk_add_shape {layer rect owner} {
    if {$layer ni $::trunk_checked_layers} return
    lassign $rect x0 y0 x1 y1
    set size [trunk_dbu $::trunk_bin_size]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    foreach {least space} $::trunk_spacing {
        if {$width >= [trunk_dbu $least]} break
    }
    set space [trunk_dbu $space]
    foreach area $::trunk_region {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 > $ax1 || $ax0 > $x1 || $y0 > $ay1 || $ay0 > $y1} continue
        for {set bx [expr {max($x0, $ax0) / $size}]} {$bx <= min($x1, $ax1) / $size} {incr bx} {
            for {set by [expr {max($y0, $ay0) / $size}]} {$by <= min($y1, $ay1) / $size} {incr by} {
                dict lappend ::trunk_shapes "$layer $bx $by" [list $x0 $y0 $x1 $y1 $owner $space]
            }
        }
    }
}

proc trunk_in_region {x y} {
    foreach area $::trunk_region {
        lassign $area ax0 ay0 ax1 ay1
        if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} {
            return 1
        }
    }
    return 0
}

# True when the shape lies inside the die and no shape of another owner
# comes within its spacing
proc trunk_clear {layer rect owners} {
    set size  [trunk_dbu $::trunk_bin_size]
    set reach [trunk_dbu [lindex $::trunk_spacing 1]]
    lassign $rect x0 y0 x1 y1
    lassign $::trunk_die die_x0 die_y0 die_x1 die_y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
        return 0
    }
    for {set bx [expr {($x0 - $reach) / $size}]} {$bx <= ($x1 + $reach) / $size} {incr bx} {
        for {set by [expr {($y0 - $reach) / $size}]} {$by <= ($y1 + $reach) / $size} {incr by} {
            if {![dict exists $::trunk_shapes "$layer $bx $by"]} continue
            foreach shape [dict get $::trunk_shapes "$layer $bx $by"] {
                lassign $shape sx0 sy0 sx1 sy1 owner space
                if {$x0 - $space < $sx1 && $sx0 < $x1 + $space && $y0 - $space < $sy1 && $sy0 < $y1 + $space
                    && $owner ni $owners} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc trunk_shapes_clear {shapes owners} {
    foreach {layer rect} $shapes {
        if {![trunk_clear $layer $rect $owners]} {
            return 0
        }
    }
    return 1
}

# Metal above Metal1 of each master: {layer rect pin} with an empty pin
# for obstructions
proc trunk_master_shapes {master} {
    if {[dict exists $::trunk_masters [$master getName]]} {
        return [dict get $::trunk_masters [$master getName]]
    }
    set shapes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $::trunk_checked_layers} continue
        lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ""]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $::trunk_checked_layers} continue
                lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$mterm getName]]
            }
        }
    }
    dict set ::trunk_masters [$master getName] $shapes
    return $shapes
}

proc trunk_collect_obstacles {} {
    set block [ord::get_db_block]
    set ::trunk_shapes  {}
    set ::trunk_masters {}

    # Special wiring
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    if {![trunk_in_region {*}[$box getViaXY]]} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach {layer rect} [trunk_via_shapes $via {*}[$box getViaXY]] {
                        trunk_add_shape $layer $rect [$net getName]
                    }
                } else {
                    trunk_add_shape [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
                }
            }
        }
    }

    # Obstructions, among them the reserved Metal5 tracks
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        trunk_add_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] obstruction
    }

    # Block pins
    foreach bterm [$block getBTerms] {
        set owner [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                trunk_add_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $owner
            }
        }
    }

    # Pins and obstructions of the placed masters above Metal1
    foreach inst [$block getInsts] {
        foreach shape [trunk_master_shapes [$inst getMaster]] {
            lassign $shape layer rect pin
            set owner [$inst getName]
            if {$pin ne ""} {
                set iterm [$inst findITerm $pin]
                set owner [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/$pin" : [[$iterm getNet] getName]}]
            }
            trunk_add_shape $layer [trunk_place $inst $rect] $owner
        }
    }
}

# ----------------------------------------------------------------------------
# Terminals
# ----------------------------------------------------------------------------

# Ways into a terminal, best first, each as {rank x y stack block}: the
# Metal4 point over the terminal, the vias from the pin up to it, and the
# box of a macro whose pin it is
proc trunk_cell_ways {iterm} {
    set inst [$iterm getInst]
    set ways {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
            lassign [trunk_place $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x0 y0 x1 y1
            foreach via $::trunk_pin_vias {
                lassign [trunk_pad_half $via Metal1] half_x half_y
                foreach x [trunk_positions [expr {$x0 + $half_x}] [expr {$x1 - $half_x}] $::trunk_pitch_x] {
                    foreach y [trunk_positions [expr {$y0 + $half_y}] [expr {$y1 - $half_y}] $::trunk_pitch_y] {
                        lassign $x point_x rank_x
                        lassign $y point_y rank_y
                        lappend ways [list [expr {$rank_x + $rank_y}] $point_x $point_y \
                            [concat $via $::trunk_stack_vias] ""]
                    }
                }
            }
        }
    }
    if {![llength $ways]} {
        error "[$inst getName]/[[$iterm getMTerm] getName]: no via fits on its Metal1 pin"
    }
    return $ways
}

# A pin on Metal4 is reached where it is, one on Metal3 by one via
proc trunk_pin_ways {boxes block name} {
    set ways {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        switch $layer {
            Metal4 {
                lappend ways [list 0 [expr {($x0 + $x1) / 2}] $y {} $block]
            }
            Metal3 {
                lassign [trunk_pad_half $::trunk_port_via Metal3] half_x half_y
                foreach x [trunk_positions [expr {$x0 + $half_x}] [expr {$x1 - $half_x}] $::trunk_pitch_x] {
                    lappend ways [list [lindex $x 1] [lindex $x 0] $y [list $::trunk_port_via] $block]
                }
            }
        }
    }
    if {![llength $ways]} {
        error "$name: no pin shape on Metal3 or Metal4"
    }
    return $ways
}

# Every terminal of a net as {name driver ways}
proc trunk_terminals {net} {
    set terminals {}
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terminals [list [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}] \
            [trunk_pin_ways $boxes "" [$bterm getName]]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            set boxes {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL"} continue
                    lappend boxes [list [[$box getTechLayer] getName] {*}[trunk_place $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
                }
            }
            set outline [$inst getBBox]
            set ways [trunk_pin_ways $boxes [list [$inst getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $name]
        } else {
            set ways [trunk_cell_ways $iterm]
        }
        lappend terminals [list $name [$iterm isOutputSignal] $ways]
    }
    return $terminals
}

# The stack and the drop of one way into a terminal up to a Metal5 run at
# run_y, or the stack alone where run_y is empty
proc trunk_way_route {way run_y} {
    lassign $way rank x y stack block
    set route {}
    foreach via $stack {
        lappend route [list via $via $x $y]
    }
    if {$run_y eq ""} {
        return $route
    }
    if {$run_y != $y} {
        lappend route [list wire $::trunk_drop_layer $x $y $x $run_y]
    }
    lappend route [list via $::trunk_drop_via $x $run_y]
    return $route
}

# Shapes of a way that are checked: a drop into a macro's pin is checked
# only outside the macro, since the macro's obstruction covers its pin
proc trunk_way_clear {way route owners} {
    set block [lindex $way 4]
    if {$block ne ""} {
        lappend owners [lindex $block 0]
    }
    return [trunk_shapes_clear [trunk_route_shapes $route] $owners]
}

# Track positions from a start outwards, alternating sides
proc trunk_tracks {start pitch tries} {
    set first [expr {round(double($start) / $pitch)}]
    set tracks [list [expr {$first * $pitch}]]
    for {set step 1} {$step <= $tries} {incr step} {
        lappend tracks [expr {($first + $step) * $pitch}] [expr {($first - $step) * $pitch}]
    }
    return $tracks
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# A Metal5 run for a group of terminals that also reaches column_x if it is
# given. Returns the run's y and the route, or an empty list.
proc trunk_run {net group anchor_y column_x} {
    set owners [list [$net getName]]
    foreach run_y [trunk_tracks $anchor_y $::trunk_pitch_y $::trunk_run_tries] {
        set route {}
        set xs {}
        if {$column_x ne ""} {
            lappend xs $column_x
            lappend route [list via $::trunk_drop_via $column_x $run_y]
        }
        foreach terminal $group {
            set found ""
            set ways [lindex $terminal 2]
            if {$column_x ne ""} {
                set ways [concat [lsearch -all -inline -index 1 -integer $ways $column_x] \
                    [lsearch -all -inline -not -index 1 -integer $ways $column_x]]
            }
            foreach way $ways {
                set way_route [trunk_way_route $way $run_y]
                if {[trunk_way_clear $way $way_route $owners]} {
                    set found $way_route
                    lappend xs [lindex $way 1]
                    break
                }
            }
            if {$found eq ""} {
                set route ""
                break
            }
            lappend route {*}$found
        }
        if {$route eq ""} continue
        set run [list wire $::trunk_run_layer [tcl::mathfunc::min {*}$xs] $run_y [tcl::mathfunc::max {*}$xs] $run_y]
        set joint [lrange $route 0 [expr {$column_x eq "" ? -1 : 0}]]
        if {[lindex $run 2] != [lindex $run 4]} {
            lappend route $run
            lappend joint $run
        }
        if {[trunk_shapes_clear [trunk_route_shapes $joint] $owners]} {
            return [list $run_y $route]
        }
    }
    return {}
}

# Terminals in groups by the y of their best way
proc trunk_groups {terminals} {
    set keyed [lmap terminal $terminals {list [lindex [lindex $terminal 2] 0 2] $terminal}]
    set groups {}
    set group {}
    set last ""
    foreach entry [lsort -integer -index 0 $keyed] {
        lassign $entry y terminal
        if {$last ne "" && $y - $last > [trunk_dbu $::trunk_group_span]} {
            lappend groups $group
            set group {}
        }
        lappend group $terminal
        set last $y
    }
    lappend groups $group
    return $groups
}

proc trunk_anchor_y {group} {
    foreach terminal $group {
        if {[lindex $terminal 1]} {
            return [lindex [lindex $terminal 2] 0 2]
        }
    }
    set sum 0
    foreach terminal $group {
        incr sum [lindex [lindex $terminal 2] 0 2]
    }
    return [expr {$sum / [llength $group]}]
}

# Ways ranked by their distance in x from a point, best rank first
proc trunk_sort_ways {terminals x} {
    set sorted {}
    foreach terminal $terminals {
        lassign $terminal name driver ways
        set keyed [lmap way $ways {list [lindex $way 0] [expr {abs([lindex $way 1] - $x)}] $way}]
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend sorted [list $name $driver [lmap entry $keyed {lindex $entry 2}]]
    }
    return $sorted
}

proc trunk_route_net {net} {
    set terminals [trunk_terminals $net]
    set sum 0
    foreach terminal $terminals {
        incr sum [lindex [lindex $terminal 2] 0 1]
    }
    set terminals [trunk_sort_ways $terminals [expr {$sum / [llength $terminals]}]]
    set groups [trunk_groups $terminals]

    if {[llength $groups] == 1} {
        set group [lindex $groups 0]
        set run [trunk_run $net $group [trunk_anchor_y $group] ""]
        if {![llength $run]} {
            error "[$net getName]: no free Metal5 track near its terminals"
        }
        return [lindex $run 1]
    }

    # The column runs over the driver's pin where the driver shares a group,
    # so that the column meets the driver's diffusion on Metal4 and no gate
    # collects the column's charge alone (the tap's branch down the centre
    # channel broke the antenna rule on Metal4 in trials). Otherwise it
    # starts over a terminal that is alone in its group, such as a port.
    set starts {}
    foreach group $groups {
        foreach terminal $group {
            if {[lindex $terminal 1] && [llength $group] > 1} {
                lappend starts {*}[lmap way [lindex $terminal 2] {lindex $way 1}]
            }
        }
    }
    foreach group $groups {
        if {[llength $group] == 1} {
            lappend starts [lindex [lindex $group 0 2] 0 1]
        }
    }
    set owners [list [$net getName]]
    foreach column_x [concat $starts [trunk_tracks [lindex $starts 0] $::trunk_pitch_x $::trunk_column_tries]] {
        set route {}
        set column {}
        set joins {}
        foreach group $groups {
            set way [lindex [lindex $group 0 2] 0]
            if {[llength $group] == 1 && [lindex $way 1] == $column_x} {
                lappend column {*}[trunk_way_route $way ""]
                lappend joins [lindex $way 2]
                continue
            }
            set run [trunk_run $net $group [trunk_anchor_y $group] $column_x]
            if {![llength $run]} {
                set route ""
                break
            }
            lappend joins [lindex $run 0]
            lappend route {*}[lindex $run 1]
        }
        if {$route eq ""} continue
        lappend column [list wire $::trunk_drop_layer $column_x [tcl::mathfunc::min {*}$joins] $column_x [tcl::mathfunc::max {*}$joins]]
        if {[trunk_shapes_clear [trunk_route_shapes $column] $owners]} {
            return [concat $column $route]
        }
    }
    error "[$net getName]: no free Metal4 column between its [llength $groups] groups of terminals"
}

# ----------------------------------------------------------------------------
# Cells under other metal
# ----------------------------------------------------------------------------

# True when every trunk pin of a cell has a way whose stack is clear
proc trunk_cell_reachable {inst nets} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $nets} continue
        set reached 0
        foreach way [trunk_cell_ways $iterm] {
            if {[trunk_way_clear $way [trunk_way_route $way ""] [list [$net getName]]]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            return 0
        }
    }
    return 1
}

# A trunk cell whose pins lie under other metal moves along its row, or
# along a row up to eight above or below, by up to 400 sites, to the
# nearest place where its pins can be reached, with a free site on each
# side so that no padded neighbour comes closer
proc trunk_move_cells {nets} {
    set block [ord::get_db_block]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set cells {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && $inst ni $cells} {
                lappend cells $inst
            }
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst $cells {
        if {[trunk_cell_reachable $inst $nets]} continue
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set width  [$box getDX]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        $inst setPlacementStatus PLACED
        set moved 0

        # Its own row first, then the rows above and below in turn, since a
        # cell under a stripe may have no reachable place along its own row
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
            if {$moved} break
            set row_y [expr {$y + $shift * $row_height}]
            set rows {}
            set row_orient ""
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {[$row_box yMin] == $row_y} {
                    lappend rows [list [$row_box xMin] [$row_box xMax]]
                    set row_orient [$row getOrient]
                }
            }
            if {![llength $rows]} continue
            set neighbours {}
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {$other eq $inst || [$other_box yMin] >= $row_y + [$box getDY] || [$other_box yMax] <= $row_y} continue
                if {[[$other getMaster] isFiller]} continue
                lappend neighbours [list [$other_box xMin] [$other_box xMax]]
            }
            # Hard placement blockages take no cell either
            foreach blockage [$block getBlockages] {
                set blockage_box [$blockage getBBox]
                if {[$blockage isSoft] || [$blockage_box yMin] >= $row_y + [$box getDY] || [$blockage_box yMax] <= $row_y} continue
                lappend neighbours [list [$blockage_box xMin] [$blockage_box xMax]]
            }
            for {set step [expr {$shift == 0 ? 1 : 0}]} {$step <= 400 && !$moved} {incr step} {
                foreach side {1 -1} {
                    set left [expr {$x + $side * $step * $site}]
                    set free 0
                    foreach span $rows {
                        lassign $span x0 x1
                        if {$left >= $x0 && $left + $width <= $x1} {
                            set free 1
                        }
                    }
                    foreach span $neighbours {
                        lassign $span x0 x1
                        if {$x0 < $left + $width + $site && $left - $site < $x1} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} continue
                    $inst setOrient $row_orient
                    $inst setLocation $left $row_y
                    if {[trunk_cell_reachable $inst $nets]} {
                        puts [format "Trunk cell %s moved by %.2f um and %d rows, its pins lay under other metal" \
                            [$inst getName] [ord::dbu_to_microns [expr {$left - $x}]] $shift]
                        set moved 1
                        break
                    }
                    $inst setOrient $orient
                    $inst setLocation $x $y
                }
            }
        }
        $inst setPlacementStatus $status
        if {!$moved} {
            error "[$inst getName]: no place near it where its trunk pins can be reached"
        }
    }
}

# ----------------------------------------------------------------------------
# Holding and releasing
# ----------------------------------------------------------------------------

proc trunk_hold {net route} {
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]
    # A via where a terminal's stack meets a corner of the route is drawn
    # once: the router's checker reads two equal cuts as a cut short (top
    # of run r25, Via4 on both tap nets)
    foreach item [lsort -unique $route] {
        if {[lindex $item 0] eq "wire"} {
            lassign $item kind layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}[trunk_wire_rect $layer $x0 $y0 $x1 $y1] COREWIRE
        } else {
            lassign $item kind name x y
            odb::dbSBox_create $swire [trunk_via $name] $x $y COREWIRE
        }
    }
    $net setSpecial
}

# Pitches and the obstacles near the trunk nets' terminals
proc trunk_prepare {nets} {
    set die [[ord::get_db_block] getDieArea]
    set ::trunk_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set ::trunk_pitch_x [[[ord::get_db_tech] findLayer $::trunk_drop_layer] getPitch]
    set ::trunk_pitch_y [[[ord::get_db_tech] findLayer $::trunk_run_layer] getPitch]
    set margin [trunk_dbu 60]
    set ::trunk_region {}
    foreach net $nets {
        set box [$net getTermBBox]
        lappend ::trunk_region [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    trunk_collect_obstacles
}

# Cells of the trunk nets in reach of their pins, then fixed
proc place_trunk_cells {nets} {
    trunk_prepare $nets
    trunk_move_cells $nets
    set fixed 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                incr fixed
            }
        }
    }
    puts "Trunk cells fixed: $fixed more on [llength $nets] nets"
}

# The route of a net's wiring, from its shapes
proc trunk_wiring_route {net} {
    set route {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                lappend route [list via [[$shape getTechVia] getName] {*}[$shape getViaXY]]
                continue
            }
            lappend route [trunk_rect_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $route
}

# Nets with wiring of type FIXED, which only the trunk nets have
proc fixed_wiring_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} {
            lappend nets $net
        }
    }
    return $nets
}

# Draws each trunk net and holds it as a special net. A net that already
# has its FIXED wiring is held as it is.
proc hold_trunk_routes {nets} {
    set drawn {}
    foreach net $nets {
        if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} {
            trunk_hold $net [trunk_wiring_route $net]
        } else {
            lappend drawn $net
        }
    }
    if {[llength $drawn] < [llength $nets]} {
        puts "Trunk routes held: [expr {[llength $nets] - [llength $drawn]}] nets with their FIXED wiring"
    }
    if {![llength $drawn]} return
    trunk_prepare $drawn
    foreach net $drawn {
        set route [trunk_route_net $net]
        foreach {layer rect} [trunk_route_shapes $route] {
            trunk_add_shape $layer $rect [$net getName]
        }
        trunk_hold $net $route
        set length(Metal4) 0
        set length(Metal5) 0
        set stacks 0
        foreach item $route {
            if {[lindex $item 0] eq "wire"} {
                lassign $item kind layer x0 y0 x1 y1
                set length($layer) [expr {$length($layer) + abs($x1 - $x0) + abs($y1 - $y0)}]
            } elseif {[string match Via1_* [lindex $item 1]]} {
                incr stacks
            }
        }
        puts [format "Trunk route %s: %d terminals, %d via stacks, Metal4 %.1f um, Metal5 %.1f um" \
            [$net getName] [llength [trunk_terminals $net]] $stacks \
            [ord::dbu_to_microns $length(Metal4)] [ord::dbu_to_microns $length(Metal5)]]
    }
    puts "Trunk routes held: [llength $drawn] nets drawn on $::trunk_drop_layer and $::trunk_run_layer"
}

# Signal nets held as special nets get their shapes back as ordinary
# wiring of type FIXED
proc release_trunk_routes {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set released 0
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || ![llength [$net getSWires]]} continue
        set route {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend route [list via [[$box getTechVia] getName] {*}[$box getViaXY]]
                } else {
                    lappend route [trunk_rect_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach item $route {
            if {[lindex $item 0] eq "wire"} {
                lassign $item kind layer x0 y0 x1 y1
                $encoder newPath [$tech findLayer $layer] FIXED
                $encoder addPoint $x0 $y0
                $encoder addPoint $x1 $y1
            } else {
                lassign $item kind name x y
                set via [trunk_via $name]
                $encoder newPath [$via getBottomLayer] FIXED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
        }
        $encoder end
        $net setWireType FIXED
        $net setWireOrdered 0
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        incr released
    }
    puts "Trunk routes released: $released nets with FIXED wiring"
}
