# ============================================================================
# clock.tcl: dcr_quad clock trees from the north clock pins
# ============================================================================

set block [ord::get_db_block]

# The kit's fanout limit of 8 binds clock nets too
set clock_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root       sg13g2_buf_16
set tree_buffer      sg13g2_buf_8
set leaf_buffer      sg13g2_buf_4
set cluster_size     8
set cluster_diameter 100
set buffer_distance  150
set sram_clock_pins  {A_CLK B_CLK}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a tree of their own with the clock gates,
# which reached them 0.9 ns after the registers and left 1.15 ns of hold at
# their inputs. Their clock pins are taken off for the build and each joins
# the nearest ungated leaf net of its clock afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [clock_source $iterm] port gated
        if {$port eq "" || $gated} {
            error "[$inst getName]/$pin is not on a clock port's own net"
        }
        lappend sram_clocks [list $iterm $port]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Workload activity of the gated branches
# ----------------------------------------------------------------------------

# Clock edges through each gate over the bench's workload, as a share of its
# clock's edges (sign-off power check of run r33), for the tree-stage power
# estimate. The first matching pattern applies.
set clock_ports {clk_raster clk_acq}
set gate_activity {
    u_column_queue.u_column_gate*   0.96
    u_compare.u_boundary_gate*      0.49
    u_compare.u_width_gate*         0.00
    u_decoder.u_group_gate*         0.30
    u_drain.g_queue*                0.12
    u_drain.u_capture_a_gate*       0.29
    u_drain.u_capture_b_gate*       0.20
    u_drain.u_output_gate*          0.49
    u_list_read.u_data_gate*        0.30
    u_list_write.u_data_gate*       0.35
    u_list_write.u_input_gate*      0.35
    u_merge.g_register?\[0*        0.60
    u_merge.g_register*             0.49
    u_status.u_snapshot_gate*       0.01
    u_window.g_entry*u_flag_gate*   0.55
    u_window.g_entry*u_gate*        0.15
}

# ----------------------------------------------------------------------------
# Busy gated branches
# ----------------------------------------------------------------------------

# A branch whose gate passes at least compact_activity of the clock's
# edges and drives at most compact_sinks registers gets a compact tree:
# one driver after the gate and leaves of at most cluster_size registers,
# grouped by location. A larger branch spreads over strip A, where one
# driver for its leaves gave 0.2 ns of spread, so it is left to the tree
# builder with the other gated branches and the ports' own trees.
set compact_activity 0.45
set compact_sinks    100
set quiet_activity   0.25
set compact_buffers  {sg13g2_buf_4 sg13g2_buf_8}
set compact_driver   sg13g2_buf_8

proc gate_share {name} {
    foreach {pattern activity} $::gate_activity {
        if {[string match $pattern $name]} {
            return $activity
        }
    }
    error "no workload activity for the gate $name"
}

set tree_nets {}
set quiet_nets {}
set compact_gates {}
set index 0
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    set net [$gclk getNet]
    set share [gate_share [$inst getName]]
    if {$share < $quiet_activity} {
        lappend quiet_nets [$net getName]
    }
    if {$share < $compact_activity || [llength [fanout_tree_loads $net]] > $compact_sinks} {
        lappend tree_nets [$net getName]
        continue
    }
    set leaves [compact_branch $net $cluster_size $compact_buffers $compact_driver gtree_$index]
    lappend compact_gates [$inst getName]
    puts [format "Compact branch %s: %d buffers and a driver" [$inst getName] $leaves]
    incr index
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# One tree build for the ports' own trees and the other gated branches,
# with the clock gates clustered by location so that no gate hangs on a
# leaf that spans the quad. Non-default rules on the tree's root nets stop
# timing repair after the tree (ODB-0445), so the tree is built without
# them. A second tree build in the same session fails its buffer
# characterization (CTS-0065).
clock_tree_synthesis \
    -clk_nets                      [join [concat $clock_ports $tree_nets] " "] \
    -buf_list                      $clock_buffers \
    -root_buf                      $clock_root \
    -tree_buf                      $tree_buffer \
    -sink_clustering_buffer        $leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size          $cluster_size \
    -sink_clustering_max_diameter  $cluster_diameter \
    -macro_clustering_size         4 \
    -macro_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers      $buffer_distance \
    -apply_ndr                     none

# Quiet branches pass under a quarter of the clock's edges, so their
# buffers draw little. They keep x16 buffers throughout, as the stock tree
# built them, and their area holds the routed quad inside its utilization
# window.
set quiet_buffers 0
foreach net_name $quiet_nets {
    foreach entry [clock_tree_cells [$block findNet $net_name] quiet] {
        lassign $entry inst tree kind
        if {$kind ne "buffer" || $tree ne "quiet" || [[$inst getMaster] getName] eq $clock_root} continue
        $inst swapMaster [[ord::get_db] findMaster $clock_root]
        incr quiet_buffers
    }
}
puts "Quiet branches: $quiet_buffers buffers sized $clock_root"

# Root buffers of gated clocks that the tree builder left above the fanout
# limit are split under buffers of their own
split_wide_clock_nets $cluster_size $tree_buffer clksplit

# ----------------------------------------------------------------------------
# SRAM clock pins on leaf nets
# ----------------------------------------------------------------------------

set leaf_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $leaf_nets $net]} continue
    lassign [clock_source $iterm] port gated
    if {$port eq "" || $gated || [llength [$net getITerms]] > $cluster_size} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set box [[$driver getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set leaf_nets $net [list $port $x $y]
        }
    }
}

foreach entry $sram_clocks {
    lassign $entry iterm port
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {net place} $leaf_nets {
        lassign $place net_port x y
        if {$net_port ne $port || [llength [$net getITerms]] > $cluster_size} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "SRAM clock %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Gated branches aligned with their sources
# ----------------------------------------------------------------------------

# The snapshot copies take the counters' next values through one or two
# gates, so their gated branch must not be clocked later than the counters.
# Built as one sink among the registers, the gate and its subtree came
# 0.37 ns after the counters at the fast corner, and the hold repair put
# 0.65 to 0.70 ns delay cells at the counters' outputs, which then led the
# setup paths of the counters themselves (runs r15 to r18). Gate, clock,
# gated registers, feeding registers, allowed lateness in ns.
set aligned_branches {
    {u_status.u_snapshot_gate.u_cell clk_raster
     {u_status.consumed_copy*_reg/CLK u_status.closed_copy*_reg/CLK u_status.dropped_copy*_reg/CLK}
     {u_status.consumed[*]_reg/CLK u_status.closed[*]_reg/CLK u_status.dropped_words*_reg/CLK}
     0.1}
}

# Each gate moves up the tree until its registers are clocked no more than
# 0.1 ns after their reference, the registers that feed them, held within
# 0.1 ns of the clock's ungated registers. Aligned on all ungated
# registers, the merge registers came 0.43 ns before the window's late
# select registers that feed them (setup -0.178 ns after routing in the
# trial of run r34). Aligned on their sources alone, the drain's capture,
# queue and output branches drifted 0.6 ns late one after the other and
# the quad's spread reached 0.885 ns (run r35). One level of the tree is
# 0.3 to 0.5 ns at the slow corner, so a branch more than 0.15 ns before
# its reference, at the start or after a step, gets delay cells of about
# 0.23 ns ahead of the gate.
set align_delay sg13g2_dlygate4sd1_1

# Registers that the tree builder left on a tree net, beside the next
# level's buffers, get a leaf buffer of their own (specification, section
# 5.4.2)
set tree_register_leaf $leaf_buffer

# Raster leaves whose earliest register lies under the floor at the slow
# corner, after alignment, get a delay cell ahead of their driver. The
# routed quad of run r36 put its earliest raster register 0.12 ns before
# release 1.2's (flat skew 0.733 ns), and the estimate places gated
# leaves 0.16 to 0.22 ns later than the routed extraction does (run r35),
# so the floor stands 0.12 ns above the window's former 1.48 ns bound.
set leaf_floor       {clk_raster 1.60}
set leaf_floor_cells {sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.10}

# Raster registers at the slow corner after alignment, in ns behind the
# clock pin (specification, section 5.4.2)
set tree_window {clk_raster {1.58 2.18}}

set ungated_pins {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lassign [clock_source $iterm] port gated
    if {$port ne "" && !$gated} {
        dict lappend ungated_pins $port "[$inst getName]/CLK"
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set gate [$inst getName]
    if {$gate eq "u_status.u_snapshot_gate.u_cell"} continue
    lassign [clock_source [$inst findITerm CLK]] port gated
    set sinks [branch_register_pins [[$inst findITerm GCLK] getNet]]
    set ungated [dict get $ungated_pins $port]
    set bound ""
    if {[dict exists $tree_window $port]} {
        set bound [lindex [dict get $tree_window $port] 1]
    }
    lappend aligned_branches [list $gate $port $sinks [branch_source_pins $sinks $port $ungated] \
        0.1 -0.15 $align_delay $ungated 0.1 $bound $tree_buffer]
}
