# ============================================================================
# placement_shapes.tcl: instance boxes for the placement picture
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

# A window in um (PICTURE_WINDOW) draws that part alone, clipped, and cells
# whose names match PICTURE_MARK get a colour of their own
set die [$block getDieArea]
set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(PICTURE_WINDOW)] && $::env(PICTURE_WINDOW) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set window [lmap value $::env(PICTURE_WINDOW) {expr {round($value * $dbu)}}]
}
lassign $window window_x0 window_y0 window_x1 window_y1
set mark ""
if {[info exists ::env(PICTURE_MARK)]} {
    set mark $::env(PICTURE_MARK)
}

# With PICTURE_CLOCK set, the clock trees' cells are drawn by size over
# the other cells in grey. Tree cells are known by the names that the tree
# builder and the flow's clock scripts give them.
set clock_picture [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""}]
set clock_names {clkbuf_* clksplit_* delaybuf_* gtree_* align_* clk_raster_* clk_acq_*}
proc clock_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
        return clock_gate
    }
    set tree 0
    foreach pattern $::clock_names {
        if {[string match $pattern [$inst getName]]} {
            set tree 1
        }
    }
    if {!$tree} {
        return ""
    }
    switch -glob $master {
        sg13g2_buf_4   { return clock_x4 }
        sg13g2_buf_8   { return clock_x8 }
        sg13g2_buf_16  { return clock_x16 }
        sg13g2_dlygate* { return clock_delay }
    }
    return ""
}

# With PICTURE_SPARES set, the spare cells are drawn bright over the other
# cells in grey
set spare_picture [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) ne ""}]

puts $out "die $window_x0 $window_y0 $window_x1 $window_y1"

proc clipped {box} {
    set x0 [expr {max([$box xMin], $::window_x0)}]
    set y0 [expr {max([$box yMin], $::window_y0)}]
    set x1 [expr {min([$box xMax], $::window_x1)}]
    set y1 [expr {min([$box yMax], $::window_y1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# Fill cells are left out, so that free rows show as free
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [clipped [$inst getBBox]]
    if {$box eq ""} continue
    if {$clock_picture} {
        set kind [clock_kind $inst]
        if {$kind eq ""} {
            set kind [expr {[$master isBlock] ? "macro" : "other"}]
        }
    } elseif {$spare_picture} {
        if {[string match spare_* [$inst getName]]} {
            set kind spare
        } else {
            set kind [expr {[$master isBlock] ? "macro" : "other"}]
        }
    } elseif {$mark ne "" && [string match $mark [$inst getName]]} {
        set kind marked
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $out "$kind $box"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set box [clipped $box]
            if {$box ne ""} {
                puts $out "pin $box"
            }
        }
    }
}
close $out
