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
# The held configuration's gate opens only at the write that raises RUN.
# The first matching pattern applies.
set clock_ports {clk_raster clk_acq clk_reg}
set gate_activity {
    u_drain.g_quad*u_receive*       0.12
    u_output.u_gate_head*           0.49
    u_output.g_entry*               0.07
    u_registers.u_gate_held*        0.00
    u_registers.u_gate_start_time*  0.00
    u_capture.u_gate_config*        0.00
    u_snapshot.u_gate_*             0.01
}

# ----------------------------------------------------------------------------
# Strip trees
# ----------------------------------------------------------------------------

# The tree builder builds the strip's trees as in release 1.2, and the
# sections after it size them for power (run r38). Sized trees with
# compact branches read 9.22 mW of the top's own power in the routed trial
# of run r35, but x4 leaves over the strip's sparse registers put its
# latest register 0.32 ns after release 1.2's and the flat skew at 1.099
# ns; release 1.3 keeps the tree builder's branches.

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
# Tree buffers sized by slew, the latest quiet branches held
# ----------------------------------------------------------------------------

# The tree builder gives every buffer below the trunks an x16, which drew
# 6.50 of the top's own 11.77 mW in run r36. Each buffer below the trunks,
# leaves first, takes the smallest size whose loads see at most sized_slew
# of clock slew at the slow corner, with the tree's wires estimated on
# Metal2 and Metal3, where they route (run r35 estimated them on the
# trunks' layers and its x4 leaves read 383 ps at typical after routing).
# Only leaves take an x4: with x4 levels too, the raster branch of run
# r38's trials stood 0.19 ns past its wanted delay with no balance cell,
# and a late branch cannot be balanced.
#
# A smaller buffer delays the registers below it, and the balance below
# then puts the mean of a clock's own registers back where the chip
# expects it, so what sizing must not do is move its latest registers
# further past that mean: they set the chip's insertion delay and skew.
# Sized alone, the trees of run r37 (trial T3) put the output entries'
# registers 0.149 ns past the raster mean, against 0.107 ns unsized. The
# branches behind a clock gate whose registers lie within held_window of
# the clock's latest register therefore take x8 and x16 only, if the gate
# opens in at most held_activity of the clock's edges on the workload, so
# that holding them costs little power; a busier late branch is sized with
# the rest. In run r38's tree stage this left the latest raster register
# 0.105 ns past the mean.
set sized_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The clock-slew limit is 150 ps at typical; at the slow corner, where the
# sizing reads it, the same loads see more, so 0.150 ns at slow stays below
# the limit with room for the routed wires (checked by sign-off's clocks
# and electrical checks on the routed top)
set sized_slew    0.150
set leaf_only     sg13g2_buf_4
set held_window   0.050
set held_activity 0.10
set held_buffers  {sg13g2_buf_8 sg13g2_buf_16}

# The register clock's gated branches are held whatever their arrival.
# Their gates open only at a register write, so holding costs nothing
# measurable, and in run r49 the held-data branch missed held_window by
# 0.019 ns, was sized, and took the clock's routed mean to 1.045 ns,
# past its goal of at most 1.039 ns (run r47, both held: 0.989 ns).
set held_ports    {clk_reg}

proc load_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm X] getNet]
    # The tree builder's dummy loads drive nothing
    if {$net eq "NULL"} {
        return $worst
    }
    foreach iterm [fanout_tree_loads $net] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Clock pins of the registers below a tree cell, through buffers, delay
# cells and clock gates
proc tree_register_pins {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    set pins {}
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $pins
    }
    foreach iterm [fanout_tree_loads [$output getNet]] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} continue
        if {[$load findITerm GCLK] ne "NULL"} {
            if {[$iterm getMTerm] eq [[$load findITerm CLK] getMTerm]} {
                lappend pins {*}[tree_register_pins $load]
            }
        } elseif {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [$load getName]/CLK
            }
        } elseif {[$load findITerm X] ne "NULL" && [$load findITerm A] eq $iterm} {
            lappend pins {*}[tree_register_pins $load]
        }
    }
    return $pins
}

# A leaf drives registers or gates only, no buffer
proc clock_leaf {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [fanout_tree_loads $net] {
        if {[[$load getMTerm] getName] eq "A"} {
            return 0
        }
    }
    return 1
}

proc gate_share {gate} {
    foreach {pattern activity} $::gate_activity {
        if {[string match $pattern $gate]} {
            return $activity
        }
    }
    error "no workload activity for the gate $gate"
}

# The branches to hold are found on the tree stage's own estimate, with the
# clock wires on Metal4 and Metal5: on it, as in run r37's routed flat
# timing, the latest raster registers are the snapshot copies behind their
# gates. On the Metal2 and Metal3 estimate used for slew the far registers
# of the ungated tree come last instead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sized {}
set held_trees {}
set sized_cells {}
foreach port $clock_ports {
    set own [own_clock_pins $port]
    set latest [tcl::mathfunc::max {*}[lmap pin $own {clock_arrival $pin slow}]]
    set cells {}
    foreach entry [clock_tree_cells [[$block findBTerm $port] getNet] $port] {
        lassign $entry inst tree kind
        if {$kind eq "gate"} {
            set pins [tree_register_pins $inst]
            if {[llength $pins] == 0} continue
            set tree_latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin slow}]]
            set share [gate_share [$inst getName]]
            set held [expr {($tree_latest >= $latest - $held_window || $port in $held_ports) && $share <= $held_activity}]
            if {$held} {
                lappend held_trees [$inst getName]
            }
            puts [format "Tree %s: branch of %s %s, %d registers up to %.3f ns at slow (latest %.3f ns), gate open at %.2f of the edges" \
                $port [$inst getName] [expr {$held ? "held" : "sized"}] [llength $pins] $tree_latest $latest $share]
        } elseif {$kind eq "buffer" && $inst ni $trunk_insts} {
            lappend sized_cells [list $inst $tree]
        }
    }
}
set_wire_rc -clock -layers {Metal2 Metal3}
estimate_parasitics -placement
foreach entry [lreverse $sized_cells] {
    lassign $entry inst tree
    set original [$inst getMaster]
    set leaf [clock_leaf $inst]
    set sizes $sized_buffers
    if {$tree in $held_trees} {
        set sizes $held_buffers
    }
    foreach master $sizes {
        if {$master eq $leaf_only && !$leaf} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[load_slew $inst] <= $sized_slew} break
    }
    if {[load_slew $inst] > $sized_slew && [$inst getMaster] ne $original} {
        $inst swapMaster $original
    }
    if {$tree in $held_trees} {
        dict incr sized "[[$inst getMaster] getName] held"
    } else {
        dict incr sized [[$inst getMaster] getName]
    }
}
set worst 0.0
foreach port $clock_ports {
    foreach entry [clock_tree_cells [[$block findBTerm $port] getNet] $port] {
        lassign $entry inst tree kind
        if {$kind eq "buffer" && $inst ni $trunk_insts && $tree ni $held_trees} {
            set worst [expr {max($worst, [load_slew $inst])}]
        }
    }
}
puts [format "Tree buffers sized by slew: %s, worst load slew %.3f ns at slow on Metal2 and Metal3" \
    [join [lmap {master count} $sized {string cat $count " " $master}] ", "] $worst]
set_wire_rc -clock -layers {Metal4 Metal5}

# ----------------------------------------------------------------------------
# Late gated branches
# ----------------------------------------------------------------------------

# The tree builder hangs each gate on a leaf of the strip's tree and builds
# the gate's own tree below it, five levels deep for an output entry's 146
# registers, so the largest gated branches come a subtree after the
# ungated registers and set the chip's insertion delay and skew. In run
# r51's tree stage the output entries' registers stood 0.243 ns past the
# raster mean (late arrival), and after routing the flat insertion delay
# was 3.691 ns, outside its window of 3.44 to 3.54 ns. A gate whose
# registers reach more than late_spread past their clock's mean is moved
# up the strip's tree onto a tap buffer beside the upper level's driver,
# never above the strip's root. The bound is on the midpoint of early and
# late arrival, 0.105 ns in late arrival, near release 1.2's 0.107 ns at
# this stage, which routed to an insertion delay of 3.490 ns. A level is
# 0.17 to 0.34 ns here, so a branch that lands more than 0.15 ns before
# the mean gets delay cells ahead of its gate. Each move lowers the mean,
# so the passes go on while a gate moves.
set late_spread 0.100
set late_early  -0.150
set late_tap    sg13g2_buf_8
set late_delay  sg13g2_dlygate4sd1_1

set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    foreach clock $trunk_clocks {
        set own [own_clock_pins $clock]
        set bound [expr {[mean_clock_arrival_at [clock_pin_list $own] $clock] + $late_spread}]
        foreach entry [clock_tree_cells [[$block findBTerm $clock] getNet] $clock] {
            lassign $entry gate tree kind
            if {$kind ne "gate"} continue
            set pins [tree_register_pins $gate]
            if {![llength $pins]} continue
            if {[latest_clock_arrival_at [clock_pin_list $pins] $clock] <= $bound} continue
            set input [[$gate findITerm CLK] getNet]
            align_gated_branch [$gate getName] $clock $pins $own $late_spread $late_early $late_delay {} 0.1 \
                $bound $late_tap ${clock}_strip_net
            if {[[$gate findITerm CLK] getNet] ne $input} {
                incr moved
            }
        }
    }
    puts "Late gated branches, pass $pass: $moved gates moved"
    if {!$moved} break
}

# Branches still past the bound stay as they are and are listed
foreach clock $trunk_clocks {
    set own [own_clock_pins $clock]
    set mean [mean_clock_arrival_at [clock_pin_list $own] $clock]
    foreach entry [clock_tree_cells [[$block findBTerm $clock] getNet] $clock] {
        lassign $entry gate tree kind
        if {$kind ne "gate"} continue
        set pins [tree_register_pins $gate]
        if {![llength $pins]} continue
        set latest [latest_clock_arrival_at [clock_pin_list $pins] $clock]
        if {$latest > $mean + $late_spread} {
            puts [format "Late gated branch %s: latest register %.3f ns past the %s mean, bound %.3f ns" \
                [$gate getName] [expr {$latest - $mean}] $clock $late_spread]
        }
    }
}

# ----------------------------------------------------------------------------
# Upper levels of the ports' own trees, within the balance's room
# ----------------------------------------------------------------------------

# The x8 buffers above the leaves of a port's own tree toggle at every
# edge. Each may still take an x4, leaves' parents first, while the
# branch stays short of its wanted delay by at least upper_room, so that
# the balance can still place it, and its latest register stays within
# upper_spread of the mean (0.107 ns with release 1.2's trees). In run
# r38's tree stage 22 of them took an x4, for 0.15 mW.
set upper_room   0.020
set upper_spread 0.110
set upper_taken  0
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
foreach clock $trunk_clocks {
    set quad_pins [lmap quad $quads {string cat [$quad getName]/$clock}]
    set own_pins [own_clock_pins $clock]
    foreach entry [lreverse $sized_cells] {
        lassign $entry inst tree
        if {$tree ne $clock || [clock_leaf $inst] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        set_wire_rc -clock -layers {Metal2 Metal3}
        estimate_parasitics -placement
        set slew [load_slew $inst]
        set_wire_rc -clock -layers {Metal4 Metal5}
        estimate_parasitics -placement
        set quad_mean [lindex [spread [lmap pin $quad_pins {clock_arrival $pin slow}]] 1]
        lassign [spread [lmap pin $own_pins {clock_arrival $pin slow}]] low mean high
        if {$slew > $sized_slew || $quad_mean + $branch_delay($clock) - $mean < $upper_room || $high - $mean > $upper_spread} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            continue
        }
        incr upper_taken
    }
    estimate_parasitics -placement
}
puts "Upper levels: $upper_taken x8 buffers of the ports' own trees became x4"

# ----------------------------------------------------------------------------
# Clock cells added ahead of an input
# ----------------------------------------------------------------------------

# A cell ahead of the root, on the root's place, which detailed placement
# then legalizes
proc add_balance_cell {root name} {
    return [add_clock_cell [$root findITerm A] $name]
}

# A cell ahead of a clock input, on its instance's place
proc add_clock_cell {input name} {
    set root [$input getInst]
    set net [$input getNet]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation {*}[$root getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# A cell's input net takes its loads back, and the cell and its own net go
proc remove_balance_cell {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------

# Sizing slows the deep branches more than the shallow ones, so once the
# balance has put the mean back, a shallow branch stands earlier than it
# did: in this attempt's first trial the snapshot's cycle counter, 32
# registers behind one gate, stood 0.36 ns before the raster mean, where
# release 1.2's trees had it 0.26 ns before (trial T0 of run r37: 2.725
# against 2.988 ns). The earliest register sets the chip's skew as much as
# the latest, so a gated branch whose registers begin more than
# early_offset before its clock's mean gets one cell ahead of its gate,
# the smallest that brings its earliest register to that bound without
# passing the clock's latest register.
set early_offset 0.263
set early_cells {
    sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set raised 0
foreach port $trunk_clocks {
    set own [own_clock_pins $port]
    lassign [spread [lmap pin $own {clock_arrival $pin slow}]] own_min own_mean own_max
    set floor [expr {$own_mean - $early_offset}]
    foreach entry [clock_tree_cells [[$block findBTerm $port] getNet] $port] {
        lassign $entry gate tree kind
        if {$kind ne "gate"} continue
        set pins [tree_register_pins $gate]
        if {[llength $pins] == 0} continue
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin slow}]]
        if {$earliest >= $floor} continue
        set inst [add_clock_cell [$gate findITerm CLK] ${port}_raise_[incr raised]]
        set chosen ""
        foreach master $early_cells {
            $inst swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            lassign [spread [lmap pin $pins {clock_arrival $pin slow}]] low mean high
            if {$high > $own_max} break
            set chosen $master
            set chosen_low $low
            if {$low >= $floor} break
        }
        if {$chosen eq ""} {
            remove_balance_cell $inst
            estimate_parasitics -placement
            puts [format "Early branch %s: registers from %.3f ns, %.3f ns before the %s mean, no cell fits" \
                [$gate getName] $earliest [expr {$own_mean - $earliest}] $port]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $chosen]
        estimate_parasitics -placement
        puts [format "Early branch %s: registers from %.3f ns, %.3f ns before the %s mean; %s ahead of the gate, from %.3f ns" \
            [$gate getName] $earliest [expr {$own_mean - $earliest}] $port $chosen $chosen_low]
    }
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Cells tried ahead of the strip's root, each in place, and how near the
# wanted delay the balance must come. Release 1.2's balance took the
# longest listed delay that fits, but a cell ahead of an x16 root delays
# the branch by more than its listed delay, and every sized trial of run
# r37 ended 0.065 to 0.116 ns late. Each round now inserts one cell, tries
# every size in place, and keeps the one that leaves the branch nearest its
# wanted delay, or takes the cell out if none comes nearer.
set balance_trials {
    sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set balance_tolerance 0.010

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_shortfall {clock quad_pins own_pins} {
    set quad_mean [lindex [spread [lmap pin $quad_pins {clock_arrival $pin slow}]] 1]
    set own_mean  [lindex [spread [lmap pin $own_pins {clock_arrival $pin slow}]] 1]
    return [expr {$quad_mean + $::branch_delay($clock) - $own_mean}]
}

# Cells go in ahead of the strip's root until its registers' mean arrival
# lies the branch delay behind the quads' clock pins
foreach clock $trunk_clocks {
    set quad_pins [lmap quad $quads {string cat [$quad getName]/$clock}]
    set own_pins [own_clock_pins $clock]
    set root [$block findInst ${clock}_strip]
    set added {}
    set missing [branch_shortfall $clock $quad_pins $own_pins]
    for {set round 0} {$round < 12 && $missing > $balance_tolerance} {incr round} {
        set inst [add_balance_cell $root ${clock}_balance_$round]
        # The nearest size that does not pass the wanted delay by more than
        # the tolerance, so that the next round can still add a finer step;
        # failing that, the nearest size
        set best ""
        set best_left $missing
        set over ""
        set over_left $missing
        foreach master $balance_trials {
            $inst swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set left [branch_shortfall $clock $quad_pins $own_pins]
            if {$left >= -$balance_tolerance} {
                if {abs($left) < abs($best_left)} {
                    set best $master
                    set best_left $left
                }
            } elseif {abs($left) < abs($over_left)} {
                set over $master
                set over_left $left
            }
        }
        if {$best eq ""} {
            set best $over
        }
        if {$best eq ""} {
            remove_balance_cell $inst
            estimate_parasitics -placement
            break
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        set missing [branch_shortfall $clock $quad_pins $own_pins]
        lappend added $best
    }
    # The steps are coarse, about 0.06 ns for the smallest, so each cell is
    # then tried again in every size with the others as they stand, twice
    # over, for the combination nearest the wanted delay
    for {set pass 0} {$pass < 2 && [llength $added] > 0} {incr pass} {
        for {set index 0} {$index < [llength $added]} {incr index} {
            set inst [$block findInst ${clock}_balance_$index]
            set best [lindex $added $index]
            set best_left $missing
            foreach master $balance_trials {
                if {$master eq [lindex $added $index]} continue
                $inst swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set left [branch_shortfall $clock $quad_pins $own_pins]
                if {abs($left) < abs($best_left)} {
                    set best $master
                    set best_left $left
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            estimate_parasitics -placement
            set missing [branch_shortfall $clock $quad_pins $own_pins]
            lset added $index $best
        }
    }
    puts [format "Branch %s: %d delay cells (%s), own registers %.3f ns behind the quads' clock pins at slow, %.3f ns wanted" \
        $clock [llength $added] [join $added " "] [expr {$branch_delay($clock) - $missing}] $branch_delay($clock)]
}
