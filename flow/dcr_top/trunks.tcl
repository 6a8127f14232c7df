# ============================================================================
# trunks.tcl: dcr_top clock trunk settings and reports after the tree
# ============================================================================

# Clocks with a trunk to the quads
set trunk_clocks {clk_raster clk_acq}

# Delay of the top's own registers behind the quads' clock pins at the slow
# corner, as the tree stage estimates it. It stands for the depth of the
# quad's own tree, so that the quads' registers and the top's are clocked
# together: the middle of the routed quad's insertion range (run r09,
# 1.645 to 2.147 ns on clk_raster, 1.025 to 1.280 ns on clk_acq), less
# what the extracted top adds to its tree's estimate. Flat timing of run
# r25 found the top's raster registers at 3.22 to 3.66 ns and the quads'
# at 2.80 to 3.30 ns (skew 0.888 ns), with 1.75 ns asked, so clk_raster
# asked 0.40 ns less, which centred the top's range on the quads'. The
# quad's deeper tree of run r31 put its registers at 2.85 to 3.42 ns and
# the top's at 2.68 to 3.13 ns (skew 0.744 ns) with 1.35 ns asked, so
# clk_raster asks 0.20 ns more.
set branch_delay(clk_raster) 1.55
set branch_delay(clk_acq)    1.15

# A placed quad's views time every pin from the clock pin with no tree
# inside, so hold from the quads into the top reads a whole tree depth too
# tight (up to -1.2 ns) and hold into the quads as much too loose. While
# the views come from a placed quad, hold across the quads' pins is left
# out of the top's repair and reports. Set to 1 for a routed quad's views.
set quad_views_routed 1

# ----------------------------------------------------------------------------
# Quads and arrivals
# ----------------------------------------------------------------------------

proc quads_west_to_east {} {
    set keyed {}
    foreach name $::quad_instances {
        set inst [[ord::get_db_block] findInst $name]
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Latest clock arrival at a pin for one corner, in ns. The arrivals exist
# only once a timing query has run.
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> scene] || $scene ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clock arrival at $pin at $corner"
    }
    return $latest
}

# Clock pins of the top's own registers on a clock
proc own_clock_pins {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
        set iterm [$inst findITerm CLK]
        if {[lindex [clock_source $iterm] 0] eq $clock} {
            lappend pins [$inst getName]/CLK
        }
    }
    return $pins
}

# Least, mean and greatest
proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Hold across the quads
# ----------------------------------------------------------------------------

proc leave_quad_hold {} {
    if {$::quad_views_routed} return
    set quads [get_cells $::quad_instances]
    # Flow session only: hold across the quads' pins, which placed views
    # cannot judge
    set_false_path -hold -from $quads
    set_false_path -hold -to $quads
    puts "Hold across the quads' pins left out: their views come from a placed quad"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Arrivals at the quads' clock pins and at the top's own registers. At the
# slow corner a quad's registers are taken to follow its pin by the branch
# delay, so the chip's insertion and skew stay estimates until the routed
# quad's views are in.
proc report_branches {stage} {
    set quads [quads_west_to_east]
    foreach clock $::trunk_clocks {
        set quad_pins [lmap quad $quads {string cat [$quad getName]/$clock}]
        set own_pins [own_clock_pins $clock]
        foreach corner $::timing_corners {
            lassign [spread [lmap pin $quad_pins {clock_arrival $pin $corner}]] quad_min quad_mean quad_max
            lassign [spread [lmap pin $own_pins {clock_arrival $pin $corner}]] own_min own_mean own_max
            puts [format "%s: %s at %s, quad pins %.3f to %.3f ns, own registers %.3f to %.3f ns (mean %.3f)" \
                $stage $clock $corner $quad_min $quad_max $own_min $own_max $own_mean]
            if {$corner ne "slow"} continue
            set depth $::branch_delay($clock)
            set latest   [expr {max($own_max, $quad_max + $depth)}]
            set earliest [expr {min($own_min, $quad_min + $depth)}]
            puts [format "%s: %s at slow with quad trees of %.2f ns, insertion up to %.3f ns, skew %.3f ns" \
                $stage $clock $depth $latest [expr {$latest - $earliest}]]
        }
    }
}

# Trunk nets: from each clock port to its first branching cell, and from
# each quad clock pin back to its port
proc trunk_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [concat $::trunk_clocks clk_reg] {
        set net [[$block findBTerm $clock] getNet]
        while {$net ne "NULL"} {
            dict set nets [$net getName] $net
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A"} break
            set output [[[lindex $loads 0] getInst] findITerm X]
            if {$output eq "NULL"} break
            set next [$output getNet]
            set sinks 0
            foreach iterm [$next getITerms] {
                incr sinks [$iterm isInputSignal]
            }
            if {$sinks > 1} break
            set net $next
        }
    }
    foreach name $::quad_instances {
        foreach clock $::trunk_clocks {
            set net [[[$block findInst $name] findITerm $clock] getNet]
            while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] $net
                set driver "NULL"
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [[$iterm getInst] findITerm A]
                    }
                }
                if {$driver eq "NULL"} break
                set net [$driver getNet]
            }
        }
    }
    return [dict values $nets]
}

# Routing layers of each trunk net's wires, vias left out
proc report_trunk_layers {} {
    set low {}
    set unrouted {}
    set trunks [trunk_nets]
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set layers {}
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set step  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} continue
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
        foreach layer [dict keys $layers] {
            if {$layer ni {Metal4 Metal5}} {
                lappend low "[$net getName] $layer"
            }
        }
    }
    puts [format "Trunk layers: %d nets, %d wires off Metal4 and Metal5 {%s}, %d unrouted {%s}" \
        [llength $trunks] [llength $low] [lrange $low 0 9] [llength $unrouted] [lrange $unrouted 0 9]]
}
