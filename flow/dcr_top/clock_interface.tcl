# ============================================================================
# clock_interface.tcl: flat insertion delay that chip integration expects
# ============================================================================

# The flat clk_raster insertion delay at the slow corner in the functional
# mode must lie within the window of release 1.2's figure, which the chip
# balances against (run r33). Release 1.4 also held it within 0.01 ns of
# release 1.3's 3.537 ns, which only a release that moves no cell can do.
# The mean arrivals are bounded as goals of the top's sign-off
# configuration.
#                    figure      reference  window  source
set clock_interface {
                     insertion   3.490      0.05    {release 1.2}
}
