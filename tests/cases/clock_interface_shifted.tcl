# ============================================================================
# clock_interface_shifted.tcl: a reference the flat timing check must reject
# ============================================================================

# The reference lies about 0.5 ns before release 1.3's insertion delay,
# outside a window of 0.01 ns, so the interface verdict must fail
#                    figure      reference  window  source
set clock_interface {
                     insertion   3.037      0.01    {a shifted reference}
}
