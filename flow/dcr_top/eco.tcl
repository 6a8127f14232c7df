# ============================================================================
# eco.tcl: dcr_top timing ECO on the routed top
# ============================================================================

source flow/dcr_top/trunks.tcl

# ----------------------------------------------------------------------------
# Branch balance on the routed trees
# ----------------------------------------------------------------------------

# The tree stage balances the strip's branches on the placement estimate,
# and one placement's routed trees land up to 0.08 ns from it: run r53's
# tree stage reached 1.646 ns of the 1.650 ns wanted, yet its raster
# registers read a mean of 3.460 ns at global route, where a trial on run
# r51's placement that reached 1.634 ns read 3.382 ns. On sign-off's
# extraction this stage measures the mean exactly as sign-off does (run
# r51's routed top: 3.2002 against 3.2013 ns), so the balance cells ahead
# of each strip root are sized again here. Each cell in turn tries every
# size in place, twice over, and keeps the one that brings the mean at the
# top's own registers nearest release 1.2's and, for the raster clock,
# the latest register's late arrival nearest the middle of the insertion
# window, whichever of the two lies further from its mark. Run r53 read
# 3.241 and 3.578 ns here, and the sizing took them to 3.157 and 3.489 ns.
set routed_marks {
    clk_raster {3.174 3.490}
    clk_acq    {2.539 {}}
}
set routed_sizes {
    sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# Every own register lies below the strip's root, so a trial is judged by
# the move of the root's output, midpoint and late arrival at slow
proc root_arrival {clock} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin ${clock}_strip/X]
    set midpoint [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock slow]
    return [list [sta::time_sta_ui $midpoint] [clock_arrival ${clock}_strip/X slow]]
}

proc own_arrivals {clock pins} {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival [get_full_name $pin] slow}]]
    return [list [mean_clock_arrival_at $pins $clock] $latest]
}

foreach {clock marks} $routed_marks {
    lassign $marks mean_mark latest_mark
    set pins [clock_pin_list [own_clock_pins $clock]]
    set cells {}
    for {set index 0} {[$block findInst ${clock}_balance_$index] ne "NULL"} {incr index} {
        lappend cells [$block findInst ${clock}_balance_$index]
    }
    set masters [lmap inst $cells {[$inst getMaster] getName}]
    lassign [own_arrivals $clock $pins] mean latest
    lassign [root_arrival $clock] root_mean root_latest
    set miss ""
    foreach pass {0 1 2} {
        foreach inst $cells {
            set best [[$inst getMaster] getName]
            foreach master [expr {$pass ? $routed_sizes : $best}] {
                replace_cell [$inst getName] $master
                lassign [root_arrival $clock] trial_mean trial_latest
                set trial [expr {abs($mean + $trial_mean - $root_mean - $mean_mark)}]
                if {$latest_mark ne ""} {
                    set trial [expr {max($trial, abs($latest + $trial_latest - $root_latest - $latest_mark))}]
                }
                if {$miss eq "" || $trial < $miss - 0.001} {
                    set best $master
                    set miss $trial
                }
            }
            replace_cell [$inst getName] $best
        }
    }
    set chosen [lmap inst $cells {[$inst getMaster] getName}]
    lassign [own_arrivals $clock $pins] new_mean new_latest
    puts [format "ECO: %s balance on sign-off's extraction, mean %.3f to %.3f ns, latest %.3f to %.3f ns, cells %s to %s" \
        $clock $mean $new_mean $latest $new_latest $masters $chosen]
}

# A cell replaced in place leaves the estimator's parasitics inconsistent
# (EST-0104 in the repair below), so they are set up again as the stage
# set them: the placement estimate, then sign-off's extraction over it
estimate_parasitics -placement
foreach corner {slow fast typ} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner].spef
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired to 0.04 ns on the flow's estimate: release 1.2's top
# signed off at +0.030 ns, and the routed trial of run r38 repaired to
# 0.01 ns read +0.028 ns at sign-off
set eco_hold_margin 0.04

repair_design -cap_margin 20 -slew_margin 10
repair_timing -hold -hold_margin $eco_hold_margin

# The flow's constraints time scan_en at the functional clocks, which
# sign-off does not (scan_en is 0 in func and runs at 40 ns in shift). In
# run r36 the only setup miss was scan_en into u_quad0 at -0.031 ns, and
# the resizer stopped twice on the scan enable's buffer net with RSZ-0074
# after it was routed again, so a second stop on one net leaves setup as
# it stands and sign-off judges it.
if {[catch {repair_setup_by_sizing -repair_tns 100} message]} {
    if {![string match *RSZ-0074* $message]} {
        error $message
    }
    puts "ECO: setup repair stopped twice on one net, setup left as it stands: $message"
}
repair_timing -hold -hold_margin $eco_hold_margin

# Nets routed again lose their diodes' protection: a trial on run r13 left
# 3 nets over the ratio, and the top's rounds converge in minutes
set antenna_rounds 1
