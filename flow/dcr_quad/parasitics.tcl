# ============================================================================
# parasitics.tcl: dcr_quad wire parasitics fitted to sign-off extraction
# ============================================================================

# Sign-off's extraction of run r16's routed quad, fitted over its 22,281
# nets by routed length per layer, gives 0.44 ohm/um on Metal2 to Metal5
# and 20 ohm a via (the platform has 0.63 to 2.54 ohm/um and 2 ohm). At
# the typical corner signal nets carry 0.162, 0.189, 0.178 and 0.172 fF/um
# on Metal2 to Metal5 (the platform 0.169, 0.183, 0.166 and 0.086), and
# the clock trunks, alone on Metal4 and Metal5, about 0.15.
#
# The global-route estimate draws a Metal2 stub from every pin to its
# gcell's center, which gave r16's global routes 1.6 times the routed
# Metal2, and the tree 1.27 times its routed vias. With the signal nets'
# values the slow corner read the tree 0.17 ns later than sign-off and the
# ten worst setup endpoints 0.45 ns worse, so Metal2 takes 0.130 and
# Metal4 and Metal5 take 0.140, a little below the trunks. The tree then
# reads 0.03 ns later and those endpoints within 0.10 ns, while signal
# nets over 200 um read 11% low at the median and below 0.62 of sign-off
# on one net in a hundred. Sign-off scales capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, and resistance not at all.
set layer_capacitance {
    Metal2 1.30E-04
    Metal3 1.89E-04
    Metal4 1.40E-04
    Metal5 1.40E-04
}
set layer_resistance 4.4E-04
set via_resistance   2.0E-02

# Placement estimates, which the ECO uses for the nets it changes, have no
# layers. Over 740 sampled nets of run r31's routed quad, sign-off's wire
# capacitance at the slow corner came to 0.215 fF per um of the estimate's
# Steiner length, from 0.209 on nets under 20 um to 0.212 on nets of 200 to
# 400 um, which is 0.192 at the typical corner.
set placement_capacitance 1.92E-04

foreach {corner scale} {slow 1.12 fast 0.88 typ 1.00} {
    foreach {layer capacitance} $layer_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance $layer_resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance $via_resistance
    }
}
