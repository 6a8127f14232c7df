# ============================================================================
# eco_slack.tcl: quad slack by register family on sign-off's parasitics
# ============================================================================

# Usage: SLACK_DB=... SLACK_SPEF_DIR=... LEVEL_SETUP=flow/dcr_quad/setup.tcl
#        BUILD_DIR=... openroad -no_init -exit scripts/eco_slack.tcl
# Worst setup and hold over the corners, on the data pins of every
# register, grouped by name. The first families are the gap limit's.

source flow/lib/load.tcl

set ::clock_tree_built 1
read_db $::env(SLACK_DB)
source $rc_script
read_sdc $sdc_file

foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
    set spef $::env(SLACK_SPEF_DIR)/$file.spef
    if {![file isfile $spef]} {
        error "no parasitics $spef"
    }
    read_spef -corner $corner $spef
}

set families {
    write_open        {u_list_write.write_open_reg}
    acq_alive         {u_list_write.acq_alive_reg}
    alive_crossing    {u_control.u_alive_sync.*}
    open_crossing     {u_control.u_open_sync.*}
    gap               {u_list_write.gap*}
    list_write_other  {u_list_write.*}
    window_flags      {u_window.g_entry*flag*}
    window_other      {u_window.*}
    merge             {u_merge.*}
    column_queue      {u_column_queue.*}
    compare           {u_compare.*}
    decoder           {u_decoder.*}
    list_read         {u_list_read.*}
    status            {u_status.*}
    control_other     {u_control.*}
    drain             {u_drain.*}
}

set setup {}
set hold  {}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set name [$inst getName]
    set family other
    foreach {label pattern} $families {
        if {[string match $pattern $name]} {
            set family $label
            break
        }
    }
    set pin [get_pins -quiet $name/D]
    if {$pin eq ""} continue
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ni {INF ""} && (![dict exists $setup $family] || $max < [dict get $setup $family])} {
        dict set setup $family $max
    }
    if {$min ni {INF ""} && (![dict exists $hold $family] || $min < [dict get $hold $family])} {
        dict set hold $family $min
    }
}

puts "Slack by family: $::env(SLACK_DB), parasitics $::env(SLACK_SPEF_DIR)"
puts [format "  %-18s %10s %10s" family "setup (ns)" "hold (ns)"]
foreach {label pattern} [concat $families {other *}] {
    if {![dict exists $setup $label]} continue
    set hold_slack -
    if {[dict exists $hold $label]} {
        set hold_slack [format %.3f [dict get $hold $label]]
    }
    puts [format "  %-18s %10.3f %10s" $label [dict get $setup $label] $hold_slack]
}
