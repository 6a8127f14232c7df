# ============================================================================
# scan.tcl: scan chains stitched by clock domain and location
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl

load_database 5_place
source [file dirname $::env(LEVEL_SETUP)]/scan.tcl

apply_placement_padding
apply_routing_layers
set_dont_use [get_lib_cells $dont_use_cells]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole quad, far over
# the fanout limit of 8, so every load gets a tie cell beside it
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# SRAM pins held constant share a tie cell by eight neighbours on one
# edge. One tie cell a pin came to about 930 cells (6,800 um2, almost a
# point of the quad's utilization), nearly all under the SRAMs' BIST and
# mask pins.
set tie_fanout 8
set tie_span   [ord::microns_to_dbu 40.0]

set macro_ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {$kind ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
    set output [$inst findITerm [lindex [expr {$kind eq [lindex $tie_low 0] ? $tie_low : $tie_high}] 1]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} continue
    lassign [$load getAvgXY] found x y
    dict lappend macro_ties "$kind [[$load getInst] getName]" [list $x $y $inst $load]
}

set ties_removed 0
dict for {key ties} $macro_ties {
    set groups {}
    set group {}
    foreach tie [lsort -integer -index 1 [lsort -integer -index 0 $ties]] {
        lassign $tie x y
        if {[llength $group] == $tie_fanout ||
            ([llength $group] && abs($x - [lindex $group 0 0]) + abs($y - [lindex $group 0 1]) > $tie_span)} {
            lappend groups $group
            set group {}
        }
        lappend group $tie
    }
    lappend groups $group
    foreach group $groups {
        set keep [lindex $group [expr {[llength $group] / 2}]]
        set kept_net [[lindex $keep 3] getNet]
        foreach tie $group {
            if {$tie eq $keep} continue
            lassign $tie x y inst load
            set net [$load getNet]
            $load disconnect
            $load connect $kept_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr ties_removed
        }
    }
}
puts "Tie cells: $ties_removed removed, SRAM pins share one by up to $tie_fanout"

# ----------------------------------------------------------------------------
# Scan outputs off the tie net
# ----------------------------------------------------------------------------

# The RTL ties the scan outputs low, onto the quad's tie-low net
set scan_outputs {}
foreach {chain clock} $scan_chains {
    set bterm [$block findBTerm $scan_out_bus\[$chain\]]
    if {$bterm eq "NULL"} {
        error "no port $scan_out_bus\[$chain\]"
    }
    set net [$bterm getNet]
    $bterm disconnect
    if {$net ne "NULL" && [$net getName] eq [$bterm getName]} {
        $net rename [$bterm getName]_tie
    }
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
    lappend scan_outputs $bterm
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock domain
# ----------------------------------------------------------------------------

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    # Spare flip-flops stay off the chains, tied off (specification, 7.4)
    if {[string match spare* [$inst getName]]} continue
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm D] eq "NULL"} {
        if {[$master findMTerm GCLK] eq "NULL"} {
            lappend plain [$inst getName]
        }
        continue
    }
    lappend flops $inst
}
if {[llength $plain]} {
    error "[llength $plain] flip-flops without scan: [lrange $plain 0 9]"
}

foreach inst $flops {
    lassign [clock_source [$inst findITerm CLK]] source gated
    if {$source eq ""} {
        error "no clock port behind [$inst getName]/CLK"
    }
    dict lappend domain_flops $source $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Bands from south to north, run east and west in turn
proc serpentine {insts} {
    set band [ord::microns_to_dbu $::scan_band]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Last flip-flop that is no synchronizer stage moved to the end
proc clear_end {chain} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set name [[lindex $chain $i] getName]
        set synchronizer 0
        foreach pattern $::synchronizer_flops {
            if {[string match $pattern $name]} {
                set synchronizer 1
            }
        }
        if {!$synchronizer} {
            return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
        }
    }
    error "a chain holds only synchronizer stages"
}

set chain_members {}
foreach clock [lsort -unique [dict values $scan_chains]] {
    if {![dict exists $domain_flops $clock]} {
        error "no scan flip-flop on $clock"
    }
    set numbers {}
    foreach {chain chain_clock} $scan_chains {
        if {$chain_clock eq $clock} {
            lappend numbers $chain
        }
    }
    set ordered [serpentine [dict get $domain_flops $clock]]
    set total [llength $ordered]
    set count [llength $numbers]
    set first 0
    foreach chain $numbers {
        set size [expr {$total / $count + ([lsearch $numbers $chain] < $total % $count ? 1 : 0)}]
        dict set chain_members $chain [clear_end [lrange $ordered $first [expr {$first + $size - 1}]]]
        incr first $size
    }
}
foreach clock [dict keys $domain_flops] {
    if {$clock ni [dict values $scan_chains]} {
        error "scan flip-flops on $clock, which no chain serves"
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Buffer at a pin, legalized later
proc port_buffer {name input_net output_net bterm} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::scan_port_buffer] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$::block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The flip-flops' scan enables get a port buffer of their own, so that
# repair builds their tree apart from the clock gates' test enable
set enable_port_net [[$block findBTerm $scan_enable_port] getNet]
set enable_net [odb::dbNet_create $block scan_enable_flops]
port_buffer scan_enable_buffer $enable_port_net $enable_net [$block findBTerm $scan_enable_port]

# Output net, created where the output is unread
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $report_dir/scan_chains.txt w]
foreach {chain clock} $scan_chains {
    set members [dict get $chain_members $chain]

    set in_bterm [$block findBTerm $scan_in_bus\[$chain\]]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$in_bterm getName]]
        $in_bterm connect $in_net
    }
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    port_buffer scan_in_buffer_$chain $in_net $previous $in_bterm

    foreach inst $members {
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    set out_bterm [lindex $scan_outputs [lsearch [dict keys $scan_chains] $chain]]
    set out_net [odb::dbNet_create $block [$out_bterm getName]]
    $out_bterm connect $out_net
    port_buffer scan_out_buffer_$chain $previous $out_net $out_bterm

    puts $chain_file "chain $chain $clock [llength $members] [$in_bterm getName] [$out_bterm getName]"
    foreach inst $members {
        puts $chain_file "  [$inst getName]"
    }
    puts [format "Scan chain %d on %s: %d flip-flops, ends at %s" $chain $clock [llength $members] [[lindex $members end] getName]]
}
close $chain_file

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cells 6_scan
report_timing 6_scan
check_constrained

save_database 6_scan
write_verilog $build_dir/6_scan.v
