# ============================================================================
# parasitics.tcl: dcr_top wire parasitics fitted to sign-off extraction
# ============================================================================

# The platform's layer values come from small blocks. Sign-off's extraction
# of run r13's routed top, fitted over its 9,944 nets by routed length per
# layer, gives about 0.175 fF/um on Metal3 and Metal5 at the typical
# corner, where the platform has 0.183 and 0.086, and 0.44 ohm/um on
# Metal2 to Metal5, where the platform has 0.63 to 2.54. With the
# platform's values place1693's net (1,340 um, two thirds on Metal5) read
# 154 fF on run r16's global routes and 335 fF at sign-off of run r13.
# Metal3 and Metal5 take the fitted capacitance, and Metal2 and Metal4 keep
# the platform's, which lies above the fit. Sign-off scales capacitance by
# 1.12 at the slow corner and 0.88 at the fast one.
set layer_capacitance {
    Metal2 1.69121E-04
    Metal3 1.75E-04
    Metal4 1.66454E-04
    Metal5 1.75E-04
}
set layer_resistance 4.4E-04

# Placement estimates, which the ECO uses for the nets it changes, have no
# layers. Over 223 sampled nets of run r31's routed top, sign-off's wire
# capacitance at the slow corner came to 0.207 fF per um of the estimate's
# Steiner length (0.200 to 0.220 by length up to 1,000 um and more), which
# is 0.185 at the typical corner.
set placement_capacitance 1.85E-04

foreach {corner scale} {slow 1.12 fast 0.88 typ 1.00} {
    foreach {layer capacitance} $layer_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance $layer_resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
}
