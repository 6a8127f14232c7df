# ============================================================================
# backend.tcl: settings and reports of the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A hold margin of 0.03 ns left nothing at sign-off on other IHP blocks
set hold_margin        0.05
set setup_repair_share 10
# Setup after global routing read about 1 ns worse than the placement
# estimate at the clock tree stage (run r09: -0.154 ns there, -1.138 ns at
# global route), so repair at the tree stage aims past zero
set setup_repair_margin 0.5
set timing_corners     {slow fast}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Clock port behind a pin, and whether a gate lies between
proc clock_source {iterm} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL"} {
            set gated 1
        } else {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} break
    }
    return {}
}

# Mean clock arrival at the slow corner over clock pins, in ns
proc mean_clock_arrival_at {pins clock} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals $clock slow]} {
            lappend times [dict get $arrivals $clock slow]
        }
    }
    if {![llength $times]} {
        error "no clock arrival of $clock at [llength $pins] pins"
    }
    return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Latest clock arrival at the slow corner over clock pins, in ns
proc latest_clock_arrival_at {pins clock} {
    sta::worst_slack_cmd max
    set latest ""
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals $clock slow]} {
            set time [sta::time_sta_ui [dict get $arrivals $clock slow]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    if {$latest eq ""} {
        error "no clock arrival of $clock at [llength $pins] pins"
    }
    return $latest
}

# A compact tree below a gate's output net: leaves of at most size loads
# grouped by location, then one driver of its own at their centre, so that
# the gate drives one input. Returns the number of buffers below the driver.
proc compact_branch {net size buffers driver prefix} {
    set leaves [fanout_tree $net $size $buffers $prefix]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [fanout_tree_loads $net] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [fanout_tree_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set x [ord::dbu_to_microns [expr {int($sum_x / $count)}]]
    set y [ord::dbu_to_microns [expr {int($sum_y / $count)}]]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $driver -location [list $x $y] \
        -buffer_name ${prefix}_driver -net_name ${prefix}_driver_net
    return $leaves
}

# Clock pins of the registers below a gated clock net, through buffers
proc branch_register_pins {net} {
    set pins {}
    foreach iterm [fanout_tree_loads $net] {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$inst findITerm A] eq $iterm} {
            # The tree builder's dummy loads drive nothing
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[branch_register_pins [$output getNet]]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}

# Clock pins of the registers of one clock that feed a branch's registers
# through their data pins, the branch's own registers left out; fallback
# where none
proc branch_source_pins {sinks clock fallback} {
    set data_pins {}
    set own {}
    foreach name $sinks {
        set inst [string range $name 0 end-4]
        dict set own $name 1
        set pin [sta::find_pin $inst/D]
        if {$pin ne "NULL"} {
            lappend data_pins $pin
        }
    }
    set sources {}
    if {[llength $data_pins]} {
        sta::worst_slack_cmd max
        foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
            set name [get_full_name $pin]
            if {![string match */CLK $name] || [dict exists $own $name]} continue
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $arrivals $clock]} {
                lappend sources $name
            }
        }
    }
    if {![llength $sources]} {
        return $fallback
    }
    return $sources
}

set aligned_delays 0

# Pins by pattern, or by exact name where the name holds escaped brackets
proc clock_pin_list {names} {
    set pins {}
    foreach name $names {
        if {[string first "\\" $name] >= 0} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "no pin $name"
            }
            lappend pins $pin
        } else {
            lappend pins {*}[get_pins $name]
        }
    }
    return $pins
}

# Moves a clock gate's input up its clock tree, one buffer at a time, until
# the registers behind the gate are clocked no more than limit ns after
# their reference, the mean of the registers that feed them. With anchors,
# the reference is held within band ns of the anchors' mean, so that a
# chain of branches cannot drift from the clock's own registers. A branch
# more than earliest ns before its reference, at the start or after a
# step, gets delay cells ahead of the gate; without a delay cell such a
# step is taken back. With a bound, a branch whose latest register lies
# past it moves up as well, however close its mean is to the reference.
# With a ceiling, the gate climbs no higher than that net.
# The tree builder places a gate as one sink among the registers, so the
# gate and its own subtree come on top of a leaf.
proc branch_lateness {sink_pins source_pins anchor_pins band clock} {
    set reference [mean_clock_arrival_at $source_pins $clock]
    if {[llength $anchor_pins]} {
        set anchor [mean_clock_arrival_at $anchor_pins $clock]
        set reference [expr {min(max($reference, $anchor - $band), $anchor + $band)}]
    }
    return [expr {[mean_clock_arrival_at $sink_pins $clock] - $reference}]
}

proc branch_past_bound {sink_pins clock bound} {
    if {$bound eq ""} {
        return 0
    }
    return [expr {[latest_clock_arrival_at $sink_pins $clock] > $bound}]
}

# Driver iterm of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A tap buffer beside the driver of a tree net, driving a net of its own,
# so that a gate moved up the tree loads the tree net with one short stub
# and not with the wire to the gate. Placed at the driver and legalized
# with the stage.
proc clock_tap {upper buffer} {
    set block  [ord::get_db_block]
    set name   align_tap_[incr ::aligned_taps]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set box [[[net_driver $upper] getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upper
    [$inst findITerm X] connect $net
    return $inst
}

# Removes a tap or delay cell that no longer drives anything
proc remove_idle_cell {inst} {
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [fanout_tree_loads $net]]} {
        return
    }
    [$inst findITerm A] disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

set aligned_taps 0

proc align_gated_branch {gate clock sinks sources limit {earliest ""} {delay_cell ""} {anchors {}} {band 0.1}
                         {bound ""} {tap_buffer ""} {ceiling ""}} {
    set block       [ord::get_db_block]
    set clock_pin   [[$block findInst $gate] findITerm CLK]
    set sink_pins   [clock_pin_list $sinks]
    set source_pins [clock_pin_list $sources]
    set anchor_pins [clock_pin_list $anchors]
    set late [branch_lateness $sink_pins $source_pins $anchor_pins $band $clock]
    puts [format "Gated branch %s: %.3f ns after its reference" $gate $late]
    if {[branch_past_bound $sink_pins $clock $bound]} {
        puts [format "Gated branch %s: latest register %.3f ns, past %.2f ns" $gate \
            [latest_clock_arrival_at $sink_pins $clock] $bound]
    }
    for {set step 0} {$step < 8 && ($late > $limit || [branch_past_bound $sink_pins $clock $bound])} {incr step} {
        set lower  [$clock_pin getNet]
        set driver [net_driver $lower]

        # A delay cell of an earlier step is taken out first
        if {$tap_buffer ne "" && $driver ne "NULL" && [string match align_* [[$driver getInst] getName]]
            && ![string match align_tap_* [[$driver getInst] getName]]} {
            set cell [$driver getInst]
            $clock_pin disconnect
            $clock_pin connect [[$cell findITerm A] getNet]
            remove_idle_cell $cell
            estimate_parasitics -placement
            set late [branch_lateness $sink_pins $source_pins $anchor_pins $band $clock]
            puts [format "Gated branch %s: %.3f ns after its reference, one delay cell out" $gate $late]
            continue
        }

        # A tap of an earlier step moves up with the gate
        set tap NULL
        if {$tap_buffer ne "" && $driver ne "NULL" && [string match align_tap_* [[$driver getInst] getName]]} {
            set tap $driver
        }

        # The nearest net up the tree with a load to spare
        set upper NULL
        for {set level 0} {$level < 3} {incr level} {
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
            if {$ceiling ne "" && [[$driver getNet] getName] eq $ceiling} break
            set net [[[$driver getInst] findITerm A] getNet]
            if {$tap ne "NULL" && $level == 0} {
                set driver [net_driver $net]
                continue
            }
            if {[llength [$net getITerms]] <= 8} {
                set upper $net
                break
            }
            set driver [net_driver $net]
        }
        if {$upper eq "NULL"} {
            puts [format "Gated branch %s: no net up the tree with a load to spare, %.3f ns late" $gate $late]
            break
        }
        $clock_pin disconnect
        set added NULL
        if {$tap_buffer ne ""} {
            set added [clock_tap $upper $tap_buffer]
            $clock_pin connect [[$added findITerm X] getNet]
        } else {
            $clock_pin connect $upper
        }
        if {$tap ne "NULL"} {
            remove_idle_cell [$tap getInst]
        }
        estimate_parasitics -placement
        set moved [branch_lateness $sink_pins $source_pins $anchor_pins $band $clock]
        if {$earliest ne "" && $moved < $earliest && $delay_cell eq ""} {
            puts [format "Gated branch %s: %.3f ns one step up, step taken back" $gate $moved]
            $clock_pin disconnect
            $clock_pin connect $lower
            if {$added ne "NULL"} {
                remove_idle_cell $added
            }
            estimate_parasitics -placement
            break
        }
        set late $moved
        puts [format "Gated branch %s: %.3f ns after its reference, %d steps up" $gate $late [expr {$step + 1}]]
    }

    # Delay cells ahead of the gate for a branch that is early
    set delays 0
    while {$earliest ne "" && $delay_cell ne "" && $late < $earliest && $delays < 3} {
        set name align_[incr ::aligned_delays]
        set box [[$block findInst $gate] getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins [list $gate/CLK] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
        incr delays
        set late [branch_lateness $sink_pins $source_pins $anchor_pins $band $clock]
        puts [format "Gated branch %s: %.3f ns after its reference with %d %s" $gate $late $delays $delay_cell]
    }
    return $late
}

# Registers that the tree builder hung on a tree net, beside the buffers
# or gates of the next level, are clocked a whole level early: at the tree
# stage of run r36 u_window.accepted_word_reg stood at 1.60 ns on a level-4
# net, and after routing it was the quad's earliest raster register, which
# set the flat skew of 0.733 ns. Such registers get a leaf buffer of their
# own at their centre, as the other registers have, at most size to a
# buffer. Returns the number of buffers added.
proc leaf_tree_registers {clocks buffer size} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[lindex [clock_source $iterm] 0] ni $clocks} continue
        set tree 0
        foreach load [fanout_tree_loads $net] {
            set load_inst [$load getInst]
            set name [[$load getMTerm] getName]
            # The tree builder's dummy loads drive nothing and make no level
            set output [$load_inst findITerm X]
            if {($name eq "A" && $output ne "NULL" && [$output getNet] ne "NULL")
                || ($name eq "CLK" && [$load_inst findITerm GCLK] ne "NULL")} {
                set tree 1
                break
            }
        }
        if {$tree} {
            dict lappend nets [$net getName] $iterm
        }
    }
    set added 0
    dict for {name iterms} $nets {
        set points [lmap iterm $iterms {concat [fanout_tree_point $iterm] [list $iterm]}]
        foreach group [fanout_tree_bisect $points $size] {
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach point $group {
                lassign $point x y iterm
                incr sum_x $x
                incr sum_y $y
                lappend pins "[[$iterm getInst] getName]/CLK"
            }
            set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
            set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
            set label tree_leaf_[incr ::tree_leaves]
            insert_buffer -net $name -load_pins $pins -buffer_cell $buffer -location [list $x $y] \
                -buffer_name $label -net_name ${label}_net
            puts [format "Registers on tree net %s: %d on the leaf %s" $name [llength $pins] $label]
            incr added
        }
    }
    return $added
}
set tree_leaves 0

# Leaf nets of a clock whose earliest register lies under floor ns at the
# slow corner get a delay cell ahead of their driver, a buffer or a clock
# gate, chosen from cells (master and delay at slow, longest first) as the
# longest that the shortfall needs; at most rounds cells a leaf. Run r36's
# routed quad put its earliest raster registers 0.12 ns before release
# 1.2's and the flat skew at 0.733 ns, while the tree window's lower bound
# held at the tree stage: the estimate places the leaves of gated branches
# 0.16 to 0.22 ns later than the routed extraction does (run r35).
# Returns the number of cells added.
proc raise_early_leaves {clock floor cells {rounds 2}} {
    set block [ord::get_db_block]
    set smallest [lindex $cells end]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        sta::worst_slack_cmd max
        set leaves {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
            set iterm [$inst findITerm CLK]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise 1]
            if {![dict exists $arrivals $clock slow]} continue
            set time [sta::time_sta_ui [dict get $arrivals $clock slow]]
            set name [$net getName]
            if {![dict exists $leaves $name] || $time < [dict get $leaves $name]} {
                dict set leaves $name $time
            }
        }
        set raised 0
        dict for {name earliest} $leaves {
            set missing [expr {$floor - $earliest}]
            if {$missing <= 0} continue
            set net [$block findNet $name]
            set input NULL
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set input [$driver findITerm A]
                if {$input eq "NULL"} {
                    set input [$driver findITerm CLK]
                }
            }
            if {$input eq "NULL"} {
                error "leaf net $name of $clock has no buffer or gate to delay"
            }
            set cell [lindex $cells end-1]
            foreach {candidate delay} $cells {
                if {$delay <= $missing + $smallest / 2} {
                    set cell $candidate
                    break
                }
            }
            set inst [$input getInst]
            set box [$inst getBBox]
            set label raise_[incr ::raised_leaves]
            insert_buffer -buffer_cell $cell -load_pins [list [$inst getName]/[[$input getMTerm] getName]] \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name $label -net_name ${label}_net
            puts [format "Early leaf %s of %s: earliest register %.3f ns, %s ahead of %s" \
                $name $clock $earliest $cell [$inst getName]]
            incr raised
        }
        if {!$raised} break
        incr added $raised
        estimate_parasitics -placement
    }
    return $added
}
set raised_leaves 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Insertion delay and skew, SRAM clock pins included
proc report_clock_tree {stage} {
    set file $::report_dir/${stage}_clock.txt
    set out [open $file w]
    foreach corner $::timing_corners {
        sta::redirect_string_begin
        report_clock_latency -scenes $corner -digits 3
        set text [sta::redirect_string_end]
        puts $out "Corner $corner\n$text"

        set clock ""
        set edge ""
        foreach line [split $text \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} continue
            if {[regexp {^(rise|fall) ->} $line -> edge]} continue
            if {$edge ne "rise"} continue
            if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+) latency} $line -> low high]} {
                set latency($clock) [list $low $high]
            } elseif {[regexp {^\s+([-0-9.]+) skew} $line -> skew]} {
                lassign $latency($clock) low high
                puts [format "%s: %s at %s, insertion %.3f to %.3f ns, skew %.3f ns" \
                    $stage $clock $corner $low $high $skew]
            }
        }
    }
    close $out
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set means {}
        foreach corner $::timing_corners {
            lappend means [format %.3f [mean_clock_arrival $clock $corner]]
        }
        puts [format "%s: %s mean arrival at the registers %s ns at %s" $stage $clock \
            [join $means " and "] [join $::timing_corners " and "]]
    }
}

# Register arrivals of a clock at the slow corner against the level's tree
# window, which the stage fails outside of
proc check_tree_window {stage clock low high} {
    sta::worst_slack_cmd max
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise 1]
        if {[dict exists $arrivals $clock slow]} {
            lappend times [list [sta::time_sta_ui [dict get $arrivals $clock slow]] [$inst getName]]
        }
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    set verdict [expr {$earliest >= $low && $latest <= $high ? "within" : "outside"}]
    puts [format "%s: %s registers at slow %.3f to %.3f ns (%s to %s), %s the tree window %.2f to %.2f ns" \
        $stage $clock $earliest $latest $first $last $verdict $low $high]
    foreach entry [lrange $times end-4 end] {
        puts [format "%s: %s late register %.3f ns %s" $stage $clock {*}$entry]
    }
    # A routed trial (TREE_WINDOW_REPORT=1) reads the window without
    # stopping, so that the window can be set from its routed arrivals
    if {$verdict eq "outside"} {
        if {[info exists ::env(TREE_WINDOW_REPORT)] && $::env(TREE_WINDOW_REPORT)} {
            puts "$stage: $clock outside the tree window, reported only for a routed trial"
        } else {
            error "$clock registers outside the tree window"
        }
    }
}

# Setup and hold at each corner
proc report_corners {stage} {
    foreach corner $::timing_corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%s: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $stage $corner $setup $hold]
    }
    sta::redirect_file_begin $::report_dir/${stage}_hold.txt
    foreach corner $::timing_corners {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 3
    }
    sta::redirect_file_end
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_threads 12
set antenna_diode {sg13g2_antennanp A}

# Decap cells break the kit's Metal1 spacing (M1.b), so fill is plain
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Clock tree power
# ----------------------------------------------------------------------------

# Clock cells below one net, by tree: the port's own tree, or the gate
# that a branch hangs from. Buffers and delay cells continue the walk.
proc clock_tree_cells {net tree} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gclk [$inst findITerm GCLK]
        if {$gclk ne "NULL" && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
            lappend cells [list $inst $tree gate]
            if {[$gclk getNet] ne "NULL"} {
                lappend cells {*}[clock_tree_cells [$gclk getNet] [$inst getName]]
            }
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$inst findITerm A] ne $iterm} continue
        if {[string match sg13g2_dlygate* $master]} {
            set kind delay
        } elseif {[string match sg13g2_buf_* $master]} {
            set kind buffer
        } else {
            continue
        }
        lappend cells [list $inst $tree $kind]
        if {[$output getNet] ne "NULL"} {
            lappend cells {*}[clock_tree_cells [$output getNet] $tree]
        }
    }
    return $cells
}

# Clock cells by tree and master, with their power at the typical corner.
# Each gate's output is given its share of the clock's edges on the
# workload (gate_activity of the level, by gate name pattern), which the
# power analysis carries through the branch below it; the ports' own trees
# toggle at every edge.
proc report_clock_power {stage} {
    set block [ord::get_db_block]
    set scene [sta::find_scene typ]
    set entries {}
    foreach port $::clock_ports {
        set net [[$block findBTerm $port] getNet]
        set period [get_property [get_clocks $port] period]
        foreach entry [clock_tree_cells $net $port] {
            lassign $entry inst tree kind
            lappend entries [list $port {*}$entry]
            if {$kind ne "gate"} continue
            set share ""
            foreach {pattern activity} $::gate_activity {
                if {[string match $pattern [$inst getName]]} {
                    set share $activity
                    break
                }
            }
            if {$share eq ""} {
                error "no workload activity for the gate [$inst getName]"
            }
            set_power_activity -pins [get_pins [$inst getName]/GCLK] -activity [expr {2 * $share}] -duty 0.5
        }
    }

    set out [open $::report_dir/${stage}_clock_power.txt w]
    set total 0.0
    set count {}
    set mw {}
    foreach entry $entries {
        lassign $entry port inst tree kind
        if {$kind eq "gate"} {
            set group "$port gates"
        } elseif {$tree ne $port} {
            set group "$port gated"
        } else {
            set group $port
        }
        set master [[$inst getMaster] getName]
        set power [expr {1e3 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
        dict incr count $group,$master
        if {![dict exists $mw $group,$master]} {
            dict set mw $group,$master 0.0
        }
        dict set mw $group,$master [expr {[dict get $mw $group,$master] + $power}]
        set total [expr {$total + $power}]
        puts $out [format "%-12s %-48s %-22s %.4f" $port $tree $master $power]
    }
    close $out
    foreach key [lsort [dict keys $count]] {
        lassign [split $key ,] group master
        puts [format "%s: clock cells %-18s %-22s %4d  %.3f mW" $stage $group $master \
            [dict get $count $key] [dict get $mw $key]]
    }
    puts [format "%s: clock cells %.3f mW at typical, gated branches at their workload activity" $stage $total]
}
