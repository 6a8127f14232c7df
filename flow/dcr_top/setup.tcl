# ============================================================================
# setup.tcl: dcr_top design settings for every stage
# ============================================================================

set design   dcr_top
set sdc_file flow/constraints/dcr_top.sdc

set raster_period 8.474

# ----------------------------------------------------------------------------
# Quads
# ----------------------------------------------------------------------------

set quad_master    dcr_quad
set quad_rtl       rtl/dcr_quad.v
set quad_instances {u_quad0 u_quad1 u_quad2 u_quad3}
set macro_masters  [list $quad_master]

# The quad's abstract and timing models come from its own run, not from
# the kit
set quad_views build/quad/views
if {[info exists ::env(QUAD_VIEWS)]} {
    set quad_views $::env(QUAD_VIEWS)
}

proc macro_view {master kind {corner ""}} {
    if {$master ne $::quad_master} {
        error "dcr_top has no macro $master"
    }
    if {$kind eq "lib"} {
        set path $::quad_views/${master}_$corner.lib
    } else {
        set path $::quad_views/$master.lef
    }
    if {![file exists $path]} {
        error "no $kind view of $master $corner: run make quad-views"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Quads in a row under the north margin, plain channels between them
set channel_width   30.24
set edge_width      15.36
set north_margin    25.0
set core_margin_y   3.78
set core_edge_north 2.52
set quad_halo_y     3.78
set min_row_width   20.0

# Pins in the order of the pin order file. Record pins stand above the
# quads' own.
set pin_order_file   flow/dcr_top/pin_order.txt
set pin_size_upright {0.20 0.80}
set pin_size_level   {0.80 0.20}
set clock_pin_x      4.80
set clock_spacing    8
set south_pin_pitch  0.48
set side_pin_pitch   0.84
set west_pin_y       30.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.44
set stripe_width        1.44
set stripe_pitch        50.40
set stripe_margin       1.00
set strap_width         0.96
set strap_pitch         30.24
set top_metal1_width    2.20
set top_metal1_pitch    75.60
set top_metal1_offset   13.60
set top_metal2_width    10.00
set top_metal2_pitch    75.60
set top_metal2_offset   20.00

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

set max_threads   4
set place_threads 8
set place_density 0.60

# Reset nets behind the synchronizers' test bypass that get a buffer tree
# by location at placement, one buffer master for each level from the
# registers up. The resizer's chain of sg13g2_buf_1 on raster_rst_n took
# 7.7 ns of the reset pin's 8.0 ns in shift mode in run r31.
set reset_tree_nets    {raster_rst_n acq_rst_n reg_rst_n}
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
