# ============================================================================
# flat_timing.tcl: whole-chip timing through the quads' own netlists
# ============================================================================

# One OpenSTA session for one mode and one corner, from the project root:
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_NETLIST=... FLAT_QUAD_NETLIST=...
#   FLAT_TOP_SPEF=... FLAT_QUAD_SPEF=... sta -no_init -exit scripts/flat_timing.tcl
# The session exits with 1 on negative slack, on a missed clock target and
# on any input that is missing or cannot be read.

proc fail {message} {
    puts "FAIL  flat_timing: $message"
    exit 1
}

set failures 0

proc verdict {name ok detail} {
    puts [format "%s  %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_QUAD_NETLIST FLAT_TOP_SPEF FLAT_QUAD_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
}

source flow/lib/kit.tcl
source flow/dcr_quad/setup.tcl
set sram_libs {}
foreach master $macro_masters {
    lappend sram_libs [macro_view $master lib $corner]
}
source flow/dcr_top/setup.tcl

set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_QUAD_NETLIST) \
                 $::env(FLAT_TOP_SPEF) $::env(FLAT_QUAD_SPEF) $sdc_file]
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty input $path"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

if {[catch {
    read_liberty $cell_lib($corner)
    foreach path $sram_libs {
        read_liberty $path
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_QUAD_NETLIST)
} message]} {
    fail "libraries or netlists not read: $message"
}

# A module that is not found becomes a black box with only a warning
sta::redirect_string_begin
set linked [catch {link_design $design} message]
set link_report [sta::redirect_string_end]
puts -nonewline $link_report
if {$linked || [regexp {black box for (\S+)} $link_report -> instance]} {
    fail "netlists do not link: [expr {$linked ? $message : "no model for $instance"}]"
}

# Every quad must be its own netlist, not a timing model or a black box
set quads [get_cells -quiet * -filter "ref_name == $quad_master"]
set quad_names [lsort [lmap quad $quads {get_full_name $quad}]]
if {$quad_names ne [lsort $quad_instances]} {
    fail "quad instances are {$quad_names}, expected {$quad_instances}"
}
foreach quad $quads {
    if {![get_property $quad is_hierarchical]} {
        fail "[get_full_name $quad] is not linked to the quad netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc read_parasitics {} {
    if {[catch {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach name $::quad_instances {
            read_spef -path $name $::env(FLAT_QUAD_SPEF)
        }
    } message]} {
        fail "SPEF not read: $message"
    }
}

# The SPEF goes in before the SDC, so that its port budgets count from the
# propagated tree, and again after it, because a load set by the SDC is
# timed wrongly until the parasitics are read once more
read_parasitics

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file not read in mode $mode: $message"
}
set_propagated_clock [all_clocks]

# The quads' own crossings, bounded as the quad's constraints bound them,
# in every quad instance
set quad_sdc flow/constraints/dcr_quad.sdc
if {[catch {open $quad_sdc} channel]} {
    fail "$quad_sdc not read: $channel"
}
set quad_text [read $channel]
close $channel
set quad_crossings [regexp -all -inline -line {^bound_crossing\s+(\S+)\s+(\S+)(?:\s+([0-9.]+))?\s*$} $quad_text]
set crossing_lines [regexp -all -line {^bound_crossing\s} $quad_text]
if {![llength $quad_crossings]} {
    fail "no bound_crossing line in $quad_sdc"
}
# Every call must be read, with its bound where it gives one
if {[llength $quad_crossings] / 4 != $crossing_lines} {
    fail "[expr {$crossing_lines - [llength $quad_crossings] / 4}] of $crossing_lines bound_crossing lines in $quad_sdc not parsed"
}
foreach name $quad_instances {
    foreach {line from to bound} $quad_crossings {
        if {$bound eq ""} {
            set bound 8.0
        }
        set launch  [get_cells -quiet $name/$from]
        set capture [get_cells -quiet $name/$to]
        if {![llength $launch] || ![llength $capture]} {
            fail "quad crossing $from to $to matches nothing in $name"
        }
        set_max_delay $bound -ignore_clock_latency -from $launch -to $capture
        set_false_path -hold -from $launch -to $capture
    }
}
puts "Quad crossings: [expr {[llength $quad_crossings] / 4}] bounded in each of [llength $quad_instances] quads"

read_parasitics

# Drivers without parasitics, leaving out those whose net has no load
# (unused macro outputs, clock tree dummy loads)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            set pin [sta::get_port_pin $port]
        }
    }
    if {$pin eq ""} {
        fail "unannotated driver $name not found in the design"
    }
    set loaded 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                set loaded 1
            }
        }
        $edges finish
    }
    if {$loaded} {
        lappend unannotated $name
    }
}
set unannotated [lsort -unique $unannotated]
verdict annotation [expr {![llength $unannotated]}] \
    [format "%s %s: %d drivers without parasitics and %d partly without, %d of them with loads %s" \
        $mode $corner $missing $partial [llength $unannotated] [lrange $unannotated 0 4]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        fail "slack not reported in $mode $corner"
    }
}

verdict setup [expr {$setup_wns >= 0.0}] \
    [format "%s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $setup_wns $setup_tns]
verdict hold [expr {$hold_wns >= 0.0}] \
    [format "%s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $hold_wns $hold_tns]

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# ----------------------------------------------------------------------------
# Raster clock tree
# ----------------------------------------------------------------------------

# Insertion delay is the late arrival of the rising raster edge at each
# flip-flop, derates included, so that it is measured as timing sees it
set max_insertion 5.1
set max_skew      0.7

if {$mode eq "func" && $corner eq "slow"} {
    set latest   {}
    set earliest {}
    set counts   {}
    foreach pin [all_registers -clock clk_raster -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match sg13g2_* [get_property $cell ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "no raster clock arrival at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        set level [lindex [split $name /] 0]
        if {$level ni $quad_instances} {
            set level top
        }
        dict incr counts $level
    }

    foreach level [concat $quad_instances top] {
        if {![dict exists $counts $level]} {
            fail "no raster flip-flop found in $level"
        }
    }
    puts "Raster flip-flops: [join [lmap {level count} $counts {format {%s %d} $level $count}] {, }]"

    lassign $latest   latest_time   latest_pin
    lassign $earliest earliest_time earliest_pin
    set skew [expr {$latest_time - $earliest_time}]
    verdict insertion [expr {$latest_time <= $max_insertion}] \
        [format "func slow: %.3f ns at %s, at most %.1f ns" $latest_time $latest_pin $max_insertion]
    verdict skew [expr {$skew <= $max_skew}] \
        [format "func slow: %.3f ns, earliest %.3f ns at %s, at most %.1f ns" \
            $skew $earliest_time $earliest_pin $max_skew]

    # Clock interface: the insertion delay against its references. The
    # mean arrivals are sign-off's own figures, bounded as the top's goals.
    set figures [dict create insertion $latest_time]

    set interface_file [expr {[info exists ::env(FLAT_INTERFACE)] ? $::env(FLAT_INTERFACE) : "flow/dcr_top/clock_interface.tcl"}]
    if {[catch {source $interface_file} message] || ![info exists clock_interface]} {
        fail "clock interface not read from $interface_file"
    }
    if {![llength $clock_interface] || [llength $clock_interface] % 4} {
        fail "clock interface in $interface_file is not a list of figure, reference, window, source"
    }
    foreach {figure reference window source} $clock_interface {
        if {![dict exists $figures $figure] || ![string is double -strict $reference]
            || ![string is double -strict $window]} {
            fail "unknown clock interface entry $figure $reference $window"
        }
        set value [dict get $figures $figure]
        set offset [expr {$value - $reference}]
        verdict interface [expr {abs($offset) <= $window + 1e-9}] \
            [format "func slow: %s %.3f ns, %+.3f ns from %s's %.3f ns, within %.2f ns" \
                $figure $value $offset $source $reference $window]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "flat_timing $mode $corner: $failures checks failed"
    exit 1
}
puts "flat_timing $mode $corner: all checks passed"
