# ============================================================================
# families.tcl: worst setup slack of the quad's register families
# ============================================================================

# Usage: BUILD_DIR=... LEVEL_SETUP=flow/dcr_quad/setup.tcl FAMILY_STAGE=7_cts
#        [FAMILY_WIRES=fitted] openroad -no_init -exit flow/lib/families.tcl
# Placement and tree stages are read with the placement estimate, the
# global route stage with global routes made again in the session. FAMILY_WIRES=fitted reads the wires
# with the quad's values fitted to sign-off's extraction.

source flow/lib/load.tcl

set stage $::env(FAMILY_STAGE)
set ::clock_tree_built [expr {![string match {[45]_*} $stage]}]
load_database $stage

if {[info exists ::env(FAMILY_WIRES)] && $::env(FAMILY_WIRES) eq "fitted"} {
    source flow/dcr_quad/parasitics.tcl
}
if {[string match 8_global_route* $stage]} {
    source flow/lib/rules.tcl
    apply_routing_layers
    source [file dirname $::env(LEVEL_SETUP)]/routing.tcl
    set_thread_count 8
    global_route -allow_congestion
    set_thread_count $max_threads
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Families by register name
# ----------------------------------------------------------------------------

set families {
    window_flags    {u_window.g_entry*flag*}
    window_entries  {u_window.g_entry*entry*}
    window_other    {u_window.*}
    merge           {u_merge.accumulator*}
    merge_other     {u_merge.*}
    column_word     {u_column_queue.column_word*}
    column_queue    {u_column_queue.*}
    boundaries      {u_compare.boundary*}
    compare_other   {u_compare.*}
    decoder         {u_decoder.*}
    list_read       {u_list_read.*}
    status          {u_status.*}
    control         {u_control.*}
    drain           {u_drain.*}
    list_write      {u_list_write.*}
}

set worst     {}
set count     {}
set example   {}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set name [$inst getName]
    set family other
    foreach {label pattern} $families {
        if {[string match $pattern $name]} {
            set family $label
            break
        }
    }
    foreach pin [get_pins -quiet $name/D] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {![dict exists $worst $family] || $slack < [dict get $worst $family]} {
            dict set worst $family $slack
            dict set example $family $name
        }
        if {$slack < 0} {
            dict incr count $family
        }
    }
}

puts "Families at $stage, slow corner, wires [expr {[info exists ::env(FAMILY_WIRES)] ? $::env(FAMILY_WIRES) : {platform}}]"
puts [format "  %-16s %9s %6s  %s" family "WNS (ns)" misses "worst register"]
foreach {label pattern} [concat $families {other *}] {
    if {![dict exists $worst $label]} continue
    set misses [expr {[dict exists $count $label] ? [dict get $count $label] : 0}]
    puts [format "  %-16s %9.3f %6d  %s" $label [dict get $worst $label] $misses [dict get $example $label]]
}
