# ============================================================================
# check_rules.tcl: chip manufacturability rules on a routed database
# ============================================================================

# Run from the project root as
#   CHECK_DB=build/quad/final.odb LEVEL_SETUP=flow/dcr_quad/setup.tcl \
#   openroad -no_init -exit scripts/check_rules.tcl
# Every rule prints its count, and the run fails on any violation or on a
# rule that finds nothing to judge.

source flow/lib/kit.tcl
source $::env(LEVEL_SETUP)
source flow/lib/rules.tcl

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
puts "check_rules: [$block getName] in $::env(CHECK_DB)"

set failures 0

proc verdict {name count detail} {
    if {$count == 0} {
        puts [format "PASS  %-16s %6d  %s" $name $count $detail]
    } else {
        puts [format "FAIL  %-16s %6d  %s" $name $count $detail]
        incr ::failures
    }
}

proc some {items} {
    return [lrange $items 0 4]
}

proc level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# Wire shapes of a net as {layer box}, vias as one shape a layer
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 0]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL"} continue
                lappend shapes [list [$box getTechLayer] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] 1]
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# Cells that pass a clock on: buffers, inverters and clock gates
proc clock_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
        return NULL
    }
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc single_output {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend found $iterm
        }
    }
    return $found
}

# A clock port reaches a register clock pin through clock cells
proc is_clock_port {bterm} {
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [sinks $net] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
                    return 1
                }
                set inst [$iterm getInst]
                if {[clock_input $inst] ne $iterm} continue
                set output [single_output $inst]
                if {$output ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[is_clock_port $bterm]} {
        lappend clock_ports $bterm
    }
}

# From each clock port to the first cell that drives more than one sink
set trunk {}
foreach bterm $clock_ports {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        dict set trunk [$net getName] $net
        set loads [sinks $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[clock_input $inst] ne [lindex $loads 0]} break
        set output [single_output $inst]
        if {$output eq "NULL" || [llength [sinks [$output getNet]]] > 1} break
        set net [$output getNet]
    }
}

# From each clock port to each partition clock pin
set port_names {}
foreach bterm $clock_ports {
    lappend port_names [$bterm getName]
}
# Partitions are the top's hardened quads. SRAMs are no partitions.
set partition_masters [expr {[info exists quad_master] ? [list $quad_master] : {}}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $partition_masters} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set path {}
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            lappend path $net
            if {[llength [$net getBTerms]]} {
                if {[[lindex [$net getBTerms] 0] getName] in $port_names} {
                    foreach step $path {
                        dict set trunk [$step getName] $step
                    }
                }
                break
            }
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} break
            set input [clock_input [$driver getInst]]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
}

set lowest_trunk [level [lindex [split $trunk_layers -] 0]]
set low_segments {}
set unrouted {}
dict for {name net} $trunk {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    foreach shape [wire_shapes $net] {
        lassign $shape layer box via
        if {$via || [$layer getType] ne "ROUTING"} continue
        if {[$layer getRoutingLevel] < $lowest_trunk} {
            lappend low_segments "$name [$layer getName]"
        }
    }
}
if {![llength $clock_ports] || ![dict size $trunk]} {
    verdict clock_trunk 1 "no clock port or trunk net found"
} else {
    verdict clock_trunk [expr {[llength $low_segments] + [llength $unrouted]}] \
        "wire segments below [lindex [split $trunk_layers -] 0] on [dict size $trunk] trunk nets from [join $port_names {, }] [some $low_segments], unrouted [some $unrouted]"
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# Cells with enough signal pins keep one free site on each side. Fill
# cells count as free.
set padded 0
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    set box [$inst getBBox]
    set needs [expr {[string match CORE* [$master getType]] && $signals >= $padding_pin_count}]
    incr padded $needs
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $needs [$inst getName]]
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set squeezed {}
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i-1] left_x0 left_x1 left_needs left_name
        lassign [lindex $cells $i] right_x0 right_x1 right_needs right_name
        if {($left_needs || $right_needs) && $right_x0 - $left_x1 < $site} {
            lappend squeezed "$left_name|$right_name"
        }
    }
}
if {!$padded} {
    verdict padding 1 "no cell with $padding_pin_count or more signal pins found"
} else {
    verdict padding [llength $squeezed] \
        "neighbours within one site of the $padded cells with $padding_pin_count or more signal pins [some $squeezed]"
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# A shape blocks a reserved track when it comes closer than the layer's
# spacing to a minimum-width wire on the track
set layer   [$tech findLayer $reserved_layer]
set pitch   [ord::microns_to_dbu $reserved_pitch]
set reach   [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set die     [$block getDieArea]

proc on_reserved {y0 y1} {
    set first [expr {max(0, int(ceil(double($y0 - $::reach) / $::pitch)))}]
    for {set k $first} {$k * $::pitch < $y1 + $::reach} {incr k} {
        set y [expr {$k * $::pitch}]
        if {$y0 < $y + $::reach && $y1 > $y - $::reach} {
            return 1
        }
    }
    return 0
}

set blocking {}
set shapes 0
foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
        lassign $shape shape_layer box
        if {$shape_layer ne $layer} continue
        incr shapes
        lassign $box x0 y0 x1 y1
        if {[on_reserved $y0 $y1]} {
            lappend blocking "[$net getName] wire at [format %.2f [ord::dbu_to_microns $y0]]"
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] via_x via_y
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne $layer} continue
                    incr shapes
                    if {[on_reserved [expr {$via_y + [$via_box yMin]}] [expr {$via_y + [$via_box yMax]}]]} {
                        lappend blocking "[$net getName] via at [format %.2f [ord::dbu_to_microns $via_y]]"
                    }
                }
                continue
            }
            if {[$box getTechLayer] ne $layer} continue
            incr shapes
            if {[on_reserved [$box yMin] [$box yMax]]} {
                lappend blocking "[$net getName] strap at [format %.2f [ord::dbu_to_microns [$box yMin]]]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            incr shapes
            if {[on_reserved [$box yMin] [$box yMax]]} {
                lappend blocking "pin [$bterm getName]"
            }
        }
    }
}
if {!$shapes} {
    verdict reserved_tracks 1 "no $reserved_layer shape found"
} else {
    verdict reserved_tracks [llength $blocking] \
        "of $shapes $reserved_layer shapes within [format %.2f [ord::dbu_to_microns $reach]] um of a track every $reserved_pitch um [some $blocking]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_rules: $failures rules violated"
    exit 1
}
puts "check_rules: no violation"
