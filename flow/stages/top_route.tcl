# ============================================================================
# top_route.tcl: dcr_top quad diodes, global and detailed routing, antennas
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/lib/trunk_route.tcl
source flow/dcr_top/constrained.tcl
source flow/dcr_top/trunks.tcl

set ::clock_tree_built 1
load_database 7_cts
source [file dirname $::env(LEVEL_SETUP)]/parasitics.tcl
leave_quad_hold

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $route_threads

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes at the quads' pins
# ----------------------------------------------------------------------------

# The quad's abstract carries no antenna values, so the top cannot see the
# wire that it adds to a gate inside a quad, nor the charge that a quad's
# output wire brings to a gate of the top. Each quad input gets a diode
# beside its driver, and each gate that a quad output drives gets one
# beside it. Quads that share an input net share its diode. The clock
# pins are left out: a trunk buffer beside each drives it over a few
# microns of Metal4, and a diode would pull the trunk net down to Metal1.
set diode_master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
set diode_pin    [lindex $antenna_diode 1]
set diodes 0

proc add_diode {net box {prefix quad_diode}} {
    set diode [odb::dbInst_create $::block $::diode_master ${prefix}_$::diodes]
    [$diode findITerm $::diode_pin] connect $net
    set core [$::block getCoreArea]
    set x [expr {min(max([$box xMax], [$core xMin]), [$core xMax] - [$::diode_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$::diode_master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diodes
}

set quad_inputs  0
set quad_outputs 0
set guarded {}
foreach name $quad_instances {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in $trunk_clocks} continue
        if {[$iterm isInputSignal]} {
            if {[dict exists $guarded [$net getName]]} continue
            dict set guarded [$net getName] 1
            set driver ""
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driver [[lindex [$bterm getBPins] 0] getBBox]
                }
            }
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [[$candidate getInst] getBBox]
                }
            }
            if {$driver eq ""} {
                error "no driver of $name/[[$iterm getMTerm] getName]"
            }
            add_diode $net $driver
            incr quad_inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                add_diode $net [[$load getInst] getBBox]
                incr quad_outputs
            }
        }
    }
}
puts "Quad diodes: $diodes, $quad_inputs beside drivers of quad inputs and $quad_outputs beside gates on quad outputs"

# ----------------------------------------------------------------------------
# Diodes at distant gates
# ----------------------------------------------------------------------------

# The detailed router climbs to Metal4 near crowded pins (the west ports'
# buffers, the quads' pins), and a gate at the end of a long Metal3 run is
# then cut off from its driver's diffusion. The check on the global routes
# cannot foresee that: in run r16 it left no net over the ratio, and the
# detailed routes had 10 such nets, on Metal3 runs of 650 to 1,370 um. A
# gate that lies so far from its driver that a straight minimum-width wire
# between them would break the ratio gets a diode beside it. The resizer
# counts a diode against the kit's fanout limit of 8, so the farthest gates
# of a net come first and the rest go without.
set antenna_ratio 200
set max_fanout    8
set wire_width [[[ord::get_db_tech] findLayer Metal3] getWidth]

set gate_area {}
set lef [open $cell_lef]
set macro ""
set pin ""
while {[gets $lef line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area] && ![dict exists $gate_area $macro/$pin]} {
        dict set gate_area $macro/$pin $area
    }
}
close $lef

proc pin_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
set gate_diodes 0
set unguarded 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [pin_center [$bterm getBBox]]
        } else {
            incr loads
        }
    }
    set from_quad 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [pin_center [$iterm getBBox]]
            set from_quad [[[$iterm getInst] getMaster] isBlock]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    # Gates on quad outputs have their diodes already
    if {$driver eq "" || $from_quad} continue

    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $gate_area $key]} continue
        lassign [pin_center [$iterm getBBox]] x y
        set distance [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
        set ratio [expr {double($distance) * $wire_width / ($dbu * $dbu) / [dict get $gate_area $key]}]
        if {$ratio > $antenna_ratio} {
            lappend far [list $ratio $inst]
        }
    }
    set room [expr {max(0, $max_fanout - $loads)}]
    foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {$room - 1}]] {
        add_diode $net [[lindex $entry 1] getBBox] gate_diode
        incr gate_diodes
    }
    incr unguarded [expr {max(0, [llength $far] - $room)}]
}
puts "Gate diodes: $gate_diodes beside gates far from their drivers, $unguarded such gates without one on nets at the fanout limit"
detailed_placement
check_placement -verbose
global_connect

# Trunk cells stay where their pins can be reached from Metal4
place_trunk_cells [trunk_nets]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Layer capacity of the level
source [file dirname $::env(LEVEL_SETUP)]/routing.tcl

global_route -guide_file $build_dir/8_route.guide \
    -congestion_iterations 30 \
    -congestion_report_file $report_dir/8_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_timing 8_global_route
report_corners 8_global_route
report_branches 8_global_route

# ----------------------------------------------------------------------------
# Capacitance, slew and setup on the global routes
# ----------------------------------------------------------------------------

# Four drivers stood over the 300 fF limit after routing in run r10, from
# the placement estimate (the worst 17.6% over its Liberty limit), so the
# limits are repaired once more on the global routes, and the changed nets
# are routed again. Against sign-off's extraction of run r13, one net in a
# hundred over 200 um carried up to 1.44 times its fitted wire capacitance,
# hence the capacitance margin of 30%.
#
# Run r13's one setup miss at sign-off (-0.051 ns, read_pointer[0] of
# quad 2's drain to col_data[128]) runs through a NOR4 that drives 456 um
# of wire to the output logic. With the platform's wire values run r16's
# global routes read +0.028 ns there, with the fitted ones -0.06 to -0.17
# ns, so setup is repaired here as well, with a margin of 0.1 ns.
global_route -start_incremental
repair_design -cap_margin 30 -slew_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_repaired.rpt

estimate_parasitics -global_routing
report_timing 8_global_route_repaired
report_corners 8_global_route_repaired

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------

repair_antennas [lindex $antenna_diode 0] -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# A diode on a trunk net makes the global router take it for a net to
# registers and route it on any layer: in run r10 clk_raster_tap_net ran
# 353 um on Metal3. The trunk nets' diodes go, and those nets are routed
# again on Metal4 and Metal5.
set trunk_diodes {}
foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq [lindex $antenna_diode 0]
            && ![string match quad_diode* [$inst getName]]} {
            lappend trunk_diodes $inst
        }
    }
}
if {[llength $trunk_diodes] > 0} {
    global_route -start_incremental
    foreach inst $trunk_diodes {
        odb::dbInst_destroy $inst
    }
    global_route -end_incremental
}
puts "Trunk diodes removed: [llength $trunk_diodes]"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The last violations held the quad's router for 19 passes in run r11,
# and it names their places only at the end, so a report is written every
# fifth pass
set route_args [list \
    -output_drc $report_dir/8_route_drc.rpt \
    -save_guide_updates \
    -drc_report_iter_step 5 \
    -verbose 1]

# The detailed router reached the trunk cells' Metal1 pins with short
# Metal2 and Metal3 wires (run r13: 27 at this level), so the trunk nets
# are drawn on Metal4 and Metal5 with a via stack at each cell pin and held
# while the other nets are routed
hold_trunk_routes [trunk_nets]
detailed_route {*}$route_args
release_trunk_routes
write_db $build_dir/8_route_unrepaired.odb

# Rerouted long nets can break the rule again, so a diode round follows
# on the detailed routes while any remains. The repair sets its diodes
# against padded cells, and only the new diodes move in legalization,
# since the router does not follow a moved pin: run r46 left a gate diode
# of net4288 open where legalization had moved it. The trunks stay held
# through the rounds: the router stopped with DRT-0053 on their FIXED
# wiring, and a diode on a trunk would not be wired.
hold_trunk_routes [trunk_nets]
set rounds 0
while {[check_antennas -report_file $report_dir/8_antenna.rpt] && $rounds < 2} {
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend placed $inst [$inst getPlacementStatus]
        }
    }
    repair_antennas [lindex $antenna_diode 0] -iterations 1 -ratio_margin 20
    foreach {inst status} $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $placed {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
release_trunk_routes
check_antennas -report_file $report_dir/8_antenna.rpt
report_trunk_layers

save_database 8_route
