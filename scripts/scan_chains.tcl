# ============================================================================
# scan_chains.tcl: scan chains traced through a gate-level netlist
# ============================================================================

# Run with tclsh as
#   tclsh scripts/scan_chains.tcl OUT_DIR NETLIST [NETLIST ...]
# The top module is the one that no other module instantiates. OUT_DIR gets
# chains.txt (chain, length, inversion) and scan_dut.vh, the instance of the
# top module for the scan testbench.

if {[llength $argv] < 2} {
    puts "usage: tclsh scripts/scan_chains.tcl OUT_DIR NETLIST ..."
    exit 1
}
set out_dir  [lindex $argv 0]
set netlists [lrange $argv 1 end]

# ----------------------------------------------------------------------------
# Cells and ports
# ----------------------------------------------------------------------------

# Cells that pass the chain on, with input, output and inversion
set passing {
    sg13g2_buf_*      {A X 0}
    sg13g2_dlygate*   {A X 0}
    sg13g2_inv_*      {A Y 1}
}
set scan_flop_cells  {sg13g2_sdf*}
set plain_flop_cells {sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# Inputs of each flip-flop and latch master, and the kit's output pins
set flop_inputs {
    sg13g2_sdfbbp_*   {D SCD SCE CLK RESET_B SET_B}
    sg13g2_sdfrbp*    {D SCD SCE CLK RESET_B}
    sg13g2_dfrbp*     {D CLK RESET_B}
    sg13g2_dlhq_*     {D GATE}
    sg13g2_dlhr*      {D GATE RESET_B}
    sg13g2_dllr*      {D GATE_N RESET_B}
}
set flop_outputs {Q Q_N}
set tie_cells    {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set cell_outputs {X Y Z Q Q_N GCLK L_HI L_LO}

set scan_in_port  scan_in
set scan_out_port scan_out

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL  scan_chains: $message"
    exit 1
}

# Escaped names that are plain identifiers lose their backslash
proc normal_name {name} {
    if {[string index $name 0] eq "\\"} {
        set bare [string range $name 1 end]
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $bare]} {
            return $bare
        }
    }
    return $name
}

# Bits of a connection, most significant first
proc expression_bits {module text} {
    set text [string trim $text]
    if {$text eq ""} {
        return {}
    }
    if {[string index $text 0] eq "\{"} {
        set bits {}
        set depth 0
        set part ""
        foreach char [split [string range $text 1 end-1] ""] {
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}"} { incr depth -1 }
            if {$char eq "," && $depth == 0} {
                lappend bits {*}[expression_bits $module $part]
                set part ""
            } else {
                append part $char
            }
        }
        lappend bits {*}[expression_bits $module $part]
        return $bits
    }
    if {[regexp {^(\d+)'[sS]?[bBhHdDoO]} $text -> width]} {
        return [lrepeat $width CONSTANT]
    }
    if {[regexp {^(\\\S+|[^\s\[]+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$} $text -> name high low]} {
        set name [normal_name $name]
        if {$high eq ""} {
            if {[dict exists $::ranges $module $name]} {
                lassign [dict get $::ranges $module $name] high low
            } else {
                return [list $name]
            }
        }
        if {$low eq ""} {
            return [list "$name\[$high\]"]
        }
        set bits {}
        set step [expr {$high >= $low ? -1 : 1}]
        for {set i $high} {$i != $low + $step} {incr i $step} {
            lappend bits "$name\[$i\]"
        }
        return $bits
    }
    fail "connection not understood in $module: $text"
}

set text ""
foreach path $netlists {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty netlist $path"
    }
    set channel [open $path]
    append text [read $channel] "\n"
    close $channel
}
regsub -all {//[^\n]*} $text "" text
regsub -all {/\*.*?\*/} $text "" text
regsub -all {\(\*.*?\*\)} $text "" text

set ranges    {}
set ports     {}
set instances {}
foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+)\s*\((.*?)\)\s*;(.*)$} $chunk -> module header body]} {
        fail "module header not understood in [lindex $netlists 0]"
    }
    dict set ranges $module {}
    dict set ports $module {}
    dict set instances $module {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {[regexp {^(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$} \
                $statement -> kind high low names]} {
            foreach name [split $names ","] {
                set name [normal_name [string trim $name]]
                if {$high ne ""} {
                    dict set ranges $module $name [list $high $low]
                }
                if {$kind ne "wire"} {
                    dict set ports $module $name $kind
                }
            }
            continue
        }
        if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
            dict lappend instances $module [list ASSIGN {} [list Y $left A $right]]
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type name connections]} {
            set pins {}
            foreach {all pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
                lappend pins $pin $expression
            }
            dict lappend instances $module [list $type [normal_name $name] $pins]
            continue
        }
        fail "statement not understood in $module: [string range $statement 0 80]"
    }
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc passing_cell {type} {
    foreach {pattern pins} $::passing {
        if {[string match $pattern $type]} {
            return $pins
        }
    }
    return {}
}

# What each net bit reaches in its module: an assign, a port of a module
# below, a buffer or inverter, or the scan input of a flip-flop
set sinks {}
set instance_pins {}
set modules [dict keys $instances]
set used {}
foreach module $modules {
    foreach instance [dict get $instances $module] {
        lassign $instance type name pins
        if {$type eq "ASSIGN"} {
            set left [expression_bits $module [dict get $pins Y]]
            set right [expression_bits $module [dict get $pins A]]
            foreach from $right to $left {
                dict lappend sinks [list $module $from] [list assign $to {} {}]
            }
            continue
        }
        if {$type in $modules} {
            dict set used $type 1
            dict set instance_pins $module $name $pins
            dict for {pin expression} $pins {
                if {[dict get $ports $type $pin] ne "input"} continue
                set bits [expression_bits $module $expression]
                set port_bits [expression_bits $type $pin]
                foreach bit $bits port_bit $port_bits {
                    dict lappend sinks [list $module $bit] [list down $name $type $port_bit]
                }
            }
            continue
        }
        set through [passing_cell $type]
        if {[llength $through]} {
            lassign $through input output
            if {[dict exists $pins $input] && [dict exists $pins $output]} {
                set from [lindex [expression_bits $module [dict get $pins $input]] 0]
                dict lappend sinks [list $module $from] [list pass $name $type $through \
                    [lindex [expression_bits $module [dict get $pins $output]] 0]]
            }
        } elseif {[matches $type $scan_flop_cells] && [dict exists $pins SCD]} {
            set from [lindex [expression_bits $module [dict get $pins SCD]] 0]
            set outputs {}
            foreach {pin inverted} {Q 0 Q_N 1} {
                if {[dict exists $pins $pin] && [string trim [dict get $pins $pin]] ne ""} {
                    lappend outputs [lindex [expression_bits $module [dict get $pins $pin]] 0] $inverted
                }
            }
            dict lappend sinks [list $module $from] [list flop $name $type $outputs]
        }
    }
}

set tops {}
foreach module $modules {
    if {![dict exists $used $module]} {
        lappend tops $module
    }
}
if {[llength $tops] != 1} {
    fail "expected one top module, found {$tops}"
}
set top [lindex $tops 0]

# Scan and plain flip-flops over the whole hierarchy, each as
# {full_name module name type pins scan}
proc list_flops {module prefix} {
    set flops {}
    foreach instance [dict get $::instances $module] {
        lassign $instance type name pins
        if {$type in $::modules} {
            lappend flops {*}[list_flops $type "$prefix$name/"]
        } elseif {[matches $type $::scan_flop_cells]} {
            lappend flops [list $prefix$name $module $name $type $pins 1]
        } elseif {[matches $type $::plain_flop_cells]} {
            lappend flops [list $prefix$name $module $name $type $pins 0]
        }
    }
    return $flops
}
set flops [list_flops $top ""]
set scan_total 0
foreach flop $flops {
    incr scan_total [lindex $flop 5]
}
set plain_total [expr {[llength $flops] - $scan_total}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A place in the design is {frames net}, frames being the instance path as
# {module instance} pairs from the top. The search follows passing cells and
# hierarchy until it reaches scan flip-flops or a scan output of the top.
proc next_stops {frames net inversion} {
    set stops {}
    set queue [list [list $frames $net $inversion]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue place]
        lassign $place frames net inversion
        if {[dict exists $seen $frames $net]} continue
        dict set seen $frames $net 1
        set module [lindex $frames end 0]
        set path [join [lmap frame [lrange $frames 1 end] {lindex $frame 1}] /]

        # Up through an output port
        regexp {^([^\[]+)} $net -> base
        if {[dict exists $::ports $module $base] && [dict get $::ports $module $base] eq "output"} {
            if {[llength $frames] == 1} {
                if {$base eq $::scan_out_port} {
                    lappend stops [list out $net $inversion]
                }
            } else {
                set parent_frames [lrange $frames 0 end-1]
                set parent [lindex $parent_frames end 0]
                set instance_name [lindex $frames end 1]
                set pins [dict get $::instance_pins $parent $instance_name]
                if {[dict exists $pins $base]} {
                    set index [lsearch -exact [expression_bits $module $base] $net]
                    set outer [lindex [expression_bits $parent [dict get $pins $base]] $index]
                    if {$outer ne "" && $outer ne "CONSTANT"} {
                        lappend queue [list $parent_frames $outer $inversion]
                    }
                }
            }
        }

        if {![dict exists $::sinks [list $module $net]]} continue
        foreach sink [dict get $::sinks [list $module $net]] {
            switch [lindex $sink 0] {
                assign {
                    lappend queue [list $frames [lindex $sink 1] $inversion]
                }
                down {
                    lassign $sink kind name type port_bit
                    lappend queue [list [concat $frames [list [list $type $name]]] $port_bit $inversion]
                }
                pass {
                    lassign $sink kind name type through output
                    lappend queue [list $frames $output [expr {$inversion ^ [lindex $through 2]}]]
                }
                flop {
                    lassign $sink kind name type outputs
                    set full [expr {$path eq "" ? $name : "$path/$name"}]
                    lappend stops [list flop $full $inversion $frames $outputs]
                }
            }
        }
    }
    return $stops
}

if {![dict exists $ranges $top $scan_in_port] || ![dict exists $ranges $top $scan_out_port]} {
    fail "$top has no $scan_in_port and $scan_out_port buses"
}
lassign [dict get $ranges $top $scan_in_port] high low
set chain_count [expr {abs($high - $low) + 1}]

file mkdir $out_dir
set chain_file [open $out_dir/chains.txt w]
set chained {}
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length 0
    set inversion 0
    set places [list [list [list [list $top {}]] "$scan_in_port\[$chain\]" 0]]
    set end ""
    while {$end eq ""} {
        set stops {}
        foreach place $places {
            lappend stops {*}[next_stops {*}$place]
        }
        if {[llength $stops] != 1} {
            set where [expr {$length ? "after $length flip-flops" : "at its input"}]
            set found [lmap stop $stops {lindex $stop 1}]
            puts "FAIL  chain $chain: [llength $stops] successors $where {[lrange $found 0 3]}"
            incr failures
            break
        }
        set stop [lindex $stops 0]
        if {[lindex $stop 0] eq "out"} {
            set end [lindex $stop 1]
            set inversion [lindex $stop 2]
            break
        }
        lassign $stop kind name inversion frames outputs
        if {[dict exists $chained $name]} {
            puts "FAIL  chain $chain: $name reached twice"
            incr failures
            break
        }
        dict set chained $name $chain
        incr length
        set places {}
        foreach {net inverted} $outputs {
            lappend places [list $frames $net [expr {$inversion ^ $inverted}]]
        }
    }
    if {$end eq ""} continue
    if {$end ne "$scan_out_port\[$chain\]"} {
        puts "FAIL  chain $chain: ends at $end"
        incr failures
        continue
    }
    puts [format "chain %2d: %5d flip-flops, %s\[%d\] to %s%s" $chain $length \
        $scan_in_port $chain $end [expr {$inversion ? ", inverted" : ""}]]
    puts $chain_file "$chain $length $inversion"
}
close $chain_file

# ----------------------------------------------------------------------------
# Flip-flops off the chains
# ----------------------------------------------------------------------------

# Every pin of each net bit in a module, as {instance type pin}, built only
# for modules that hold spare flip-flops
set net_pins {}
proc pins_on {module bit} {
    if {![dict exists $::net_pins $module]} {
        set index {}
        foreach instance [dict get $::instances $module] {
            lassign $instance type name pins
            dict for {pin expression} $pins {
                foreach net [expression_bits $module $expression] {
                    dict lappend index $net [list $name $type $pin]
                }
            }
        }
        dict set ::net_pins $module $index
    }
    if {[dict exists $::net_pins $module $bit]} {
        return [dict get $::net_pins $module $bit]
    }
    return {}
}

proc port_bit {module bit} {
    regexp {^([^\[]+)} $bit -> base
    return [dict exists $::ports $module $base]
}

# Why a net bit is not a tie net, or "" when a tie cell alone drives it
proc tie_fault {module bit} {
    if {$bit eq "CONSTANT"} {
        return ""
    }
    if {[port_bit $module $bit]} {
        return "port $bit"
    }
    set ties 0
    foreach entry [pins_on $module $bit] {
        lassign $entry name type pin
        if {[dict exists $::tie_cells $type] && [dict get $::tie_cells $type] eq $pin} {
            incr ties
        } elseif {$type eq "ASSIGN"} {
            if {$pin eq "Y"} {
                return "net $bit, driven by an assign"
            }
        } elseif {$type in $::modules} {
            if {![dict exists $::ports $type $pin] || [dict get $::ports $type $pin] ne "input"} {
                return "net $bit, driven by $name"
            }
        } elseif {![string match sg13g2_* $type] || $pin in $::cell_outputs} {
            return "net $bit, driven by $name"
        }
    }
    if {$ties != 1} {
        return "net $bit, $ties tie cells"
    }
    return ""
}

# A spare is tied off when every input of its master sits on a constant or
# a net that a tie cell alone drives, and every output reaches nothing.
# Anything else off a chain may be live logic that no shift ever tests.
proc spare_faults {module type pins} {
    set inputs {}
    foreach {pattern names} $::flop_inputs {
        if {[string match $pattern $type]} {
            set inputs $names
            break
        }
    }
    if {![llength $inputs]} {
        return [list "inputs of $type not known"]
    }
    set causes {}
    foreach pin $inputs {
        if {![dict exists $pins $pin] || [string trim [dict get $pins $pin]] eq ""} {
            dict lappend causes unconnected $pin
            continue
        }
        foreach bit [expression_bits $module [dict get $pins $pin]] {
            set fault [tie_fault $module $bit]
            if {$fault ne ""} {
                dict lappend causes "on $fault" $pin
            }
        }
    }
    set faults {}
    dict for {cause input_pins} $causes {
        lappend faults "[join $input_pins /] $cause"
    }
    foreach pin $::flop_outputs {
        if {![dict exists $pins $pin] || [string trim [dict get $pins $pin]] eq ""} continue
        foreach bit [expression_bits $module [dict get $pins $pin]] {
            set loads [expr {[llength [pins_on $module $bit]] - 1}]
            if {$bit eq "CONSTANT" || [port_bit $module $bit] || $loads} {
                lappend faults "$pin drives $bit ([expr {$loads == 1 ? "1 load" : "$loads loads"}])"
            }
        }
    }
    return $faults
}

set spare_count 0
set off_chain {}
foreach flop $flops {
    lassign $flop full module name type pins scan
    if {[dict exists $chained $full]} continue
    if {[string match spare* $name]} {
        set faults [spare_faults $module $type $pins]
        if {![llength $faults]} {
            incr spare_count
            continue
        }
        lappend off_chain "$full: spare $type on no chain, not tied off: [join $faults {, }]"
    } elseif {$scan} {
        lappend off_chain "$full: $type on no chain"
    } else {
        lappend off_chain "$full: $type without scan"
    }
}
foreach line [lrange $off_chain 0 19] {
    puts "FAIL  $line"
}
if {[llength $off_chain] > 20} {
    puts "FAIL  and [expr {[llength $off_chain] - 20}] more flip-flops off the chains"
}

puts "scan flip-flops: $scan_total in $top, [dict size $chained] on chains; flip-flops and latches without scan: $plain_total"
puts "spare flip-flops: $spare_count, tied off"
puts "flip-flops off the chains that fail: [llength $off_chain]"
if {[llength $off_chain]} {
    incr failures
}

# ----------------------------------------------------------------------------
# Testbench instance
# ----------------------------------------------------------------------------

# Clocks take the bench clock, resets and test mode are held at 1, and
# every other input at 0
set lines {}
dict for {port kind} [dict get $ports $top] {
    set width 1
    if {[dict exists $ranges $top $port]} {
        lassign [dict get $ranges $top $port] high low
        set width [expr {abs($high - $low) + 1}]
    }
    if {$kind eq "output"} {
        set value [expr {$port eq $scan_out_port ? "scan_out" : ""}]
    } elseif {[string match clk* $port]} {
        set value clock
    } elseif {[string match rst*_n $port] || $port eq "test_mode"} {
        set value "1'b1"
    } elseif {$port eq "scan_en"} {
        set value scan_enable
    } elseif {$port eq $scan_in_port} {
        set value scan_in
    } else {
        set value [expr {$width == 1 ? "1'b0" : "{$width{1'b0}}"}]
    }
    lappend lines [format "        .%-18s (%s)" $port $value]
}
set instance_file [open $out_dir/scan_dut.vh w]
puts $instance_file "    $top dut ("
puts $instance_file [join $lines ",\n"]
puts $instance_file "    );"
close $instance_file

if {$failures} {
    puts "FAIL  scan_chains: $failures problems"
    exit 1
}
