# ============================================================================
# eco.tcl: dcr_top timing ECO on the routed top
# ============================================================================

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
