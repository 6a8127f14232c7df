# ============================================================================
# check_pin_order.tcl: dcr_top pins against the pin order file
# ============================================================================

# Run from the project root as
#   CHECK_DB=build/top/2_floorplan.odb LEVEL_SETUP=flow/dcr_top/setup.tcl \
#   openroad -no_init -exit scripts/check_pin_order.tcl
# Each edge's placed pins, sorted along the edge and Metal2 before Metal4
# at one position, must equal that edge's list in the file.

source $::env(LEVEL_SETUP)
source flow/dcr_top/pin_order.tcl

# The hand-off's copy of the file can stand in for the committed one
if {[info exists ::env(PIN_ORDER_FILE)]} {
    set pin_order_file $::env(PIN_ORDER_FILE)
}
puts "check_pin_order: $pin_order_file against $::env(CHECK_DB)"

set order [read_pin_order $pin_order_file]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]

set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-10s %s" $name $detail]
    } else {
        puts [format "FAIL  %-10s %s" $name $detail]
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Placed pins by edge
# ----------------------------------------------------------------------------

set placed [dict create north {} south {} west {} east {}]
set off_edge {}
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend signals $name
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend off_edge "$name with [llength $boxes] shapes"
        continue
    }
    set box   [lindex $boxes 0]
    set level [[$box getTechLayer] getRoutingLevel]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        dict lappend placed north [list $x $level $name]
    } elseif {[$box yMin] == [$die yMin]} {
        dict lappend placed south [list $x $level $name]
    } elseif {[$box xMin] == [$die xMin]} {
        dict lappend placed west [list $y $level $name]
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend placed east [list $y $level $name]
    } else {
        lappend off_edge "$name inside the die"
    }
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

set listed {}
dict for {edge names} $order {
    lappend listed {*}$names
}
set twice   {}
set unknown {}
foreach name [lsort -unique $listed] {
    if {[llength [lsearch -all -exact $listed $name]] > 1} {
        lappend twice $name
    }
    if {$name ni $signals} {
        lappend unknown $name
    }
}
set missing {}
foreach name $signals {
    if {$name ni $listed} {
        lappend missing $name
    }
}
verdict coverage [expr {![llength $twice] && ![llength $missing] && ![llength $unknown] && ![llength $off_edge]}] \
    "[llength $signals] signal ports, [llength $listed] listed; listed twice: [lrange $twice 0 4], unlisted: [lrange $missing 0 4], not ports: [lrange $unknown 0 4], off the edges: [lrange $off_edge 0 4]"

# ----------------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------------

dict for {edge expected} $order {
    set actual [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $placed $edge]]] {lindex $entry 2}]
    set first ""
    for {set i 0} {$i < max([llength $actual], [llength $expected])} {incr i} {
        if {[lindex $actual $i] ne [lindex $expected $i]} {
            set first "position [expr {$i + 1}]: placed [lindex $actual $i], listed [lindex $expected $i]"
            break
        }
    }
    verdict $edge [expr {$first eq ""}] \
        "[llength $actual] pins placed, [llength $expected] listed [expr {$first eq {} ? {in the same order} : $first}]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_pin_order: $failures checks failed"
    exit 1
}
puts "check_pin_order: every edge in the order of $pin_order_file"
