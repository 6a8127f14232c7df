# ============================================================================
# trunks.tcl: dcr_top clock trunk settings and reports after the tree
# ============================================================================

# Clocks with a trunk to the quads
set trunk_clocks {clk_raster clk_acq}

# Delay of the top's own registers behind the quads' clock pins at the slow
# corner, as the tree stage estimates it. The top's mean arrivals, from
# which the chip's port budgets count, come from release 1.2's tree stage,
# which reached 1.635 ns on clk_raster and 1.071 ns on clk_acq (run r32),
# so the balance asked for those and the top's registers stayed where they
# were whatever the quads' trees did. Release 1.1 asked for 1.55 and 1.15
# ns with steps of 0.23 ns at the finest (history in runs r25 and r31).
#
# Release 1.3's sized trees route later behind their estimate than release
# 1.2's x16 trees: in run r38's routed trial, a tree stage at 1.631 ns
# (mean 2.977 ns) gave a mean raster arrival of 3.266 ns at sign-off, where
# release 1.2's trees go from 2.993 to 3.188 ns (clean run of commit
# bf32145), and the flat insertion delay read 3.572 ns. The raster balance
# therefore asks for 0.092 ns less, so that the routed mean comes back to
# release 1.2's 3.174 ns. The acquisition branch read 2.511 ns against
# 2.539 ns and keeps its delay.
#
# With the spare cells placed with the design (run r44's routed trial) the
# tree stage reached 1.549 and 1.091 ns, and sign-off read mean arrivals
# of 3.135 ns (raster) and 2.599 ns (acquisition). The acquisition balance
# asks for 0.060 ns less, which brings the routed mean back to release
# 1.2's 2.539 ns. The raster mean lies 0.039 ns early, but the flat
# insertion delay (3.603 ns) and skew (0.872 ns) are both set by the top's
# own registers, which spread from 2.638 to 3.480 ns at slow (release
# 1.4: 2.863 to 3.390 ns), so the raster balance keeps its delay
# until that spread is closed.
#
# Run r49's new placement routed both branches shorter than the estimate
# (sign-off means 3.075 and 2.456 ns), so both delays were raised, and run
# r51 met the three mean goals on them. Its own raster registers, though,
# spread 0.49 ns past their mean, and flat timing missed the insertion
# window (DR-80). With the late gated branches moved up the tree
# (clock.tcl), a trial of the tree stage and global route on run r51's
# placement read the raster registers from 3.219 to 3.476 ns at global
# route (mean 3.334 ns), against 3.050 to 3.746 ns (mean 3.417 ns) in run
# r51, whose sign-off mean was 3.201 ns. The balance there stopped 0.020
# ns short of the wanted delay, so the raster delay is set 0.052 ns over
# the trial's reached 1.598 ns, for a mean near release 1.2's 3.174 ns.
set branch_delay(clk_raster) 1.650
set branch_delay(clk_acq)    1.094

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
# slow corner a quad's registers follow its pin by the routed quad's own
# register arrivals, which its slow view's session writes beside the view,
# so the chip's insertion and skew are estimates from the tree stage.
proc quad_register_arrivals {clock} {
    set file $::env(QUAD_VIEWS)/dcr_quad_slow_arrivals.txt
    if {![file isfile $file]} {
        error "no register arrivals of the routed quad in $file"
    }
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {[lindex $line 0] eq $clock} {
            close $source
            return [lrange $line 1 3]
        }
    }
    close $source
    error "no $clock register arrivals in $file"
}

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
            lassign [quad_register_arrivals $clock] inner_min inner_mean inner_max
            set latest   [expr {max($own_max, $quad_max + $inner_max)}]
            set earliest [expr {min($own_min, $quad_min + $inner_min)}]
            puts [format "%s: %s at slow with the quads' registers %.3f to %.3f ns behind their pins, insertion up to %.3f ns, skew %.3f ns" \
                $stage $clock $inner_min $inner_max $latest [expr {$latest - $earliest}]]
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
