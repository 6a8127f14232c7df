# ============================================================================
# check_spares.tcl: spare-cell islands on a final database
# ============================================================================

# Run from the project root as
#   CHECK_DB=build/quad/final.odb LEVEL_SETUP=flow/dcr_quad/setup.tcl \
#   BUILD_DIR=build/quad SPARES_REPORT=build/quad/reports/spares.txt \
#   openroad -no_init -exit scripts/check_spares.tcl
# The top also needs QUAD_VIEWS. CHECK_SPEF names the parasitics when they
# do not stand beside the database as final.spef. Every check prints its
# count, and the run fails on any miss or on a check that finds nothing to
# judge.

source flow/lib/kit.tcl
source $::env(LEVEL_SETUP)
source flow/lib/rules.tcl
source flow/lib/backend.tcl
source flow/lib/spares.tcl
source [file dirname $::env(LEVEL_SETUP)]/spares.tcl

read_db $::env(CHECK_DB)

# Timing views go in after the database, since a corner left without its
# Liberty stops read_db. A fault there fails only the free connections,
# which need clock arrivals.
set timing_fault ""
if {![info exists ::env(BUILD_DIR)]} {
    set timing_fault "BUILD_DIR is not set, so no timing views were read"
} elseif {[catch {source flow/lib/load.tcl} message]} {
    set timing_fault "timing views not read: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "check_spares: [$block getName] in $::env(CHECK_DB)"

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
    return [lrange $items 0 9]
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------

set scan_masters [spare_scan_masters $block]
set scan_flop [lindex $scan_masters 0]
set islands [spare_islands $block]
set tie_master_name [lindex $tie_low 0]
set tie_pin [lindex $tie_low 1]

set wrong {}
dict for {island insts} $islands {
    set roles [expr {[string match i* $island] ? $spare_roles : $spare_satellite_roles}]
    set found {}
    foreach inst $insts {
        set role [lindex [spare_name_parts [$inst getName]] 1]
        set master [[$inst getMaster] getName]
        dict set found $role $master
        if {[string match tie* $role]} {
            if {$master ne $tie_master_name} {
                lappend wrong "[$inst getName] is $master"
            }
        } elseif {![dict exists $roles $role]} {
            lappend wrong "[$inst getName] has no role in the plan"
        }
    }
    foreach {role planned} $roles {
        if {$planned eq "scan_flop"} {
            set planned $scan_flop
        }
        if {![dict exists $found $role]} {
            lappend wrong "$island has no $role"
        } elseif {[dict get $found $role] ne $planned} {
            lappend wrong "${island}_$role is [dict get $found $role], not $planned"
        }
    }
}
set full [spare_full_islands $islands]
if {![dict size $full]} {
    verdict contents 1 "no full island in the database"
} else {
    verdict contents [llength $wrong] \
        "[dict size $full] full islands of [expr {[llength $spare_roles] / 2}] roles, [expr {[dict size $islands] - [dict size $full]}] satellites of [expr {[llength $spare_satellite_roles] / 2}], and tie cells, flip-flops $scan_flop [some $wrong]"
}

# ----------------------------------------------------------------------------
# Tie-off
# ----------------------------------------------------------------------------

# Every input of a spare on a net that a spare tie cell drives, every
# output open, at most spare_tie_loads loads a tie, and flip-flop pins
# on ties of their own
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set open_faults {}
set tie_nets {}
dict for {island insts} $islands {
    foreach inst $insts {
        set master [$inst getMaster]
        set tie [expr {[$master getName] eq $tie_master_name}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set name "[$inst getName]/[$mterm getName]"
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$tie} {
                    if {$net eq "NULL"} {
                        lappend open_faults "$name drives nothing"
                    } else {
                        dict set tie_nets [$net getName] $net
                    }
                } elseif {$net ne "NULL"} {
                    lappend open_faults "$name drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend open_faults "$name open"
                continue
            }
            set driver [tie_driver $net]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master_name
                || [[$driver getMTerm] getName] ne $tie_pin || ![spare_is_spare [$driver getInst]]} {
                lappend open_faults "$name on [$net getName], not a spare tie-low net"
            }
        }
    }
}
dict for {name net} $tie_nets {
    set loads {}
    set flop_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr flop_loads
        }
        if {![spare_is_spare [$iterm getInst]]} {
            lappend open_faults "$name reaches [[$iterm getInst] getName]"
        }
    }
    if {[llength $loads] > $spare_tie_loads || [llength $loads] == 0} {
        lappend open_faults "$name has [llength $loads] loads"
    }
    if {$flop_loads && $flop_loads != [llength $loads]} {
        lappend open_faults "$name mixes flip-flop and logic inputs"
    }
    if {[llength [$net getBTerms]]} {
        lappend open_faults "$name reaches a port"
    }
}
if {![dict size $tie_nets]} {
    verdict tie_off 1 "no spare tie net"
} else {
    verdict tie_off [llength $open_faults] \
        "inputs on [dict size $tie_nets] tie-low nets of at most $spare_tie_loads loads, outputs open [some $open_faults]"
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

set centres [spare_island_centres $full]
set cells [spare_level_cells $block]
set registers {}
set unmatched {}
dict for {pattern insts} [spare_pattern_registers $block $spare_registers] {
    if {![llength $insts]} {
        lappend unmatched $pattern
    }
    lappend registers {*}$insts
}

if {![dict size $centres] || ![llength $cells]} {
    verdict cell_reach 1 "no full islands or no standard cells to judge"
} else {
    lassign [spare_bound $cells $centres [ord::microns_to_dbu $spare_cell_reach] euclidean] worst beyond
    lassign $worst distance inst island
    set names [lmap entry $beyond {string cat [lindex $entry 0] " at " [um [lindex $entry 1]] " um"}]
    verdict cell_reach [llength $beyond] \
        "of [llength $cells] standard cells beyond $spare_cell_reach um in a straight line of every full island, worst [um $distance] um ($inst from $island) [some $names]"
}

# A register beyond reach of a fix kind is a finding and fails the
# check, with its distance
set points [spare_fix_points $islands]
if {![llength $registers]} {
    verdict register_reach 1 "no registers of [join $spare_registers { }] to judge"
} else {
    lassign [spare_fix_bound $registers $points [ord::microns_to_dbu $spare_register_reach]] worst beyond
    set figures [lmap {kind entry} $worst {string cat $kind " " [um [lindex $entry 0]] " um (" [lindex $entry 1] ")"}]
    set names [concat [lmap pattern $unmatched {string cat "no register matches " $pattern}] \
        [lmap entry $beyond {string cat [lindex $entry 0] " at " [um [lindex $entry 1]] " um of a " [lindex $entry 2]}]]
    verdict register_reach [llength $names] \
        "of [llength $registers] registers beyond $spare_register_reach um of a spare flip-flop, inverter or gate, worst [join $figures {, }] [some $names]"
}

# ----------------------------------------------------------------------------
# Reserved areas
# ----------------------------------------------------------------------------

set reserved [spare_reserved_boxes $block $spare_halo $spare_trunk_rows]
set intruding {}
set spare_count 0
dict for {island insts} $islands {
    foreach inst $insts {
        incr spare_count
        if {![$inst isPlaced]} {
            lappend intruding "[$inst getName] not placed"
            continue
        }
        set box [$inst getBBox]
        foreach entry $reserved {
            lassign $entry kind x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend intruding "[$inst getName] in a $kind"
            }
        }
    }
}
if {!$spare_count} {
    verdict reserved 1 "no spare cell to judge"
} else {
    set kinds [lsort -unique [lmap entry $reserved {lindex $entry 0}]]
    verdict reserved [llength $intruding] \
        "of $spare_count spare cells in [llength $reserved] boxes ([join $kinds {, }]) [some $intruding]"
}

# ----------------------------------------------------------------------------
# Stage, spread and fixed state
# ----------------------------------------------------------------------------

# CHECK_STAGE names the stage: placement and trees judge contents, tie-off,
# both bounds, reserved areas and the fixed state; final adds the free
# connections, which need routed parasitics
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
if {$check_stage ni {placement trees final}} {
    verdict stage 1 "CHECK_STAGE $check_stage is not placement, trees or final"
}

# Each full island's spread: its cells' farthest distance from its centre
set spread_worst 0
set spread_island ""
dict for {island insts} $full {
    lassign [dict get $centres $island] cx cy
    foreach inst $insts {
        lassign [spare_centre $inst] x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance > $spread_worst} {
            set spread_worst $distance
            set spread_island $island
        }
    }
}
puts "Island spread: at most [um [expr {round($spread_worst)}]] um ($spread_island)"

# Spare cells are fixed (LOCKED) and do-not-touch, so that no step of the
# flow moves, resizes or removes them
set loose {}
dict for {island insts} $islands {
    foreach inst $insts {
        if {[$inst getPlacementStatus] ne "LOCKED" || ![$inst isDoNotTouch]} {
            lappend loose "[$inst getName] [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : " touchable"}]"
        }
    }
}
verdict fixed [llength $loose] "of $spare_count spare cells not LOCKED and do-not-touch [some $loose]"

# ----------------------------------------------------------------------------
# Free connections
# ----------------------------------------------------------------------------

if {$check_stage eq "final"} {

    # Sinks of a net: input pins and output ports
    proc sink_count {net} {
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr count
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr count
            }
        }
        return $count
    }

    # Clock port and the nearest clock gate above a leaf net, through buffers
    # and delay cells
    proc leaf_origin {net} {
        set gate ""
        for {set depth 0} {$depth < 64} {incr depth} {
            foreach bterm [$net getBTerms] {
                return [list [$bterm getName] $gate]
            }
            set driver [tie_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                if {$gate eq ""} {
                    set gate [$inst getName]
                }
                set input [$inst findITerm CLK]
            } else {
                set input [$inst findITerm A]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
        return {}
    }

    set gate_activity [spare_script_value $spare_clock_script gate_activity]
    lassign $spare_quiet quiet_name quiet_test
    set quiet_share [spare_script_value $spare_clock_script $quiet_name]

    proc gate_busy {gate} {
        foreach {pattern activity} $::gate_activity {
            if {[string match $pattern $gate]} {
                return [expr "!($activity $::quiet_test $::quiet_share)"]
            }
        }
        error "no workload activity for the clock gate $gate in $::spare_clock_script"
    }

    # Clock arrivals at the slow corner in the functional mode, on the
    # parasitics that the finish stage extracted beside the database
    set settings_file [file dirname $::env(LEVEL_SETUP)]/spares.tcl
    set connection_faults {}
    if {$timing_fault ne ""} {
        lappend connection_faults $timing_fault
    }
    foreach name {spare_late_window spare_excluded_clocks} {
        if {![info exists $name]} {
            lappend connection_faults "no $name in $settings_file"
        }
    }
    if {[info exists spare_late_window] && (![string is double -strict $spare_late_window] || $spare_late_window < 0)} {
        lappend connection_faults "spare_late_window $spare_late_window is not a time in ns"
    }

    set spef_file [file rootname $::env(CHECK_DB)].spef
    if {[info exists ::env(CHECK_SPEF)]} {
        set spef_file $::env(CHECK_SPEF)
    }
    set timing_read 0
    if {$timing_fault eq ""} {
        if {![file isfile $spef_file] || [file size $spef_file] == 0} {
            lappend connection_faults "no parasitics in $spef_file"
        } else {
            set ::clock_tree_built 1
            set ::env(SIGNOFF_MODE) func
            if {[catch {
                source $rc_script
                read_sdc $sdc_file
                set_propagated_clock [all_clocks]
                read_spef $spef_file
            } message]} {
                lappend connection_faults "constraints or parasitics not read: $message"
            } else {
                set timing_read 1
            }
        }
    }

    # Drivers with loads but without parasitics show a SPEF of another
    # database or a cut one
    if {$timing_read} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set unannotated {}
        foreach line [split $annotation "\n"] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set port [get_ports -quiet $name]
                if {$port ne ""} {
                    set pin [sta::get_port_pin $port]
                }
            }
            if {$pin eq ""} {
                lappend unannotated $name
                continue
            }
            foreach vertex [$pin vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    if {[[$edges next] role] eq "wire"} {
                        lappend unannotated $name
                    }
                }
                $edges finish
            }
        }
        set unannotated [lsort -unique $unannotated]
        if {![regexp {Found \d+ unannotated drivers} $annotation]} {
            lappend connection_faults "parasitic annotation report not understood"
        } elseif {[llength $unannotated]} {
            lappend connection_faults "[llength $unannotated] loaded drivers without parasitics in $spef_file, such as [lrange $unannotated 0 2]"
            set timing_read 0
        }
    }

    if {$timing_read && [info exists spare_excluded_clocks]} {
        set level_clocks [lmap object [all_clocks] {get_name $object}]
        foreach clock $spare_excluded_clocks {
            if {$clock ni $level_clocks} {
                lappend connection_faults "excluded clock $clock is not a clock of the level ([join $level_clocks {, }])"
            }
        }
    }
    if {$timing_read} {
        sta::worst_slack_cmd max
    }

    # Latest register arrival of each leaf and of the level, and the clocks
    # that reach each leaf
    set leaves {}
    set leaf_latest {}
    set leaf_clocks {}
    set latest {}
    set unclocked {}
    foreach inst [$block getInsts] {
        if {[spare_is_spare $inst] || ![spare_is_register $inst]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set name [[$clock_pin getNet] getName]
        dict set leaves $name [$clock_pin getNet]
        if {!$timing_read} continue

        set pin [sta::find_pin "[$inst getName]/CLK"]
        set arrivals {}
        if {$pin ne "" && $pin ne "NULL"} {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        }
        set time ""
        dict for {clock corners} $arrivals {
            if {![dict exists $corners slow]} continue
            dict lappend leaf_clocks $name $clock
            set value [sta::time_sta_ui [dict get $corners slow]]
            if {$time eq "" || $value > $time} {
                set time $value
            }
            if {![llength $latest] || $value > [lindex $latest 0]} {
                set latest [list $value [$inst getName] $clock]
            }
        }
        if {$time eq ""} {
            lappend unclocked [$inst getName]
        } elseif {![dict exists $leaf_latest $name] || $time > [dict get $leaf_latest $name]} {
            dict set leaf_latest $name $time
        }
    }
    if {[llength $unclocked]} {
        lappend connection_faults "no clock arrival at slow for [llength $unclocked] registers, such as [lrange $unclocked 0 2]"
    }
    if {$timing_read && ![llength $latest]} {
        lappend connection_faults "no register with a clock arrival at slow"
    }

    # A new load on a leaf whose registers lie within the window of the
    # level's latest register moves the insertion delay, and an excluded
    # clock has no room in its mean arrival. Such leaves do not count.
    set judged [expr {![llength $connection_faults]}]
    if {$judged} {
        lassign $latest latest_time latest_register latest_clock
        set window_start [expr {$latest_time - $spare_late_window}]
        puts [format "Free connection latest register: %s on %s at %.3f ns at slow, leaves from %.3f ns left out, excluded clocks {%s}" \
            $latest_register $latest_clock $latest_time $window_start [join $spare_excluded_clocks { }]]
    }

    # Nets of each kind that have a load free under the fanout limit of 8,
    # kept as the centres of their pins
    set limit 8
    set kinds {}
    set totals {}
    set late_leaves {}
    set excluded_leaves {}
    set unknown_gates {}
    dict for {name net} $leaves {
        set origin [leaf_origin $net]
        if {![llength $origin]} continue
        lassign $origin port gate
        if {$gate eq ""} {
            set kind "clock $port ungated"
        } else {
            if {[catch {gate_busy $gate} busy]} {
                lappend unknown_gates $gate
                continue
            }
            if {!$busy} continue
            set kind "branch $gate"
        }
        if {![dict exists $kinds $kind]} {
            dict set kinds $kind {}
            dict set late_leaves $kind 0
            dict set excluded_leaves $kind 0
        }
        dict incr totals $kind
        if {$judged} {
            set excluded [lmap clock [dict get $leaf_clocks $name] {expr {$clock in $spare_excluded_clocks ? $clock : [continue]}}]
            if {[llength $excluded]} {
                dict incr excluded_leaves $kind
                continue
            }
            if {[dict get $leaf_latest $name] >= $window_start} {
                dict incr late_leaves $kind
                continue
            }
        }
        if {[sink_count $net] < $limit} {
            dict lappend kinds $kind $net
        }
    }

    # Reset nets from each root through buffers to the registers' reset pins.
    # A root that reaches no register reset pin (the top's acquisition reset
    # goes to the quads) makes no kind; a root that is missing fails.
    set missing_roots {}
    foreach root $spare_reset_roots {
        set kind "reset $root"
        set net [$block findNet $root]
        if {$net eq "NULL" && [$block findBTerm $root] ne "NULL"} {
            set net [[$block findBTerm $root] getNet]
        }
        if {$net eq "NULL"} {
            lappend missing_roots $root
            continue
        }
        set reached 0
        set reset_nets 0
        set free_nets {}
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set reset_loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[spare_is_spare $inst]} continue
                if {[spare_is_register $inst] && [[$iterm getMTerm] getName] eq "RESET_B"} {
                    incr reset_loads
                } elseif {[string match sg13g2_buf_* [$master getName]] && [$inst findITerm X] ne "NULL"
                          && [[$inst findITerm X] getNet] ne "NULL"} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            }
            incr reached $reset_loads
            incr reset_nets [expr {$reset_loads > 0}]
            if {$reset_loads && [sink_count $net] < $limit} {
                lappend free_nets $net
            }
        }
        if {$reached} {
            dict set kinds $kind $free_nets
            dict set totals $kind $reset_nets
        } else {
            puts "Free connection $kind: reaches no register reset pin, not a kind"
        }
    }

    set out [open $::env(SPARES_REPORT) w]
    puts $out "Nearest net with a load free under the fanout limit of $limit, by kind, in um from each island's centre"
    if {$judged} {
        puts $out [format "Clock leaves from %.3f ns at slow (latest register %s at %.3f ns) and of clocks {%s} left out" \
            $window_start $latest_register $latest_time [join $spare_excluded_clocks { }]]
    } else {
        puts $out "Clock leaves not judged against the latest register: [join $connection_faults {, }]"
    }
    puts $out ""
    set index 0
    foreach kind [dict keys $kinds] {
        puts $out [format "k%02d  %s  (%d nets)" $index $kind [llength [dict get $kinds $kind]]]
        incr index
    }
    puts $out ""
    puts $out [format "%-8s %s" island [join [lmap i [lsearch -all [dict keys $kinds] *] {format %7s k[format %02d $i]}] ""]]

    set distances {}
    dict for {island centre} [spare_island_centres $islands] {
        lassign $centre cx cy
        set row {}
        dict for {kind nets} $kinds {
            set best ""
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    lassign [spare_centre [$iterm getInst]] x y
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                    }
                }
            }
            if {$best eq ""} {
                lappend row [format %7s -]
                continue
            }
            dict lappend distances $kind $best
            lappend row [format %7.1f [expr {double($best) / $dbu}]]
        }
        puts $out [format "%-8s %s" $island [join $row ""]]
    }
    close $out

    # A kind whose every net is at the fanout limit or left out is a finding:
    # a fix there takes a new leaf (a spare x4 buffer on the gate's output)
    # or, for a reset, a connection at the synchronizer output
    set findings {}
    dict for {kind nets} $kinds {
        set total [dict get $totals $kind]
        set full $total
        set excluded ""
        if {$judged && [dict exists $late_leaves $kind]} {
            set excluded [format ", %d left out within %.3f ns of the latest register, %d on an excluded clock" \
                [dict get $late_leaves $kind] $spare_late_window [dict get $excluded_leaves $kind]]
            set full [expr {$total - [dict get $late_leaves $kind] - [dict get $excluded_leaves $kind]}]
        }
        if {![llength $nets]} {
            lappend findings $kind
            puts "Free connection $kind: none free of $total nets$excluded, $full at $limit sinks"
            continue
        }
        set values [dict get $distances $kind]
        set sum 0
        foreach value $values {
            incr sum $value
        }
        puts [format "Free connection %s: %d of %d nets free%s, nearest from each island at most %s um, mean %s um" \
            $kind [llength $nets] $total $excluded [um [tcl::mathfunc::max {*}$values]] [um [expr {$sum / [llength $values]}]]]
    }
    set missing [concat $connection_faults \
        [lmap kind [dict keys $totals] {expr {[dict get $totals $kind] ? [continue] : "$kind without a net"}}] \
        [lmap gate [lsort -unique $unknown_gates] {string cat "gate " $gate " without activity"}] \
        [lmap root $missing_roots {string cat "no reset net " $root}]]
    if {![dict size $kinds] || ![dict size $centres]} {
        verdict free_connections 1 "no islands or no clock, branch or reset kind found"
    } else {
        verdict free_connections [llength $missing] \
            "[dict size $kinds] kinds of free connection, [llength $findings] with none free ([join $findings {, }]), table in $::env(SPARES_REPORT) [some $missing]"
    }

} else {
    puts "SKIP  free_connections        judged on the final database with its parasitics, not at $check_stage"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_spares: $failures checks failed"
    exit 1
}
puts "check_spares: every check passed"
