# ============================================================================
# metal_eco.tcl: metal-only ECO in spare cells on a released database
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/lib/trunk_route.tcl

set started [clock seconds]
set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
source $::rc_script
read_sdc $::sdc_file
apply_routing_layers
source [file dirname $::env(LEVEL_SETUP)]/routing.tcl
set_thread_count $max_threads

set change_file $::env(ECO_CHANGE)
if {![file isfile $change_file]} {
    error "ECO: no change file $change_file"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A flop's clock and reset go on a leaf net of their tree that passes
# within the clock tree's cluster diameter, or else through the island's
# own leaf buffer and its buffer
set leaf_reach_um 100.0
set max_fanout    8
set leaf_master   sg13g2_buf_4
set reset_master  sg13g2_buf_8
set delay_master  sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------------
# Database as released
# ----------------------------------------------------------------------------

proc instance_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc supply_state {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend boxes [list [$box getTechLayer] [$box isVia] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $boxes]
}

set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [instance_state $inst]
}
set supplies_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set supplies_before [$net getName] [supply_state $net]
    }
}
puts "ECO: base [file normalize $::env(ECO_BASE_DB)], [dict size $instances_before] instances"

# Every instance keeps its master, place, orientation and status, and every
# supply net its shapes
proc metal_only_check {when} {
    set before $::instances_before
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed "$name added"
        } elseif {[dict get $before $name] ne [instance_state $inst]} {
            lappend changed "$name: [dict get $before $name] -> [instance_state $inst]"
        }
        dict unset before $name
    }
    foreach name [dict keys $before] {
        lappend changed "$name removed"
    }
    dict for {name state} $::supplies_before {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [supply_state $net] ne $state} {
            lappend changed "supply net $name rewired"
        }
    }
    puts "ECO: [llength $changed] instances or supply nets changed $when"
    if {[llength $changed]} {
        error "ECO: not a metal-only change: [lrange $changed 0 9]"
    }
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Names may be given as the netlist prints them: the database keeps the
# brackets of a bus bit escaped
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_pin_net {name pin} {
    set net [[eco_iterm [eco_inst $name] $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $name/$pin has no net"
    }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

# Centre of an instance, or of a port's first pin, in database units
proc eco_point {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Where a net is driven from
proc eco_net_point {net} {
    set driver [eco_driver $net]
    if {$driver ne ""} {
        return [eco_point [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        return [eco_point $bterm]
    }
    error "ECO: net [$net getName] has no driver"
}

# Buffers and delay cells pass a tree on from A to X
proc eco_passing {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return ""
    }
    return [$inst findITerm X]
}

# The net at the head of a buffer tree
proc eco_tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "" || [eco_passing [$driver getInst]] eq ""} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "ECO: no root above [$net getName]"
}

# A net and every net below it through buffers and delay cells
proc eco_tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [eco_loads $net] {
            set output [eco_passing [$iterm getInst]]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            lappend nets [$output getNet]
            lappend queue [$output getNet]
        }
    }
    return $nets
}

# Nets of a tree with a load to spare under the fanout limit, and at least
# one load on the named pin, by the distance from a point to their nearest
# cell, which is where a new branch of the net can start
proc eco_nets_with_room {nets pin point} {
    set ranked {}
    foreach net $nets {
        set loads [eco_loads $net]
        if {[llength $loads] >= $::max_fanout} continue
        if {$pin ne "" && ![llength [lsearch -all -inline [lmap iterm $loads {[$iterm getMTerm] getName}] $pin]]} continue
        set nearest [eco_distance $point [eco_net_point $net]]
        foreach iterm $loads {
            set nearest [expr {min($nearest, [eco_distance $point [eco_point [$iterm getInst]]])}]
        }
        lappend ranked [list $nearest $net]
    }
    return [lsort -integer -index 0 $ranked]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose pins change loses its wires and is routed again
set touched {}
set wire_before {}

# Routed length of a net in database units, each wire shape by its longer
# side
proc eco_wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set length 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} continue
            incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
    }
    return $length
}

proc eco_touch {net} {
    set name [$net getName]
    if {[dict exists $::touched $name]} return
    dict set ::touched $name 1
    dict set ::wire_before $name [eco_wire_length $net]
}

# The spare step marks spare cells and their tie nets do-not-touch, which
# the database enforces on every connection: a change takes the mark off
# the cells and nets that it rewires
proc eco_connect_iterm {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    eco_touch $net
}

# A cell and a net of one name stop the netlist's readers
proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "ECO: the name $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is spare_ISLAND_ROLE with its inputs tied and its output open
set spares_used {}
set spare_table {}

proc spare_island {inst} {
    if {![regexp {^spare_(.+)_[a-z]+[0-9]+$} [$inst getName] -> island]} {
        error "ECO: [$inst getName] is not a spare cell"
    }
    return $island
}

proc spare_free {inst} {
    if {![string match spare_* [$inst getName]] || [dict exists $::spares_used [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The nearest free spare of a master to a point
proc spare_take {master point role} {
    set best ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![spare_free $inst]} continue
        set distance [eco_distance $point [eco_point $inst]]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare $master for $role"
    }
    lassign $best distance inst
    spare_claim $inst $role $distance
    return $inst
}

proc spare_claim {inst role distance} {
    dict set ::spares_used [$inst getName] $role
    lappend ::spare_table [list $role [$inst getName] [[$inst getMaster] getName] [um $distance]]
    puts [format "ECO: %-26s on %-22s %-22s %7.1f um from its logic" \
        $role [$inst getName] [[$inst getMaster] getName] [um $distance]]
}

# The islands' flip-flop master, from their first flop
proc spare_flop_master {} {
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_.+_flop[0-9]+$} [$inst getName]]} {
            return [[$inst getMaster] getName]
        }
    }
    error "ECO: the database holds no spare flip-flop"
}

# The spare of a role in an island, for the flop's own leaf, reset buffer
# and delay cells. Satellites hold none of these, so a flop there takes
# the nearest free spare of the master.
proc spare_in_island {island role master point use} {
    set inst [$::block findInst spare_${island}_$role]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || ![spare_free $inst]} {
        return [spare_take $master $point $use]
    }
    spare_claim $inst $use [eco_distance $point [eco_point $inst]]
    return $inst
}

# Mean place of the cells that drive the inputs and of the named cells
proc eco_anchor {nets near} {
    set points {}
    foreach net $nets {
        if {$net ne ""} {
            lappend points [eco_net_point $net]
        }
    }
    foreach name $near {
        lappend points [eco_point [eco_inst $name]]
    }
    if {![llength $points]} {
        error "ECO: nothing to place a spare beside"
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# ----------------------------------------------------------------------------
# Change file commands
# ----------------------------------------------------------------------------

set eco_cells {}
set eco_flops {}

# A gate on the nearest free spare of its master, its inputs as listed
# ({PIN NET ...}) and the others left on their tie-low net; returns its
# output net, eco_NAME
proc eco_gate {master name inputs {near {}}} {
    set nets [lmap {pin net} $inputs {set net}]
    set inst [spare_take $master [eco_anchor $nets $near] $name]
    foreach {pin net} $inputs {
        eco_connect_iterm [eco_iterm $inst $pin] $net
    }
    set output [eco_new_net eco_$name]
    eco_connect_iterm [eco_output $inst] $output
    dict set ::eco_cells $name $inst
    return $output
}

# A register on the nearest free spare flip-flop, clocked from the branch
# below a clock gate, reset like a named register and stitched into a
# scan chain of its clock; returns its output net, eco_NAME
proc eco_flop {name d gate reset_like {near {}}} {
    set inst [spare_take [spare_flop_master] [eco_anchor [list $d] $near] $name]
    set point [eco_point $inst]
    set island [spare_island $inst]
    dict set ::eco_cells $name $inst
    dict set ::eco_flops $name $inst

    set output [eco_new_net eco_$name]
    eco_connect_iterm [eco_iterm $inst Q] $output
    if {$d ne ""} {
        eco_connect_iterm [eco_iterm $inst D] $d
    }

    # Clock from the gate's branch
    set gate_inst [eco_inst $gate]
    set branch [eco_tree_nets [[eco_iterm $gate_inst GCLK] getNet]]
    set leaves [eco_nets_with_room $branch CLK $point]
    if {[llength $leaves] && [lindex $leaves 0 0] <= $::leaf_reach_um * $::dbu} {
        lassign [lindex $leaves 0] distance clock_net
        puts [format "ECO: %s clocked on leaf %s of %s, %.1f um away" \
            $name [$clock_net getName] $gate [um $distance]]
    } else {
        # The new leaf hangs on a net of the level above the leaves where
        # one has room, so that the flop sits at the depth of its peers
        set leaf [spare_in_island $island leaf0 $::leaf_master $point "$name leaf"]
        set upper [eco_nets_with_room $branch A [eco_point $leaf]]
        if {![llength $upper]} {
            set upper [eco_nets_with_room $branch "" [eco_point $leaf]]
        }
        if {![llength $upper]} {
            error "ECO: no net of the branch below $gate has a load to spare"
        }
        lassign [lindex $upper 0] distance upper_net
        eco_connect_iterm [eco_iterm $leaf A] $upper_net
        set clock_net [eco_new_net eco_${name}_clock]
        eco_connect_iterm [eco_iterm $leaf X] $clock_net
        puts [format "ECO: %s clocked by a new leaf %s on %s of %s, %.1f um away" \
            $name [$leaf getName] [$upper_net getName] $gate [um $distance]]
    }
    eco_connect_iterm [eco_iterm $inst CLK] $clock_net

    # Reset from a leaf of the named register's reset tree in reach, or
    # else through the island's buffer from the nearest net of the tree's
    # upper levels with room
    set reset_root [eco_tree_root [eco_pin_net $reset_like RESET_B]]
    set reset_tree [eco_tree_nets $reset_root]
    set resets [eco_nets_with_room $reset_tree RESET_B $point]
    if {[llength $resets] && [lindex $resets 0 0] <= $::leaf_reach_um * $::dbu} {
        lassign [lindex $resets 0] distance reset_net
        puts [format "ECO: %s reset from %s of %s, %.1f um away" \
            $name [$reset_net getName] [$reset_root getName] [um $distance]]
    } else {
        set buffer [spare_in_island $island buf0 $::reset_master $point "$name reset"]
        set upper [eco_nets_with_room $reset_tree A [eco_point $buffer]]
        if {![llength $upper]} {
            set upper [eco_nets_with_room $reset_tree "" [eco_point $buffer]]
        }
        if {![llength $upper]} {
            error "ECO: no net of the reset tree of [$reset_root getName] has a load to spare"
        }
        lassign [lindex $upper 0] distance upper_net
        eco_connect_iterm [eco_iterm $buffer A] $upper_net
        set reset_net [eco_new_net eco_${name}_reset]
        eco_connect_iterm [eco_iterm $buffer X] $reset_net
        puts [format "ECO: %s reset by %s on %s of %s, %.1f um away" \
            $name [$buffer getName] [$upper_net getName] [$reset_root getName] [um $distance]]
    }
    eco_connect_iterm [eco_iterm $inst RESET_B] $reset_net

    eco_scan_stitch $name $inst [lindex [clock_source [eco_iterm $gate_inst CLK]] 0]
    return $output
}

# A pin connected later, such as a flop's data from a gate on its output
proc eco_connect {name pin net} {
    if {![dict exists $::eco_cells $name]} {
        error "ECO: no change cell $name"
    }
    eco_connect_iterm [eco_iterm [dict get $::eco_cells $name] $pin] $net
}

# Pin names at the ends of a buffer tree
proc eco_tree_ends {net} {
    set ends {}
    foreach tree_net [eco_tree_nets $net] {
        foreach iterm [eco_loads $tree_net] {
            if {[eco_passing [$iterm getInst]] eq ""} {
                lappend ends [[$iterm getMTerm] getName]
            }
        }
    }
    return $ends
}

# Every load of a net but the scan inputs and the change's own cells moves
# to another net. A buffer or hold cell that leads only to scan inputs is
# part of a chain and stays; one that leads to both cannot be moved.
proc eco_move_loads {from to} {
    set moved 0
    foreach iterm [eco_loads $from] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" || [dict exists $::spares_used [$inst getName]]} continue
        set output [eco_passing $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set scan [llength [lsearch -all -exact [eco_tree_ends [$output getNet]] SCD]]
            set ends [llength [eco_tree_ends [$output getNet]]]
            if {$scan == $ends} continue
            if {$scan} {
                error "ECO: [$inst getName] on [$from getName] leads to scan and functional inputs"
            }
        }
        eco_connect_iterm $iterm $to
        incr moved
    }
    if {!$moved} {
        error "ECO: [$from getName] has no load to move"
    }
    puts "ECO: $moved loads of [$from getName] moved to [$to getName]"
}

# Named pins (INSTANCE/PIN) move to another net
proc eco_move_pins {pins to} {
    foreach pin $pins {
        if {![regexp {^(.+)/([^/]+)$} $pin -> name pin_name]} {
            error "ECO: $pin is not INSTANCE/PIN"
        }
        eco_connect_iterm [eco_iterm [eco_inst $name] $pin_name] $to
        puts "ECO: $pin moved to [$to getName]"
    }
}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

# The register that feeds a scan input, through buffers and delay cells
proc scan_source {net} {
    set net [eco_tree_root $net]
    set driver [eco_driver $net]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} {
        return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        return ""
    }
    return $inst
}

# The chain is cut between two neighbouring members of the clock's domain,
# the pair nearest to the spare: the spare's scan input takes what fed the
# next member, and the next member's scan input takes the spare's output
proc eco_scan_stitch {name inst clock} {
    set point [eco_point $inst]
    set best ""
    foreach next [$::block getInsts] {
        set scd [$next findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL" || [string match spare_* [$next getName]]} continue
        set near [eco_distance $point [eco_point $next]]
        if {$best ne "" && $near >= [lindex $best 0]} continue
        set previous [scan_source [$scd getNet]]
        if {$previous eq ""} continue
        if {[lindex [clock_source [$next findITerm CLK]] 0] ne $clock} continue
        if {[lindex [clock_source [$previous findITerm CLK]] 0] ne $clock} continue
        set distance [expr {$near + [eco_distance $point [eco_point $previous]]}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $previous $next]
        }
    }
    if {$best eq ""} {
        error "ECO: no scan chain of $clock to stitch $name into"
    }
    lassign $best distance previous next
    set chain_net [[$next findITerm SCD] getNet]
    eco_connect_iterm [eco_iterm $inst SCD] $chain_net
    eco_connect_iterm [eco_iterm $next SCD] [[eco_iterm $inst Q] getNet]

    set enable_root [eco_tree_root [[eco_iterm $next SCE] getNet]]
    set enables [eco_nets_with_room [eco_tree_nets $enable_root] SCE $point]
    if {![llength $enables]} {
        error "ECO: no net of the scan enable tree of [$enable_root getName] has a load to spare"
    }
    set enable_net [lindex $enables 0 1]
    eco_connect_iterm [eco_iterm $inst SCE] $enable_net
    puts [format "ECO: %s stitched into the %s chain between %s and %s, %.1f um of chain, scan enable from %s" \
        $name $clock [$previous getName] [$next getName] [um $distance] [$enable_net getName]]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

global_route -start_incremental
source $change_file

if {![llength $eco_flops]} {
    puts "ECO: the change uses no spare flip-flop"
}

# A flop whose data or scan data arrives too early at the fast corner
# takes one of the island's delay cells on that pin, judged on placement
# estimates. The stitched scan input of the quad's rehearsal read -0.051 ns
# routed with no delay cell on it.
estimate_parasitics -placement
dict for {name inst} $eco_flops {
    foreach {pin role} {D delay0 SCD delay1} {
        set net [[eco_iterm $inst $pin] getNet]
        if {$net eq "NULL"} {
            error "ECO: $name has no net on $pin"
        }
        set paths [find_timing_paths -to [get_pins [$inst getName]/$pin] -path_delay min -scenes fast -group_path_count 1]
        if {![llength $paths]} {
            error "ECO: no hold path to $name/$pin"
        }
        set hold [sta::time_sta_ui [[lindex $paths 0] slack]]
        puts [format "ECO: %s/%s hold at fast %.3f ns on placement estimates" $name $pin $hold]
        if {$hold >= $hold_margin} continue
        set delay [spare_in_island [spare_island $inst] $role $delay_master [eco_point $inst] "$name $pin delay"]
        eco_connect_iterm [eco_iterm $delay A] $net
        set delayed [eco_new_net eco_${name}_[string tolower $pin]_delayed]
        eco_connect_iterm [eco_iterm $delay X] $delayed
        eco_connect_iterm [eco_iterm $inst $pin] $delayed
        set paths [find_timing_paths -to [get_pins [$inst getName]/$pin] -path_delay min -scenes fast -group_path_count 1]
        puts [format "ECO: %s/%s hold at fast %.3f ns with %s" $name $pin \
            [sta::time_sta_ui [[lindex $paths 0] slack]] [$delay getName]]
    }
}

metal_only_check "by the change"

# Liberty's fanout limit binds every net that the change loads
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [llength [eco_loads $net]]
    if {$loads > $max_fanout} {
        error "ECO: $name drives $loads loads, over the fanout limit of $max_fanout"
    }
}

# Tie nets that no spare input reads any more are taken off their tie cell
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        error "ECO: net $name is left without a load"
    }
    [$driver getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    $driver disconnect
    dict unset touched $name
    odb::dbNet_destroy $net
    puts "ECO: tie net $name removed, its last spare input taken"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -allow_congestion

# Violations in the router's report, and the signal nets that they name
proc drc_violations {file} {
    if {![file isfile $file]} {
        error "ECO: the router wrote no DRC report $file"
    }
    set report [open $file]
    set text [read $report]
    close $report
    set nets {}
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $names] {
            dict set nets $name 1
        }
    }
    list [llength [regexp -all -inline -line {^\s*violation type:} $text]] [dict keys $nets]
}

# The clock trunks are held, since the router stops on FIXED wiring
# (DRT-0053)
set drc_report $report_dir/metal_eco_drc.rpt
file delete $drc_report
hold_trunk_routes [fixed_wiring_nets]
detailed_route -output_drc $drc_report -verbose 1
release_trunk_routes
lassign [drc_violations $drc_report] drc_count drc_nets
puts "DRC: $drc_count violations after detailed routing"

# A repair diode would be a new cell, so a violation ends the stage
set antenna_nets [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]
puts "Antenna: $antenna_nets nets over the rule after the ECO"

write_db $build_dir/metal_eco_unchecked.odb

# ----------------------------------------------------------------------------
# Checks after routing
# ----------------------------------------------------------------------------

metal_only_check "after routing"
if {$antenna_nets} {
    error "ECO: $antenna_nets nets over the antenna rule"
}
if {$drc_count} {
    error "ECO: $drc_count DRC violations after routing, on [lrange [lsort $drc_nets] 0 9]"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
file delete $build_dir/metal_eco_unchecked.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set added 0.0
foreach name [lsort [dict keys $touched]] {
    set after [eco_wire_length [$block findNet $name]]
    set before [dict get $wire_before $name]
    set added [expr {$added + [um [expr {$after - $before}]]}]
    puts [format "ECO: wire %-48s %8.1f um, was %8.1f um, %+8.1f um" $name [um $after] [um $before] \
        [um [expr {$after - $before}]]]
}
puts [format "ECO: %+.1f um of wire on %d nets" $added [dict size $touched]]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
puts "ECO: slack on parasitics extracted from the routed ECO by OpenRCX with the platform's rules, one model for every corner"

# Worst paths through each output of the change's cells, and into the
# data and scan inputs of its flops
set changed_pins {}
dict for {name inst} $eco_cells {
    lappend changed_pins $name -through [$inst getName]/[[[eco_output $inst] getMTerm] getName]
}
dict for {name inst} $eco_flops {
    foreach pin {D SCD} {
        lappend changed_pins $name -to [$inst getName]/$pin
    }
}

proc worst_slack {how pin delay corner} {
    set paths [find_timing_paths $how [get_pins $pin] -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %+.3f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

sta::redirect_file_begin $report_dir/metal_eco_paths.txt
foreach {name how pin} $changed_pins {
    foreach corner $timing_corners {
        report_checks $how [get_pins $pin] -path_delay max -scenes $corner -digits 3
        report_checks $how [get_pins $pin] -path_delay min -scenes $corner -digits 3
    }
}
sta::redirect_file_end

puts [format "ECO: %-26s %-8s %-24s %10s %10s %10s %10s" change paths pin "setup slow" "setup fast" "hold slow" "hold fast"]
foreach {name how pin} $changed_pins {
    puts [format "ECO: %-26s %-8s %-24s %10s %10s %10s %10s" $name [string range $how 1 end] $pin \
        [worst_slack $how $pin max slow] [worst_slack $how $pin max fast] \
        [worst_slack $how $pin min slow] [worst_slack $how $pin min fast]]
}
foreach entry $spare_table {
    puts [format "ECO: spare %-22s %-22s %-26s %7.1f um" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0] [lindex $entry 3]]
}
report_corners metal_eco
report_cells metal_eco
puts "ECO: stage took [expr {[clock seconds] - $started}] s"
