# ============================================================================
# clock_interface.tcl: flat insertion delay that chip integration expects
# ============================================================================

# The flat clk_raster insertion delay at the slow corner in the functional
# mode must lie within each window of its reference: release 1.2's figure
# is the one the chip balances against (run r33), release 1.3's is the
# release that 1.4 adds spare cells to (run r39). The mean arrivals are
# bounded as goals of the top's sign-off configuration.
#                    figure      reference  window  source
set clock_interface {
                     insertion   3.490      0.05    {release 1.2}
                     insertion   3.537      0.01    {release 1.3}
}
