# ============================================================================
# scan_defects.tcl: netlists with one scan fault each
# ============================================================================

# Run with tclsh as: tclsh tests/cases/scan_defects.tcl GOOD_NETLIST OUT_DIR

lassign $argv good out_dir
set channel [open $good]
set text [read $channel]
close $channel
file mkdir $out_dir

proc write_case {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# First scan flip-flop after the given offset that is not a spare, as the
# indices of its statement and of its name
proc next_flop {text start} {
    set pattern {sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\([^;]*;}
    while {[regexp -start $start -indices $pattern $text statement name]} {
        if {![string match {spare*} [string trimleft [string range $text {*}$name] "\\"]]} {
            return [list $statement $name]
        }
        set start [expr {[lindex $statement 1] + 1}]
    }
    error "no scan flip-flop after offset $start"
}

# Replaces the connection of a pin in that flip-flop, and returns the new
# text, the flip-flop's name and the end of its statement
proc tie_pin {text start pin} {
    lassign [next_flop $text $start] statement name
    lassign $statement first last
    set body [string range $text $first $last]
    if {![regsub "\\.$pin\\(\[^()\]*\\)" $body ".$pin\(1'b0\)" body]} {
        error "no pin $pin"
    }
    return [list [string replace $text $first $last $body] [string range $text {*}$name] $last]
}

# ----------------------------------------------------------------------------
# Flip-flops on a chain
# ----------------------------------------------------------------------------

# Scan enable tied low: the chain traces but shifts wrong
lassign [tie_pin $text 0 SCE] enable_text enable_flop end
write_case $out_dir/enable.v $enable_text

# Scan input tied low on the next flip-flop: the chain is cut in two
lassign [tie_pin $text [expr {$end + 1}] SCD] broken_text broken_flop
write_case $out_dir/broken.v $broken_text

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------

# Two spare flip-flops, a spare inverter and their tie cell are added to
# the last module in the form that write_verilog gives them, with every
# input on the tie net and no output connected.
set island spare_t0
foreach prefix [list $island tied_t0] {
    if {[string first $prefix $text] >= 0} {
        error "$good already holds cells named $prefix"
    }
}
set module_start [lindex [regexp -all -inline -indices -line {^module\s} $text] end 0]
if {$module_start eq ""} {
    error "no module in $good"
}
set wires [string first "\n wire " $text $module_start]
if {$wires < 0} {
    error "no module with wire declarations in $good"
}

set low ${island}_low
set tie_cell " sg13g2_tielo ${island}_tie0 (.L_LO($low));\n"
set spare_inverter " sg13g2_inv_1 ${island}_inv0 (.A($low));\n"
proc spare_flop {name clock output} {
    set low $::low
    set lines {}
    if {$output ne ""} {
        lappend lines ".Q($output)"
    }
    lappend lines ".CLK($clock)" ".RESET_B($low)" ".SCD($low)" ".D($low)" ".SCE($low)"
    return " sg13g2_sdfrbpq_1 $name ([join $lines ",\n    "]);\n"
}

# Wire declarations go ahead of the module's own, and cells before its end
proc with_spares {text nets cells} {
    set module_end [string last "endmodule" $text]
    set text [string range $text 0 [expr {$module_end - 1}]]$cells[string range $text $module_end end]
    set declarations [join [lmap net $nets {string cat " wire " $net ";\n"}] ""]
    return [string range $text 0 $::wires]$declarations[string range $text [expr {$::wires + 1}] end]
}

# Tied spares: the check must accept them, and count them with the
# spares that the netlist already holds
write_case $out_dir/spares.v [with_spares $text [list $low] \
    "$tie_cell[spare_flop ${island}_flop0 $low {}][spare_flop ${island}_flop1 $low {}]$spare_inverter"]
set held [regexp -all -line {^\s*sg13g2_(?:sdf|df|dlh|dll)\w*\s+\\?spare} $text]
write_case $out_dir/spares.expected "spare flip-flops: [expr {$held + 2}], tied off\n"

# A spare whose output feeds the spare inverter
set output ${island}_flop1_q
write_case $out_dir/spare_output.v [with_spares $text [list $low $output] \
    "$tie_cell[spare_flop ${island}_flop0 $low {}][spare_flop ${island}_flop1 $low $output]\
 sg13g2_inv_1 ${island}_inv0 (.A($output));\n"]

# A spare on the clock net of the first chained flip-flop. The net keeps
# its trailing space, which ends an escaped name.
lassign [next_flop $text 0] statement
if {![regexp {\.CLK\(([^()]*)\)} [string range $text {*}$statement] -> clock_net]} {
    error "no clock pin on the first scan flip-flop"
}
write_case $out_dir/spare_clock.v [with_spares $text [list $low] \
    "$tie_cell[spare_flop ${island}_flop0 $clock_net {}][spare_flop ${island}_flop1 $low {}]$spare_inverter"]

# Tied off like a spare but not named as one
write_case $out_dir/unnamed.v [with_spares $text [list $low] \
    "$tie_cell[spare_flop tied_t0_flop0 $low {}][spare_flop ${island}_flop1 $low {}]$spare_inverter"]

puts "scan enable tied low at $enable_flop, scan input tied low at $broken_flop"
puts "spares ${island}_flop0 and ${island}_flop1 added, ${island}_flop1 driving an inverter,\
 ${island}_flop0 clocked by [string trim $clock_net], tied_t0_flop0 tied off"
