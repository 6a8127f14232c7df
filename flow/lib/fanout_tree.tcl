# ============================================================================
# fanout_tree.tcl: buffer trees for high-fanout nets by location
# ============================================================================
#
# The resizer's fanout repair strung the quad's reset nets into chains of
# sg13g2_buf_1, twelve levels and 7.0 ns deep in run r09, which cost the top
# 0.670 ns of recovery slack into the quads in run r10. These procedures
# build a tree instead: the loads are split by recursive bisection into
# groups of at most max_fanout, each group gets a buffer at its centre, and
# the buffers are grouped again until the net itself drives no more than
# max_fanout. Each level of the tree takes the next buffer of the list.

# Centre of an instance terminal in database units
proc fanout_tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y iterm} into groups of at most size, keeping
# neighbours together: the longer side of the group's box is cut so that
# both halves hold whole groups
proc fanout_tree_bisect {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first_groups [expr {$groups / 2}]
    set cut [expr {int(round(double($count) * $first_groups / $groups))}]
    return [concat [fanout_tree_bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                   [fanout_tree_bisect [lrange $sorted $cut end] $size]]
}

# Input terminals on a net
proc fanout_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Builds the tree below net (a dbNet). Returns the number of buffers.
proc fanout_tree {net max_fanout buffers prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net_name [$net getName]
    set level 0
    set inserted 0
    while {1} {
        set loads [fanout_tree_loads $net]
        if {[llength $loads] <= $max_fanout} break
        set buffer [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]
        set points [lmap iterm $loads {concat [fanout_tree_point $iterm] [list $iterm]}]
        set index 0
        foreach group [fanout_tree_bisect $points $max_fanout] {
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach point $group {
                lassign $point x y iterm
                incr sum_x $x
                incr sum_y $y
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set x [expr {double($sum_x) / [llength $group] / $dbu}]
            set y [expr {double($sum_y) / [llength $group] / $dbu}]
            set name ${prefix}_${level}_${index}
            insert_buffer -net $net_name -load_pins $pins -buffer_cell $buffer \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            incr index
            incr inserted
        }
        puts [format "Fanout tree %s: level %d, %d %s for %d loads" \
                  $net_name $level $index $buffer [llength $loads]]
        incr level
        if {$level > 12} {
            error "fanout tree of $net_name did not converge"
        }
    }
    return $inserted
}

# The net that a port's loads hang on: behind the port's own input buffer
# where buffer_ports put one
proc fanout_tree_port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    set loads [fanout_tree_loads $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Removes every buffer in the fanout of a port, through buffers only, so
# that the tree is built from the port's own loads. Returns their number.
proc fanout_tree_strip {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    return [fanout_tree_strip_net [$bterm getNet]]
}

# The same below a net (a dbNet)
proc fanout_tree_strip_net {root} {
    set buffers {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [fanout_tree_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master]} continue
            if {[lsearch -exact $buffers [$inst getName]] >= 0} continue
            lappend buffers [$inst getName]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    # remove_buffers with an empty list strips every buffer of the design
    if {[llength $buffers] > 0} {
        remove_buffers {*}[lmap name $buffers {get_cells $name}]
    }
    return [llength $buffers]
}

# The tree builder left the root buffer of some gated clocks driving 16
# buffers (run r09, r10), against the kit's fanout limit of 8. Each such
# clock net is split by location under new buffers of the given master.
proc split_wide_clock_nets {max_fanout buffer prefix} {
    set block [ord::get_db_block]
    set wide {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]
            && ![string match *lgcp* $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [fanout_tree_loads [$iterm getNet]]] > $max_fanout} {
                lappend wide [$iterm getNet]
            }
        }
    }
    set inserted 0
    set index 0
    foreach net $wide {
        set net_name [$net getName]
        set count [fanout_tree $net $max_fanout [list $buffer] ${prefix}_$index]
        # The root buffer stays: with it removed, the clock gate itself drove
        # the new buffers and the latest raster register came 0.17 ns later
        puts "Clock net $net_name split under $count $buffer"
        incr inserted $count
        incr index
    }
    return $inserted
}
