# ============================================================================
# clock.tcl: dcr_top clock trunks, H to the quads and south strip trees
# ============================================================================

set block [ord::get_db_block]

# The kit's fanout limit of 8 binds clock nets too
set clock_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root       sg13g2_buf_16
set cluster_size     8
set cluster_diameter 100
set buffer_distance  150

set trunk_buffer sg13g2_buf_16
set trunk_span   450.0

# Margin rows of each trunk's horizontal run and of its buffers at the
# quads' pins, counted from the south. The buffers at the pins stand west
# of them, clear of the record pins that follow the clock pins eastwards.
set trunk_row(clk_raster) 4
set trunk_row(clk_acq)    2
set leaf_row(clk_raster)  0
set leaf_row(clk_acq)     1
set leaf_shift            8.0

# Delay cells that balance a branch, longest first, with their delay at the
# slow corner in ns
set balance_cells {
    sg13g2_dlygate4sd3_1 0.60
    sg13g2_dlygate4sd1_1 0.23
    sg13g2_buf_2         0.10
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set quads [quads_west_to_east]
set quad_box  [[lindex $quads 0] getBBox]
set quad_top  [$quad_box yMax]
set quad_base [$quad_box yMin]

# Centre of the middle channel
set half [expr {[llength $quads] / 2}]
set channel_x [expr {([[[lindex $quads [expr {$half - 1}]] getBBox] xMax] + [[[lindex $quads $half] getBBox] xMin]) / 2}]

# Rows of the north margin, south to north, and the south strip's top row
set margin_rows {}
set strip_row_y ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $quad_top} {
        lappend margin_rows [$box yMin]
    } elseif {[$box yMax] <= $quad_base && ($strip_row_y eq "" || [$box yMin] > $strip_row_y)} {
        set strip_row_y [$box yMin]
    }
}
set margin_rows [lsort -integer -unique $margin_rows]
if {[llength $margin_rows] <= max($trunk_row(clk_raster), $trunk_row(clk_acq))} {
    error "only [llength $margin_rows] rows in the north margin"
}

proc centre_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

# Buffer centred on x, and its output net, whose name ends in _net since
# a Verilog net cannot share an instance's name. The tree's own
# buffers are legalized with the rest and then held in place.
set trunk_insts {}
proc trunk_buffer {name input_net x y {master ""}} {
    if {$master eq ""} {
        set master $::trunk_buffer
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    set core [$::block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    lappend ::trunk_insts $inst
    return $net
}

# ----------------------------------------------------------------------------
# Trunks, H and branch to the south strip
# ----------------------------------------------------------------------------

# The trunk runs east along the margin to a tap above the middle channel.
# The tap feeds the H, whose root sits midway between the outer quads'
# clock pins, since the pins lie over each quad's east side; every quad
# pin is then equally far from the root. The tap also feeds a branch down
# the middle channel to the strip's own tree.
set strip_nets {}
foreach clock $trunk_clocks {
    set bterm [$block findBTerm $clock]
    set port_net [$bterm getNet]
    set row_y [lindex $margin_rows $trunk_row($clock)]
    set leaf_y [lindex $margin_rows $leaf_row($clock)]

    set quad_pins {}
    set own_sinks {}
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] getMaster] eq [[lindex $quads 0] getMaster]} {
            continue
        }
        lappend own_sinks $iterm
    }
    foreach quad $quads {
        set iterm [$quad findITerm $clock]
        if {[$iterm getNet] ne $port_net} {
            error "[$quad getName]/$clock is not on the port's net"
        }
        lappend quad_pins $iterm
    }
    foreach iterm [concat $quad_pins $own_sinks] {
        $iterm disconnect
    }

    # Trunk along the margin
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set span [ord::microns_to_dbu $trunk_span]
    set steps [expr {max(1, int(ceil(double($channel_x - $start_x) / $span)))}]
    set net [trunk_buffer ${clock}_root $port_net $start_x $row_y]
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$start_x + ($channel_x - $start_x) * $step / $steps}]
        set net [trunk_buffer ${clock}_trunk_$step $net $x $row_y]
    }
    set tap [trunk_buffer ${clock}_tap $net $channel_x $row_y]

    # H to the quads' clock pins
    set pin_x [lmap iterm $quad_pins {centre_x $iterm}]
    set root_x [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
    set h_root [trunk_buffer ${clock}_h $tap $root_x $row_y]
    set index 0
    foreach side {west east} {
        set pair [lrange $quad_pins $index [expr {$index + 1}]]
        set pair_x [lrange $pin_x $index [expr {$index + 1}]]
        set arm [trunk_buffer ${clock}_h_$side $h_root [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] $row_y]
        foreach iterm $pair x $pair_x {
            set name ${clock}_[[$iterm getInst] getName]
            set leaf [trunk_buffer $name $arm [expr {$x - [ord::microns_to_dbu $leaf_shift]}] $leaf_y]
            $iterm connect $leaf
        }
        incr index 2
    }

    # Branch down the middle channel, then the strip's root
    set channel [trunk_buffer ${clock}_channel $tap $channel_x $strip_row_y]
    set strip [trunk_buffer ${clock}_strip $channel $channel_x $strip_row_y $clock_root]
    foreach iterm $own_sinks {
        $iterm connect $strip
    }
    lappend strip_nets $strip
    puts [format "Trunk %s: %d buffers to the tap at x %.2f um, H root at x %.2f um, %d own sinks on %s" \
        $clock [expr {$steps + 1}] [ord::dbu_to_microns $channel_x] [ord::dbu_to_microns $root_x] \
        [llength $own_sinks] [$strip getName]]
}

detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Workload activity of the gated branches
# ----------------------------------------------------------------------------

# Clock edges through each gate over the bench's workload, as a share of its
# clock's edges (sign-off power check of run r33), for the power estimate.
# The first matching pattern applies.
set clock_ports {clk_raster clk_acq clk_reg}
set gate_activity {
    u_drain.g_quad*u_receive*       0.12
    u_output.u_gate_head*           0.49
    u_output.g_entry*               0.07
    u_registers.u_gate_held*        0.23
    u_registers.u_gate_start_time*  0.00
    u_capture.u_gate_config*        0.00
    u_snapshot.u_gate_*             0.01
}

# ----------------------------------------------------------------------------
# Strip trees
# ----------------------------------------------------------------------------

# Release 1.3 keeps release 1.2's strip trees. Sized trees with compact
# branches read 9.22 mW of the top's own power in the routed trial of run
# r35, but x4 leaves over the strip's sparse registers put its latest
# register 0.32 ns after release 1.2's and the flat skew at 1.099 ns.

# The register clock has no trunk and gets its tree from the port. Every
# net behind a clock gate must be listed to get a tree of its own.
set tree_nets [lmap net $strip_nets {$net getName}]
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    lappend tree_nets [[$gclk getNet] getName]
}

# Non-default rules on the tree's root nets stop timing repair after the
# tree (ODB-0445), so the tree is built without them. The net names go in
# as plain words, since the tree builder does not read Tcl list braces.
clock_tree_synthesis \
    -clk_nets                     [join $tree_nets " "] \
    -buf_list                     $clock_buffers \
    -root_buf                     $clock_root \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers     $buffer_distance \
    -apply_ndr                    none

# Root buffers of gated clocks that the tree builder left above the fanout
# limit are split before the branches are balanced
split_wide_clock_nets $cluster_size sg13g2_buf_16 clksplit

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cells go in ahead of the strip's root until its registers' mean
# arrival lies the branch delay behind the quads' clock pins
foreach clock $trunk_clocks {
    set quad_pins [lmap quad $quads {string cat [$quad getName]/$clock}]
    set own_pins [own_clock_pins $clock]
    set root [$block findInst ${clock}_strip]
    set smallest [lindex $balance_cells end]
    set added 0
    for {set round 0} {$round < 24} {incr round} {
        set quad_mean [lindex [spread [lmap pin $quad_pins {clock_arrival $pin slow}]] 1]
        set own_mean  [lindex [spread [lmap pin $own_pins {clock_arrival $pin slow}]] 1]
        set missing [expr {$quad_mean + $branch_delay($clock) - $own_mean}]
        if {$missing < $smallest / 2} break
        set cell [lindex $balance_cells end-1]
        foreach {candidate delay} $balance_cells {
            if {$delay <= $missing + $smallest / 2} {
                set cell $candidate
                break
            }
        }
        set box [$root getBBox]
        insert_buffer -buffer_cell $cell -load_pins [sta::find_pin ${clock}_strip/A] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name ${clock}_balance_$round -net_name ${clock}_balance_$round
        estimate_parasitics -placement
        incr added
    }
    puts [format "Branch %s: %d delay cells, own registers %.3f ns behind the quads' clock pins at slow, %.2f ns wanted" \
        $clock $added [expr {$own_mean - $quad_mean}] $branch_delay($clock)]
}
