# ============================================================================
# eco.tcl: timing ECO on the routed database with incremental routing
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/lib/trunk_route.tcl

set ::clock_tree_built 1

# A second round starts from the first one's database
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "8_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_eco"}]
load_database $eco_from

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $route_threads

set block [ord::get_db_block]

# Antenna repair rounds after the ECO's routing: none unless the level's
# ECO script allows them, as in antenna.tcl (run r11's quad ECO round
# stopped with DRT-0352)
set antenna_rounds 0

# Setup repair by sizing and pin swaps only. Buffer removal merged two
# routed nets in run r44's quad and stopped the repair with GRT-0703,
# which names no net. The resizer rebuilds a touched net from its
# global route, which is restored from the detailed routes, and stops with
# RSZ-0074 where that route misses pins (net6228 of the quad in trials on
# run r13; net6593 of run r24, three pins within two gcells, even with the
# net and its cells set dont_touch). Such a net loses its detailed wires
# and is routed globally afresh, and the repair runs again.
proc repair_setup_by_sizing {args} {
    set rerouted {}
    while 1 {
        utl::teeStringBegin
        set failed [catch {repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return $rerouted
        }
        if {![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $output -> net_name]
            || $net_name in $rerouted} {
            error $message
        }
        lappend rerouted $net_name
        set net [[ord::get_db_block] findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        # A pin taken off and put back marks the net for the router
        set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]
        $load disconnect
        $load connect $net
        global_route -end_incremental -allow_congestion
        global_route -start_incremental
        puts "ECO: setup repair stopped on $net_name, which is routed again"
    }
}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------

# Sign-off's own extraction, one SPEF a corner. The flow's single typical
# model is no guide here: on run r11's routed quad it read setup +0.723 ns
# and slow-corner hold -0.496 ns where sign-off read -0.801 and -0.050.
if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} {
    error "ECO_SPEF_DIR names no folder of sign-off parasitics"
}
# Nets that the repair adds or changes lose sign-off's parasitics and are
# estimated from their placement, with the level's fitted wire value.
# read_spef alone leaves the resizer no estimate of its own, so such nets
# read without wires (EST-0027): a reset branch that the fanout repair
# split read +0.135 ns of recovery here in run r31 and -1.060 ns at
# sign-off.
source [file dirname $::env(LEVEL_SETUP)]/parasitics.tcl
foreach {corner scale} {slow 1.12 fast 0.88 typ 1.00} {
    set_wire_rc -corner $corner -signal -resistance $layer_resistance \
        -capacitance [expr {$placement_capacitance * $scale}]
}
estimate_parasitics -placement

# Every corner, typical included: without its parasitics, hold at the
# typical corner read wire-free delays and took 52 buffers where 10 served
foreach corner {slow fast typ} {
    set spef $::env(ECO_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner].spef
    if {![file isfile $spef]} {
        error "no parasitics $spef"
    }
    read_spef -corner $corner $spef
}
report_corners ${eco_to}_before

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Master, place and nets of every cell
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

global_route -start_incremental
set before [cell_states]

source [file dirname $::env(LEVEL_SETUP)]/eco.tcl

# Only new and resized cells move in legalization. FIRM cells are locked
# as well, since legalization flips them.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM} || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
set after [cell_states]

# Nets of added, removed, resized or moved cells lose their wires
set touched {}
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        foreach net [lindex $state 3] {
            dict set touched $net 1
        }
    }
}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach net [lindex $state 3] {
            dict set touched $net 1
        }
    }
}
puts "ECO: [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

if {[dict size $touched]} {
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    # The clock trunks are held, since the router stops on FIXED wiring
    # (DRT-0053)
    hold_trunk_routes [fixed_wiring_nets]
    detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -verbose 1
    release_trunk_routes
} else {
    global_route -end_incremental -allow_congestion
}
write_db $build_dir/${eco_to}_unrepaired.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Clock trunks held through the rounds
hold_trunk_routes [fixed_wiring_nets]

# Only the new diodes move in legalization, so the routes of the other
# cells stand
set rounds 0
while {[check_antennas -report_file $report_dir/${eco_to}_antenna.rpt] && $rounds < $antenna_rounds} {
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
    detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -verbose 1
    incr rounds
}
release_trunk_routes
set violations [check_antennas -report_file $report_dir/${eco_to}_antenna.rpt]
puts "Antenna: $violations nets over the rule after $rounds of $antenna_rounds repair rounds"

check_placement -verbose
global_connect

# Saved ahead of extraction, which drops the router's patches (run r09:
# 9,680 minimum-area violations in sign-off)
save_database $eco_to

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_corners $eco_to
