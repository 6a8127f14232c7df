# ============================================================================
# spares.tcl: spare-cell islands in the routed and repaired database
# ============================================================================

source flow/lib/load.tcl
set stage_script [info script]

# ----------------------------------------------------------------------------
# Timing of a database
# ----------------------------------------------------------------------------

# Run again as its own process with SPARES_TIMING naming a stage, the
# script reports the worst setup slack at the slow corner and hold slack
# at the fast one in the functional mode, and every endpoint near them
# with the nets of its path. The flow's own mode also times the scan
# enable at the raster clock, which made a quad's scan_en pin the top's
# worst endpoint here, while sign-off times it only in shift mode. Hold
# came out alike in both of sign-off's modes at both levels (run r42). Parasitics come from sign-off's own extraction of that database,
# one SPEF a corner, from a copy of the level's configuration
# (SPARES_SIGNOFF) that names it. A single OpenRCX extraction without
# sign-off's via resistances and corner scaling read the top's
# read_pointer to col_data[128] path 0.3 ns early in run r42, so the
# 0.055 ns that the stage cost it went unseen.
if {[info exists ::env(SPARES_TIMING)]} {
    set ::clock_tree_built 1
    set stage $::env(SPARES_TIMING)
    set source [open $::env(SPARES_SIGNOFF)]
    set config [read $source]
    close $source
    if {![regsub -line {^odb *=.*$} $config "odb   = \"$build_dir/$stage.odb\"" config]} {
        error "no odb entry in $::env(SPARES_SIGNOFF)"
    }
    set sink [open $build_dir/${stage}_signoff.toml w]
    puts -nonewline $sink $config
    close $sink
    set extract_dir $build_dir/${stage}_parasitics
    if {[catch {exec signoff run $build_dir/${stage}_signoff.toml --only parasitics --out $extract_dir \
            > $build_dir/logs/10_spares_parasitics_$stage.log 2>@1}]} {
        error "sign-off's extraction of $stage failed, see $build_dir/logs/10_spares_parasitics_$stage.log"
    }
    load_database $stage
    foreach corner {slow fast typ} {
        set spef $extract_dir/parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner].spef
        if {![file isfile $spef]} {
            error "no parasitics $spef"
        }
        read_spef -corner $corner $spef
    }

    # Endpoints within the window of the worst, one path each
    foreach {corner delay window} {slow max 0.5 fast min 0.1} {
        set worst ""
        foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts "Timing: $corner $delay $worst"
        set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 20000 \
            -endpoint_path_count 1 -slack_max [expr {$worst + $window}]]
        foreach path $paths {
            set nets {}
            foreach point [get_property $path points] {
                set net [[get_property $point pin] net]
                if {$net ne "NULL"} {
                    lappend nets [[sta::sta_to_db_net $net] getName]
                }
            }
            puts "Endpoint: $corner $delay [get_full_name [get_property $path endpoint]] [get_property $path slack] [lsort -unique $nets]"
        }
        puts "Window: $corner $delay $window [llength $paths]"
    }

    # Earliest, latest and mean register arrival of each clock at slow
    sta::worst_slack_cmd max
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise 1]
        dict for {clock corners} $arrivals {
            if {[dict exists $corners slow]} {
                dict lappend times $clock [sta::time_sta_ui [dict get $corners slow]]
            }
        }
    }
    dict for {clock values} $times {
        puts [format "Clock: %s %.4f %.4f %.4f" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    exit
}

proc start_timing {stage} {
    set log $::build_dir/logs/10_spares_timing_$stage.log
    file mkdir [file dirname $log]
    set pid [exec env SPARES_TIMING=$stage SIGNOFF_SDC_MODE=func [info nameofexecutable] -no_init -exit $::stage_script > $log 2>@1 &]
    return [list $pid $log]
}

# Worst setup and hold slack of a timing run, once it has ended. The run
# stays a zombie until this process ends, so its state is read.
proc timing_result {run} {
    lassign $run pid log
    while {![catch {open /proc/$pid/stat} source]} {
        set state [lindex [split [read $source]] 2]
        close $source
        if {$state eq "Z"} break
        after 2000
    }
    set source [open $log]
    set text [read $source]
    close $source
    set slacks {}
    foreach {corner delay} {slow max fast min} {
        if {![regexp "Timing: $corner $delay (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
            error "no $delay slack at $corner in $log"
        }
        lappend slacks $slack
    }
    set endpoints {}
    foreach {corner delay} {slow max fast min} {
        if {![regexp -line "^Window: $corner $delay (\\S+) (\\d+)$" $text -> window count]} {
            error "no $delay endpoints at $corner in $log"
        }
        set listed [regexp -all -inline -line "^Endpoint: $corner $delay (\\S+) (\\S+) (.*)$" $text]
        if {[llength $listed] != 4 * $count} {
            error "[expr {[llength $listed] / 4}] of $count $delay endpoints at $corner in $log"
        }
        set entries {}
        foreach {line pin slack nets} $listed {
            dict set entries $pin [list $slack $nets]
        }
        dict set endpoints $corner [list $window $entries]
    }
    set clocks {}
    foreach {line clock earliest latest mean} [regexp -all -inline -line {^Clock: (\S+) (\S+) (\S+) (\S+)$} $text] {
        dict set clocks $clock [list $earliest $latest $mean]
    }
    if {![dict size $clocks]} {
        error "no clock arrivals in $log"
    }
    return [list {*}$slacks $clocks $endpoints]
}

source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/lib/trunk_route.tcl
source flow/lib/spares.tcl
source [file dirname $::env(LEVEL_SETUP)]/spares.tcl

set started [clock seconds]
set ::clock_tree_built 1
set timing_before [start_timing $::env(SPARES_FROM)]
load_database $::env(SPARES_FROM)
apply_placement_padding
apply_routing_layers
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc cell_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Database as found
# ----------------------------------------------------------------------------

# Every instance keeps its place, orientation and master, and every net its
# wiring, which the stage compares at the end by a checksum of the net's
# wire and via shapes. The router writes every net back in its own order,
# so the shapes are sorted first.
proc wiring_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                lappend shapes "[$via getName] [$shape getViaXY]"
            } else {
                lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    return [list [llength $shapes] [zlib crc32 [join [lsort $shapes] \n]]]
}

set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set wiring_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set wiring_before [$net getName] [wiring_signature $net]
}

foreach inst [$block getInsts] {
    if {[spare_is_spare $inst]} {
        error "[$inst getName] is already in the database"
    }
    if {[[$inst getMaster] isFiller]} {
        error "fill cell [$inst getName] in the database: spares go in ahead of fill"
    }
}

# ----------------------------------------------------------------------------
# Masters and area
# ----------------------------------------------------------------------------

set scan_masters [spare_scan_masters $block]
if {![dict size $scan_masters]} {
    error "no scan flip-flop in the database"
}
set scan_flop [lindex $scan_masters 0]
puts "Spares: scan flip-flops by master: [join [lmap {name count} $scan_masters {string cat $name " " $count}] {, }]"

set tie_master [[ord::get_db] findMaster $spare_tie]
if {$tie_master eq "NULL"} {
    error "no tie master $spare_tie"
}

proc role_masters {roles} {
    set masters {}
    foreach {role name} $roles {
        if {$name eq "scan_flop"} {
            set name $::scan_flop
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name for the spare role $role"
        }
        dict set masters $role $master
    }
    return $masters
}

# Input pins of a master
proc master_inputs {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# Units of an island: each stands in one row with its own tie cell beside
# the cells that it ties off, and a padded cell gets a free site on each
# side within the unit. A unit is {width slots tracks}, each slot
# {kind role master offset} with kind cell, tie or gap, and tracks the
# Metal2 tracks over the pins that join the tie net, as offsets from the
# unit's first site boundary. Returns {units cells sites area}.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc island_units {masters unit_specs} {
    set units {}
    set unit_roles {}
    set tie_count 0
    foreach unit $unit_specs {
        set slots {}
        set tracks {}
        set offset 0
        set loads 0
        foreach role $unit {
            if {$role eq "tie"} {
                set kind tie
                set master $::tie_master
                set pins [list [lindex $::tie_low 1]]
                set role tie$tie_count
                incr tie_count
            } else {
                if {![dict exists $masters $role]} {
                    error "spare unit $unit: no role $role in the island"
                }
                set kind cell
                set master [dict get $masters $role]
                set pins [master_inputs $master]
                incr loads [llength $pins]
                lappend unit_roles $role
            }
            set padded [spare_padded $master]
            if {$padded} {
                lappend slots [list gap "" "" $offset]
                incr offset
            }
            lappend slots [list $kind $role $master $offset]
            foreach pin_offsets [spare_pin_tracks $master $pins $::site_width] {
                if {![llength $pin_offsets]} {
                    error "a pin of [$master getName] has no Metal2 track over its Metal1"
                }
                lappend tracks [lmap track $pin_offsets {expr {$track + $offset}}]
            }
            incr offset [expr {[$master getWidth] / $::site_width}]
            if {$padded} {
                lappend slots [list gap "" "" $offset]
                incr offset
            }
        }
        if {$loads > $::spare_tie_loads} {
            error "spare unit $unit: $loads inputs on one tie cell, at most $::spare_tie_loads"
        }
        lappend units [list $offset $slots $tracks]
    }
    if {[lsort $unit_roles] ne [lsort [dict keys $masters]]} {
        error "the spare units hold [lsort $unit_roles], the island [lsort [dict keys $masters]]"
    }
    set area [expr {$tie_count * [cell_area $::tie_master]}]
    dict for {role master} $masters {
        set area [expr {$area + [cell_area $master]}]
    }
    set sites [tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]]
    return [list [lsort -integer -decreasing -index 0 $units] [expr {[dict size $masters] + $tie_count}] $sites $area]
}

# Full islands (i) for the cell bound, satellites (s) for the registers
foreach {kind roles specs} [list i $spare_roles $spare_units s $spare_satellite_roles $spare_satellite_units] {
    set masters [role_masters $roles]
    lassign [island_units $masters $specs] units($kind) island_count($kind) island_sites($kind) island_area($kind)
    puts [format "Spares: %s holds %d cells and %d tie cells in %d units, %.2f um2 by the LEF sizes" \
        [expr {$kind eq "i" ? "a full island" : "a satellite"}] [dict size $masters] \
        [expr {$island_count($kind) - [dict size $masters]}] [llength $units($kind)] $island_area($kind)]
}

# Standard-cell area, and utilization of the core less macros and halos,
# both counted as scripts/check_outline.tcl counts them
proc standard_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        set area [expr {$area + [cell_area $master]}]
    }
    return $area
}

proc union_area {rects} {
    set xs {}
    set ys {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set left  [lindex $xs $i-1]
        set right [lindex $xs $i]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set bottom [lindex $ys $j-1]
            set top    [lindex $ys $j]
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
                    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $area
}

set core [$block getCoreArea]
set kept_out {}
lassign $spare_halo halo_x halo_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend kept_out [list [expr {max([um [$box xMin]] - $halo_x, [um [$core xMin]])}] \
        [expr {max([um [$box yMin]] - $halo_y, [um [$core yMin]])}] \
        [expr {min([um [$box xMax]] + $halo_x, [um [$core xMax]])}] \
        [expr {min([um [$box yMax]] + $halo_y, [um [$core yMax]])}]]
}
set free_area [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - [um [$core yMin]]) - [union_area $kept_out]}]
set area_before [standard_area $block]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

set reserved [spare_reserved_boxes $block $spare_halo $spare_trunk_rows]
set wiring [spare_wire_shapes $block Metal1]
spare_site_map $block $reserved $wiring

# Nets of the clock network: from each clock's sources through buffers,
# inverters, delay cells and clock gates to the register clock pins, and
# every net marked CLOCK, named clknet_* or held as a trunk
proc clock_network {} {
    set nets {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set net [$::block findNet $name]
            if {[$::block findBTerm $name] ne "NULL"} {
                set net [[$::block findBTerm $name] getNet]
            } elseif {[$::block findITerm $name] ne "NULL"} {
                set net [[$::block findITerm $name] getNet]
            }
            if {$net ne "NULL"} {
                lappend pending $net
            }
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
            dict set nets [$net getName] 1
        }
    }
    foreach net [fixed_wiring_nets] {
        dict set nets [$net getName] 1
    }
    return $nets
}
set clock_nets [clock_network]
puts "Spares: [dict size $clock_nets] nets in the clock network, never rerouted"

# Wire and via-pad shapes of one net on the named layers, as
# {layer x0 y0 x1 y1}
proc net_shapes {net names} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {$layer in $names} {
                    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $names} continue
                lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $shapes
}

# Rerouted wire is measured beside other nets on these layers
set beside_layers {Metal2 Metal3 Metal4 Metal5}
set beside_bin [ord::microns_to_dbu 20]
set beside_shortest [ord::microns_to_dbu 1.0]

# Wire index of a set of nets, in bins of beside_bin on each layer
proc beside_index {index names} {
    upvar #0 $index bins
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        foreach shape [net_shapes $net $::beside_layers] {
            lassign $shape layer x0 y0 x1 y1
            if {max($x1 - $x0, $y1 - $y0) < $::beside_shortest} continue
            for {set bx [expr {$x0 / $::beside_bin}]} {$bx <= $x1 / $::beside_bin} {incr bx} {
                for {set by [expr {$y0 / $::beside_bin}]} {$by <= $y1 / $::beside_bin} {incr by} {
                    lappend bins($layer,$bx,$by) [list $x0 $y0 $x1 $y1 $name]
                }
            }
        }
    }
}
# No spare stands under a clock net's Metal2, since its tie net would
# meet the clock wire at the pin and the clock may not be routed again
set clock_shapes 0
dict for {name flag} $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach shape [net_shapes $net Metal2] {
        lassign $shape layer x0 y0 x1 y1
        set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
        foreach index [spare_row_range $y0 $y1] {
            spare_mark $index [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] m {. r}
        }
        incr clock_shapes
    }
}
set sites [spare_site_counts]
puts "Spares: sites free [dict get $sites .] with $clock_shapes Metal2 shapes of the clock network kept clear"

# Nor beside the Metal1 or Metal2 of a net that reaches a port: such nets
# run in the crowded pin fields at the edge, where routed again they
# shorted other rerouted nets (run r41), so they keep their wiring
set metal2_layer [[ord::get_db_tech] findLayer Metal2]
set crowd_reach [expr {[$metal2_layer getPitch] + [$metal2_layer getWidth]}]
set pinned_nets {}
set pinned_names {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} continue
    if {[llength [$net getBTerms]]} {
        lappend pinned_nets $net
        dict set pinned_names [$net getName] 1
    }
}
# A later round also keeps clear the nets that an earlier round's router
# could not reroute cleanly, read from its list
set round [expr {[info exists ::env(SPARES_ROUND)] ? $::env(SPARES_ROUND) : 1}]
set avoid_file $build_dir/10_spares_avoid.txt
if {$round == 1} {
    file delete $avoid_file
} else {
    set source [open $avoid_file]
    foreach name [split [string trim [read $source]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $avoid_file is not in the database"
        }
        if {![dict exists $pinned_names $name]} {
            lappend pinned_nets $net
            dict set pinned_names $name 1
        }
    }
    close $source
    puts "Spares: round $round, [llength $pinned_nets] nets kept clear with those of the rounds before"
}

# Nets of paths that lost slack in an earlier round are kept clear, and
# so is every net whose global route shares a gcell on one layer with
# their wires. Such a net, routed again, can take a track beside the path
# (in a trial a second neighbour took the track that the first had been
# kept from).
set protect_file $build_dir/10_spares_protect.txt

# Whether a guide of the net on one layer overlaps a wire of a wire index
proc shares_gcell {net index} {
    upvar #0 $index bins
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $::beside_layers} continue
        set box [$guide getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set bx [expr {$x0 / $::beside_bin}]} {$bx <= $x1 / $::beside_bin} {incr bx} {
            for {set by [expr {$y0 / $::beside_bin}]} {$by <= $y1 / $::beside_bin} {incr by} {
                if {![info exists bins($layer,$bx,$by)]} continue
                foreach wire $bins($layer,$bx,$by) {
                    lassign $wire wx0 wy0 wx1 wy1
                    if {$wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

if {$round == 1} {
    file delete $protect_file
} elseif {[file exists $protect_file]} {
    set source [open $protect_file]
    set protected [lsearch -all -inline -not -exact [lsort -unique [split [string trim [read $source]] \n]] {}]
    close $source
    array set protect_bins {}
    beside_index protect_bins $protected
    set sharing 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets $name] || [dict exists $pinned_names $name]} continue
        if {$name in $protected || [shares_gcell $net protect_bins]} {
            lappend pinned_nets $net
            dict set pinned_names $name 1
            incr sharing
        }
    }
    puts "Spares: round $round, [llength $protected] nets of paths that lost slack, $sharing nets on them or sharing their gcells kept clear"
}

set pinned_shapes 0
foreach net $pinned_nets {
    foreach shape [net_shapes $net {Metal1 Metal2}] {
        lassign $shape layer x0 y0 x1 y1
        foreach index [spare_row_range [expr {$y0 - $crowd_reach}] [expr {$y1 + $crowd_reach}]] {
            spare_mark $index [expr {$x0 - $crowd_reach}] [expr {$x1 + $crowd_reach}] m {. r}
        }
        incr pinned_shapes
    }
}
set sites [spare_site_counts]
puts "Spares: sites free [dict get $sites .] with $pinned_shapes Metal1 and Metal2 shapes kept clear of [llength $pinned_nets] nets to ports or kept by earlier rounds"
set sites [spare_site_counts]
puts [format "Spares: sites free %d, cells %d, padding %d, reserved %d, under Metal1 wiring %d (%d shapes)" \
    [dict get $sites .] [dict get $sites X] [dict get $sites p] [dict get $sites r] [dict get $sites m] [llength $wiring]]

# A spare's pins reach their tie net only through free tracks, Metal2 over
# each pin and Metal3 along the unit, since no other net is routed again
set metal2 [spare_track_map $block]
set free_tracks 0
set all_tracks 0
set open_tracks 0
foreach index [array names spare_track] {
    incr free_tracks [regexp -all {\.} $spare_track($index)]
    incr open_tracks [regexp -all {\.} $spare_open($index)]
    incr all_tracks [string length $spare_track($index)]
}
puts "Spares: Metal2 tracks over the rows free of other nets' wiring: $free_tracks of $all_tracks, $open_tracks free in a row beside too ($metal2 shapes)"
set metal3 [spare_across_map $block]
puts "Spares: Metal3 tracks along the rows mapped from $metal3 shapes"
foreach kind {blockage halo trunk_row} {
    set count [llength [lsearch -all -index 0 $reserved $kind]]
    puts "Spares: reserved boxes, $kind: $count"
}

# ----------------------------------------------------------------------------
# Island centres
# ----------------------------------------------------------------------------

set registers {}
dict for {pattern insts} [spare_pattern_registers $block $spare_registers] {
    if {![llength $insts]} {
        error "no register matches $pattern"
    }
    puts "Spares: $pattern, [llength $insts] registers"
    lappend registers {*}$insts
}
set cells [spare_level_cells $block]

set cell_margin     [ord::microns_to_dbu $spare_margin]
set register_margin [ord::microns_to_dbu $spare_satellite_margin]
set register_reach  [ord::microns_to_dbu $spare_register_reach]
set cell_reach      [ord::microns_to_dbu $spare_cell_reach]
set room            [ord::microns_to_dbu 25.0]

# Candidates on a grid of pitch (um) on every rows-th row, where the free sites within 25 um can
# hold the island share times over, so that its cells stay close to its
# centre
proc candidate_centres {kind share pitch rows} {
    set pitch [ord::microns_to_dbu $pitch]
    set candidates {}
    dict for {index row} $::spare_rows {
        lassign $row row_x row_y row_top site count
        if {(($row_y - $::spare_row_base) / $::spare_row_height) % $rows} continue
        set y [expr {($row_y + $row_top) / 2}]
        for {set x [expr {$row_x + $pitch / 2}]} {$x < $row_x + $count * $site} {incr x $pitch} {
            if {[spare_free_near $x $y $::room] >= $share * $::island_sites($kind)} {
                lappend candidates [list $x $y]
            }
        }
    }
    return $candidates
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

set limit [expr {[[$block getDieArea] dx] + [[$block getDieArea] dy]}]

# Marks a unit's sites as taken, its gaps as padding, and returns the sums
# of its cells' centres
proc claim_unit {index start slots} {
    lassign [dict get $::spare_rows $index] row_x row_y row_top
    set sum_x 0
    set sum_y 0
    foreach slot $slots {
        lassign $slot kind role master offset
        if {$kind eq "gap"} {
            spare_claim $index [expr {$start + $offset}] 1 0 p
            continue
        }
        set cell_width [expr {[$master getWidth] / $::site_width}]
        spare_claim $index [expr {$start + $offset}] $cell_width 0
        incr sum_x [expr {$row_x + ($start + $offset) * $::site_width + $cell_width * $::site_width / 2}]
        incr sum_y [expr {($row_y + $row_top) / 2}]
    }
    return [list $sum_x $sum_y]
}

# Sites for one island's units, widest first, each aimed at the point
# that brings the mean of the island's cells back to its centre, so that
# a flip-flop pushed aside by a full row is balanced by the units after
# it. The map is marked as sites are taken. Returns {sites mean_x mean_y}
# with one {index start} a unit.
proc plan_island {kind x y} {
    set placed 0
    set sum_x 0
    set sum_y 0
    set pull [ord::microns_to_dbu 25.0]
    set sites {}
    set total $::island_count($kind)
    foreach unit $::units($kind) {
        lassign $unit width slots tracks
        set cells [llength [lsearch -all -index 0 -not $slots gap]]
        set left [expr {$total - $placed}]
        set aim_x [expr {min(max(($total * $x - $sum_x) / $left, $x - $pull), $x + $pull)}]
        set aim_y [expr {min(max(($total * $y - $sum_y) / $left, $y - $pull), $y + $pull)}]
        if {!$::spare_free_tracks} {
            set tracks {}
        }
        set found [spare_find_site $aim_x $aim_y $width 0 $::limit $tracks]
        if {![llength $found]} {
            error "no free sites for a spare unit near ([um $x], [um $y]) um"
        }
        lassign $found distance index start
        set ::farthest [expr {max($::farthest, $distance)}]
        lassign [claim_unit $index $start $slots] unit_x unit_y
        incr sum_x $unit_x
        incr sum_y $unit_y
        incr placed $cells
        lappend sites [list $index $start]
    }
    return [list $sites [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# Mean of the island that would stand at x, y, the map left as it was
proc trial_island {kind x y} {
    set saved [array get ::spare_text]
    set farthest $::farthest
    lassign [plan_island $kind $x $y] sites mean_x mean_y
    array set ::spare_text $saved
    set ::farthest $farthest
    return [list $mean_x $mean_y]
}

# One island's instances on its planned sites, and in each unit the tie
# net from its tie cell to every input of the unit's other cells
proc build_island {kind prefix x y} {
    lassign [plan_island $kind $x $y] sites
    foreach unit $::units($kind) site $sites {
        lassign $site index start
        set net ""
        set loads {}
        foreach slot [lindex $unit 1] {
            lassign $slot slot_kind role master offset
            if {$slot_kind eq "gap"} continue
            set inst [odb::dbInst_create $::block $master ${prefix}_$role]
            spare_place $inst $index [expr {$start + $offset}]
            lappend ::spare_cells $inst
            if {$slot_kind eq "tie"} {
                set net [odb::dbNet_create $::block ${prefix}_${role}_net]
                $net setSigType SIGNAL
                [$inst findITerm [lindex $::tie_low 1]] connect $net
                lappend ::tie_nets $net
            } else {
                foreach name [master_inputs $master] {
                    lappend loads [$inst findITerm $name]
                }
            }
        }
        foreach iterm $loads {
            $iterm connect $net
        }
    }
}

# Cells still beyond reach of every full island, where free sites were too
# scarce for the margin: each, in turn, gets the island whose trial mean
# reaches the most of them, among the 40 grid points nearest it within
# reach. One that no trial reaches is left for the bound's report, and
# check_spares fails on it.
proc close_gaps {members reach} {
    set centres [spare_island_centres [spare_full_islands [spare_islands $::block]]]
    set open [lmap entry [lindex [spare_bound $members $centres $reach euclidean] 1] {$::block findInst [lindex $entry 0]}]
    set added 0
    set left {}
    set grid [candidate_centres i 0 $::spare_grid_pitch $::spare_grid_rows]
    while {[llength $open]} {
        lassign [spare_centre [lindex $open 0]] x y
        set near {}
        foreach candidate $grid {
            lassign $candidate cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance <= $reach} {
                lappend near [list $distance $cx $cy]
            }
        }
        set best ""
        set best_count 0
        foreach entry [lrange [lsort -real -index 0 $near] 0 39] {
            lassign $entry distance cx cy
            lassign [trial_island i $cx $cy] mean_x mean_y
            if {hypot($mean_x - $x, $mean_y - $y) > $reach} continue
            set count 0
            foreach inst $open {
                lassign [spare_centre $inst] px py
                if {hypot($mean_x - $px, $mean_y - $py) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best [list $cx $cy]
                set best_count $count
            }
        }
        if {$best eq ""} {
            lappend left [[lindex $open 0] getName]
            set open [lrange $open 1 end]
            continue
        }
        build_island i [format spare_i%02d $::island] {*}$best
        incr ::island
        incr added
        set centres [spare_island_centres [spare_full_islands [spare_islands $::block]]]
        set open [lmap entry [lindex [spare_bound $open $centres $reach euclidean] 1] {$::block findInst [lindex $entry 0]}]
    }
    puts "Spares: $added full islands added for cells beyond [um $reach] um, [llength $left] left beyond [lrange $left 0 9]"
}

# Only the new tie nets are routed, from this point on
global_route -start_incremental

set spare_cells {}
set tie_nets {}
set farthest 0

# Full islands cover every cell within the straight-line bound
set island 0
set candidates [candidate_centres i 2 {*}$spare_cell_grid]
lassign [spare_cover [lmap inst $cells {spare_centre $inst}] $candidates [expr {$cell_reach - $cell_margin}] \
    euclidean {{1 0} {-1 0} {0 1} {0 -1}}] centres missed
puts [format "Spares: %d candidate centres, %d full islands for %d cells within %.0f um in a straight line, %d cells left to the gap pass" \
    [llength $candidates] [llength $centres] [llength $cells] [um $cell_reach] [llength $missed]]
foreach centre $centres {
    build_island i [format spare_i%02d $island] {*}$centre
    incr island
}
close_gaps $cells $cell_reach

# Satellites bring a spare flip-flop, inverter and two-input gate within
# the Manhattan bound of every listed register that the full islands
# leave beyond it. A register that no candidate reaches is reported with
# its distance, since an island placed only for it would not close it.
set satellite 0
lassign [spare_fix_bound $registers [spare_fix_points [spare_islands $block]] $register_reach] worst beyond
set open [lmap entry $beyond {spare_centre [$block findInst [lindex $entry 0]]}]
set candidates [candidate_centres s 2 $spare_grid_pitch $spare_grid_rows]
lassign [spare_cover $open $candidates [expr {$register_reach - $register_margin}]] centres missed
puts [format "Spares: %d of %d registers beyond %.0f um of a spare flip-flop, inverter or gate of the full islands, %d satellites for them, %d left beyond every candidate" \
    [llength $open] [llength $registers] [um $register_reach] [llength $centres] [llength $missed]]
# Satellites take only what the utilization limit leaves after the full
# islands, aimed a little below it, in the order that the cover chose
# them: each reaches registers that the later ones were chosen around
proc satellite_fits {} {
    if {$::spare_utilization >= 1.0} {
        return 1
    }
    set fits [expr {[standard_area $::block] + $::island_area(s) <= $::spare_utilization_aim * $::free_area}]
    if {!$fits} {
        incr ::satellites_left_out
    }
    return $fits
}
set satellites_left_out 0
foreach centre $centres {
    if {![satellite_fits]} continue
    build_island s [format spare_s%02d $satellite] {*}$centre
    incr satellite
}

# Centres of the cells of each fix kind that a satellite would place at
# x, y, the map left as it was
proc trial_fix_points {x y} {
    set saved [array get ::spare_text]
    set farthest $::farthest
    lassign [plan_island s $x $y] sites
    array set ::spare_text $saved
    set ::farthest $farthest
    set points {}
    foreach unit $::units(s) site $sites {
        lassign $site index start
        lassign [dict get $::spare_rows $index] row_x row_y row_top
        foreach slot [lindex $unit 1] {
            lassign $slot slot_kind role master offset
            if {$slot_kind ne "cell"} continue
            set width [$master getWidth]
            foreach {kind patterns} $::spare_fix_kinds {
                foreach pattern $patterns {
                    if {[string match $pattern $role]} {
                        dict lappend points $kind [list $role \
                            [expr {$row_x + ($start + $offset) * $::site_width + $width / 2}] [expr {($row_y + $row_top) / 2}]]
                    }
                }
            }
        }
    }
    return $points
}

# Centre of each register and the fix kinds beyond reach of it
proc beyond_kinds {insts points reach} {
    set needs {}
    foreach inst $insts {
        lassign [spare_centre $inst] x y
        set kinds {}
        foreach {kind entries} $points {
            set near 0
            foreach entry $entries {
                lassign $entry name cx cy
                if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend kinds $kind
            }
        }
        lappend needs [list $x $y] $kinds
    }
    return $needs
}

# Registers still beyond the bound, each in turn: among the 20 grid points
# nearest it, the satellite that would bring the most of them within the
# bound of every kind is placed. A register that no trial helps is left
# for the report, with no satellite placed for it.
set open [lmap entry [lindex [spare_fix_bound $registers [spare_fix_points [spare_islands $block]] $register_reach] 1] {
    $block findInst [lindex $entry 0]
}]
set grid [candidate_centres s 0 $spare_grid_pitch $spare_grid_rows]
set added 0
set left {}
while {[llength $open]} {
    lassign [spare_centre [lindex $open 0]] x y
    set near {}
    foreach candidate $grid {
        lassign $candidate cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance <= $register_reach} {
            lappend near [list $distance $cx $cy]
        }
    }
    set needs [beyond_kinds $open [spare_fix_points [spare_islands $block]] $register_reach]
    set best ""
    set best_count 0
    foreach entry [lrange [lsort -integer -index 0 $near] 0 19] {
        lassign $entry distance cx cy
        set trial [trial_fix_points $cx $cy]
        set count 0
        foreach {centre kinds} $needs {
            lassign $centre rx ry
            set met 1
            foreach kind $kinds {
                set reached 0
                foreach point [expr {[dict exists $trial $kind] ? [dict get $trial $kind] : {}}] {
                    lassign $point role px py
                    if {abs($px - $rx) + abs($py - $ry) <= $register_reach} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    set met 0
                    break
                }
            }
            incr count $met
        }
        if {$count > $best_count} {
            set best [list $cx $cy]
            set best_count $count
        }
    }
    if {$best eq "" || ![satellite_fits]} {
        lappend left [lindex $open 0]
        set open [lrange $open 1 end]
        continue
    }
    build_island s [format spare_s%02d $satellite] {*}$best
    incr satellite
    incr added
    set open [lmap entry [lindex [spare_fix_bound $open [spare_fix_points [spare_islands $block]] $register_reach] 1] {
        $block findInst [lindex $entry 0]
    }]
}
puts "Spares: $added satellites added for registers still beyond [um $register_reach] um, [llength $left] registers that no satellite brings within it, $satellites_left_out satellites left out for the utilization limit"

global_connect
puts [format "Spares: %d cells placed, the farthest %.2f um from the point that it was placed for" \
    [llength $spare_cells] [um $farthest]]

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------

check_placement -verbose

proc unchanged_instances {} {
    set changed {}
    dict for {name state} $::instances_before {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
            continue
        }
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {$now ne $state} {
            lappend changed "$name $state to $now"
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] instances changed: [lrange $changed 0 9]"
    }
}
unchanged_instances

# ----------------------------------------------------------------------------
# Tie nets routed
# ----------------------------------------------------------------------------

# Misses from here on are collected, so that the stage reports them all
set failures {}

global_route -end_incremental -allow_congestion

# The detailed router routes every net that has guides, and the routed
# database keeps them for all its nets, so only the nets being routed keep
# theirs. Its passes end at spare_route_passes.
set spare_route_passes 16
set spare_route_rounds 4

# Rerouted wire beside one clock net: at most spare_clock_beside um, and
# nets that add over spare_clock_watch um to one are kept in the next
# round when timing moved. Register arrivals may move spare_clock_drift
# ns, and hold and setup, worst and near it, spare_hold_drift ns and
# spare_setup_drift ns, and no other endpoint may come within
# spare_hold_near or spare_setup_near ns of it by more. Rerouted nets
# that run over spare_path_watch um beside a path that did so are kept in
# the next round, and the path's nets are protected in every later one.
set spare_clock_beside 100.0
set spare_clock_watch  20.0
set spare_clock_drift  0.003
set spare_hold_drift   0.003
set spare_setup_drift  0.010
set spare_setup_near   0.100
set spare_hold_near    0.050
set spare_path_watch   5.0

# Guides of a net as {layer via_layer x0 y0 x1 y1 congested term jumper}
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}

# A net that lost its guides takes those of the database as found, kept
# in a second copy of it
set found_db ""

proc restore_guides {net} {
    if {$::found_db eq ""} {
        set ::found_db [odb::dbDatabase_create]
        odb::read_db $::found_db $::build_dir/$::env(SPARES_FROM).odb
    }
    set found [[[$::found_db getChip] getBlock] findNet [$net getName]]
    if {$found eq "NULL"} {
        return
    }
    set guides [guide_list $found]
    set tech [ord::get_db_tech]
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1 congested term jumper
        set via [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
        set created [odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::Rect x $x0 $y0 $x1 $y1] $congested]
        $created setIsConnectedToTerm $term
        $created setIsJumper $jumper
    }
}

proc route_nets {nets report} {
    set names {}
    foreach net $nets {
        dict set names [$net getName] 1
        if {![llength [$net getGuides]]} {
            restore_guides $net
        }
    }
    set guided 0
    foreach net [$::block getNets] {
        if {[dict exists $names [$net getName]]} {
            incr guided [expr {[llength [$net getGuides]] > 0}]
            continue
        }
        $net clearGuides
    }
    if {$guided != [dict size $names]} {
        error "[expr {[dict size $names] - $guided}] of [dict size $names] nets without global routes"
    }

    # The clock trunks are held, since the router stops on FIXED wiring
    # (DRT-0053)
    hold_trunk_routes [fixed_wiring_nets]
    utl::teeStringBegin
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $::spare_route_passes
    set route_log [utl::teeStringEnd]
    release_trunk_routes

    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
    if {![llength $counts]} {
        error "no violation count in the detailed router's output"
    }
    return [lindex $counts end]
}

# Nets named by each violation of the router's report, as a list of
# {type nets} with every source line read
proc read_violations {report} {
    set source [open $report]
    set text [read $source]
    close $source
    set found {}
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set names {}
            foreach source [regexp -all -inline {\S+} $sources] {
                if {![regexp {^net:(.+)$} $source -> name]} continue
                if {[$::block findNet $name] eq "NULL"} {
                    set name [string map {\\ ""} $name]
                }
                lappend names $name
            }
            lappend found [list $type $names]
        }
    }
    return $found
}

# Routed length, the long side of each wire shape summed
proc wire_length {net} {
    set length 0
    foreach shape [net_shapes $net {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}] {
        lassign $shape layer x0 y0 x1 y1
        incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    return [um $length]
}

# Existing signal nets whose Metal1 or Metal2 comes within reach of a
# spare cell, the clock network and supplies left out

proc crowded_nets {reach} {
    set bin [ord::microns_to_dbu 10]
    array set boxes {}
    foreach inst $::spare_cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                lappend boxes($bx,$by) [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set found {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $::clock_nets $name]
            || [string match spare_* $name]} continue
        foreach shape [net_shapes $net {Metal1 Metal2}] {
            lassign $shape layer x0 y0 x1 y1
            set hit 0
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$hit} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$hit} {incr by} {
                    if {![info exists boxes($bx,$by)]} continue
                    foreach box $boxes($bx,$by) {
                        lassign $box bx0 by0 bx1 by1
                        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# The detailed router keeps its own copy of the design from its first
# run in a session, so wiring removed or cells moved after that run would
# not reach it. The tie nets are therefore routed in one run together
# with every existing signal net that could crowd their pins: those nets
# lose their wiring and keep their guides from the database as found.
set crowded [crowded_nets $crowd_reach]
foreach net $crowded {
    if {[dict exists $pinned_names [$net getName]]} {
        error "[$net getName], a net to a port, lies beside a spare cell"
    }
}
# A rerouted net may take a free track beside a clock wire. In a trial
# one long net of the top did so for several hundred um, added 15 fF to a
# raster branch and moved its registers 0.02 ns, so the rerouted wire on
# the tracks next to each clock net is measured before and after.
array set clock_bins {}
beside_index clock_bins [dict keys $clock_nets]

# Length in dbu that a net runs on the track next to each net of a wire
# index, such as clock_bins
proc beside_lengths {net index} {
    upvar #0 $index bins
    set lengths {}
    foreach shape [net_shapes $net $::beside_layers] {
        lassign $shape layer x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) < $::beside_shortest} continue
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set reach [expr {3 * [[[ord::get_db_tech] findLayer $layer] getPitch] / 2}]
        set seen {}
        for {set bx [expr {($x0 - $reach) / $::beside_bin}]} {$bx <= ($x1 + $reach) / $::beside_bin} {incr bx} {
            for {set by [expr {($y0 - $reach) / $::beside_bin}]} {$by <= ($y1 + $reach) / $::beside_bin} {incr by} {
                if {![info exists bins($layer,$bx,$by)]} continue
                foreach box $bins($layer,$bx,$by) {
                    if {[dict exists $seen $box]} continue
                    dict set seen $box 1
                    lassign $box cx0 cy0 cx1 cy1 other
                    if {$other eq [$net getName]} continue
                    if {($cx1 - $cx0 >= $cy1 - $cy0) != $horizontal} continue
                    if {$horizontal} {
                        set apart [expr {abs(($cy0 + $cy1) - ($y0 + $y1)) / 2}]
                        set overlap [expr {min($x1, $cx1) - max($x0, $cx0)}]
                    } else {
                        set apart [expr {abs(($cx0 + $cx1) - ($x0 + $x1)) / 2}]
                        set overlap [expr {min($y1, $cy1) - max($y0, $cy0)}]
                    }
                    if {$apart > 0 && $apart <= $reach && $overlap > 0} {
                        dict incr lengths $other $overlap
                    }
                }
            }
        }
    }
    return $lengths
}

proc clock_beside {net} {
    return [beside_lengths $net clock_bins]
}

set rerouted {}
set length_before {}
set beside_before {}
foreach net $crowded {
    dict set length_before [$net getName] [wire_length $net]
    dict set beside_before [$net getName] [clock_beside $net]
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Spares: [llength $crowded] existing signal nets with Metal1 or Metal2 beside a spare cell routed again with the tie nets"

set route_report $report_dir/10_spares_drc.rpt
set violations [route_nets [concat $tie_nets $crowded] $route_report]
puts "Spares: detailed routing of [llength $tie_nets] tie nets and [llength $crowded] existing nets ends with $violations violations"
set avoid {}
if {$violations != 0} {
    foreach violation [read_violations $route_report] {
        foreach name [lindex $violation 1] {
            if {![string match spare_* $name]} {
                dict set avoid $name 1
            }
        }
    }
    set listed [lmap violation [read_violations $route_report] {join $violation ": "}]
    lappend failures "$violations routing violations ($route_report): [lrange $listed 0 19]"
}

# Clock nets that now have more rerouted wire beside them than the limit
# allows, and the nets that added it
set gained {}
set added_by {}
foreach net $crowded {
    set before [dict get $beside_before [$net getName]]
    set after  [clock_beside $net]
    foreach clock [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set change [expr {([dict exists $after $clock] ? [dict get $after $clock] : 0) \
                          - ([dict exists $before $clock] ? [dict get $before $clock] : 0)}]
        dict incr gained $clock $change
        if {$change > 0} {
            dict lappend added_by $clock [$net getName]
        }
    }
}
set beside_grown {}
set beside_total 0
dict for {clock change} $gained {
    incr beside_total $change
    if {[um $change] > $spare_clock_beside} {
        lappend beside_grown [format "%s %+.1f um" $clock [um $change]]
        foreach name [dict get $added_by $clock] {
            dict set avoid $name 1
        }
    }
}
puts [format "Spares: clock nets have %+.1f um in all of rerouted wire beside them, %d of them more than %.0f um: %s" \
    [um $beside_total] [llength $beside_grown] $spare_clock_beside [join [lrange $beside_grown 0 19] {, }]]
if {[llength $beside_grown]} {
    lappend failures "[llength $beside_grown] clock nets with more than $spare_clock_beside um of rerouted wire beside them"
}

set unrouted [lmap net $tie_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    lappend failures "tie nets without wiring: [lrange $unrouted 0 9]"
}

set antenna [check_antennas -report_file $report_dir/10_spares_antenna.rpt]
puts "Spares: $antenna nets over the antenna rule"
if {$antenna} {
    set source [open $report_dir/10_spares_antenna.rpt]
    foreach line [split [read $source] \n] {
        if {[regexp {^Net: (\S+)} $line -> name] && ![string match spare_* $name]} {
            if {[$block findNet $name] eq "NULL"} {
                set name [string map {\\ ""} $name]
            }
            dict set avoid $name 1
        }
    }
    close $source
    lappend failures "$antenna antenna violations after the tie nets"
}

# ----------------------------------------------------------------------------
# Nothing else changed
# ----------------------------------------------------------------------------

unchanged_instances
set changed {}
set rerouted_set {}
foreach name $rerouted {
    dict set rerouted_set $name 1
}
dict for {name state} $wiring_before {
    if {[dict exists $rerouted_set $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [wiring_signature $net] ne $state} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    lappend failures "[llength $changed] nets lost or changed their wiring: [lrange $changed 0 9]"
}
puts "Spares: [dict size $instances_before] instances kept their place, orientation and master"
puts "Spares: [expr {[dict size $wiring_before] - [llength $rerouted]}] existing nets, wires unchanged, [llength $changed] changed"

set lengths [lmap name $rerouted {format "%s %.1f to %.1f um" $name [dict get $length_before $name] [wire_length [$block findNet $name]]}]
puts "Spares: rerouted [llength $rerouted] signal nets: [join $lengths {, }]"

# ----------------------------------------------------------------------------
# Bounds and area
# ----------------------------------------------------------------------------

set islands [spare_islands $block]
set full [spare_full_islands $islands]
set centres [spare_island_centres $full]
lassign [spare_bound $cells $centres $cell_reach euclidean] worst beyond
lassign $worst distance inst island
puts [format "Spares: cells within %.0f um of a full island's centre in a straight line: worst %.2f um, %s from %s, %d beyond %s" \
    [um $cell_reach] [um $distance] $inst $island [llength $beyond] [lrange $beyond 0 9]]
if {[llength $beyond]} {
    lappend failures "[llength $beyond] cells beyond [um $cell_reach] um of every full island"
}

lassign [spare_fix_bound $registers [spare_fix_points $islands] $register_reach] worst beyond
dict for {kind entry} $worst {
    lassign $entry distance inst spare
    puts [format "Spares: registers within %.0f um of a spare %s: worst %.2f um, %s from %s" \
        [um $register_reach] $kind [um $distance] $inst $spare]
}
set listed [lmap entry $beyond {format "%s %.2f um (%s)" [lindex $entry 0] [um [lindex $entry 1]] [lindex $entry 2]}]
puts "Spares: [llength $beyond] registers beyond [um $register_reach] um of a spare of some kind: [join $listed {, }]"

set spreads {}
dict for {name insts} $islands {
    lassign [dict get [spare_island_centres [dict create $name $insts]] $name] cx cy
    set spread 0
    foreach inst $insts {
        lassign [spare_centre $inst] x y
        set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend spreads $spread
}
puts [format "Spares: island spread, the farthest cell from its island's centre, at most %.2f um" [um [tcl::mathfunc::max {*}$spreads]]]

set by_master {}
set spare_area 0.0
foreach inst $spare_cells {
    dict incr by_master [[$inst getMaster] getName]
    set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
}
puts "Spares: cells by master: [join [lmap {name count} [lsort -stride 2 $by_master] {string cat $name " " $count}] {, }]"

set area_after [standard_area $block]
puts [format "Spares: %d full islands, %d satellites, %d cells, %.1f um2, %.2f %% of the %.1f um2 of standard cells" \
    [dict size $full] [expr {[dict size $islands] - [dict size $full]}] [llength $spare_cells] $spare_area \
    [expr {100 * $spare_area / $area_before}] $area_before]
puts [format "Spares: utilization with the level's own macro halos %.2f %% before, %.2f %% after" \
    [expr {100 * $area_before / $free_area}] [expr {100 * $area_after / $free_area}]]

# The database is written under a working name first, so that timing
# and the outline check read it. A failed stage leaves it for diagnosis
# under another name.
report_cells 10_spares
write_db $build_dir/10_spares_check.odb
set slacks_before [lassign [timing_result $timing_before] setup_before hold_before]
set slacks_after  [lassign [timing_result [start_timing 10_spares_check]] setup_after hold_after]
lassign $slacks_before clocks_before endpoints_before
lassign $slacks_after  clocks_after  endpoints_after
foreach label {"setup, slow" "hold, fast"} before [list $setup_before $hold_before] after [list $setup_after $hold_after] {
    puts [format "Spares: worst %s slack %.3f ns before, %.3f ns after, on extracted parasitics" $label $before $after]
}

# The clock interface and the margins must stay where they were. A drift
# sends the stage round again without the nets that added more than the
# watch length of wire beside a clock net.
set drifts {}
dict for {clock before} $clocks_before {
    if {![dict exists $clocks_after $clock]} {
        lappend drifts "$clock without arrivals"
        continue
    }
    foreach label {earliest latest mean} old $before new [dict get $clocks_after $clock] {
        puts [format "Spares: %s %s register at slow %.4f ns before, %.4f ns after" $clock $label $old $new]
        if {abs($new - $old) > $spare_clock_drift} {
            lappend drifts [format "%s %s %+.4f ns" $clock $label [expr {$new - $old}]]
        }
    }
}
if {$hold_after < $hold_before - $spare_hold_drift} {
    lappend drifts [format "hold %+.3f ns" [expr {$hold_after - $hold_before}]]
}
if {$setup_after < $setup_before - $spare_setup_drift} {
    lappend drifts [format "setup %+.3f ns" [expr {$setup_after - $setup_before}]]
}

# No endpoint may end within the near window of the worst slack before
# the stage having lost more than the drift, so a path just short of the
# worst cannot take its place. An endpoint listed only after the stage is
# taken to have stood at the edge of the listing window before it.
set degraded_nets {}
foreach {corner label drift near worst} [list slow setup $spare_setup_drift $spare_setup_near $setup_before \
                                              fast hold  $spare_hold_drift  $spare_hold_near  $hold_before] {
    lassign [dict get $endpoints_before $corner] window before
    lassign [dict get $endpoints_after $corner] window after
    set edge [expr {$worst + $window}]
    set lost {}
    dict for {pin entry} $after {
        lassign $entry slack nets
        set old [expr {[dict exists $before $pin] ? [lindex [dict get $before $pin] 0] : $edge}]
        if {$slack < $worst + $near && $slack < $old - $drift} {
            lappend lost [format "%s %.3f to %.3f ns" $pin $old $slack]
            foreach name $nets {
                dict set degraded_nets $name 1
            }
        }
    }
    puts [format "Spares: %s endpoints within %.2f ns of the worst: %d before, %d after, %d end within %.2f ns of it after losing more than %.3f ns: %s" \
        $label $window [dict size $before] [dict size $after] [llength $lost] $near $drift [join [lrange $lost 0 9] {, }]]
    if {[llength $lost]} {
        lappend drifts "[llength $lost] $label endpoints"
    }
}

if {[llength $drifts]} {
    lappend failures "timing moved: [join $drifts {, }]"
    dict for {clock change} $gained {
        if {[um $change] > $spare_clock_watch} {
            foreach name [dict get $added_by $clock] {
                dict set avoid $name 1
            }
        }
    }

    # Rerouted nets on a path that lost slack, or beside one of its nets
    # for more than the watch length, keep their wiring next round
    array set path_bins {}
    beside_index path_bins [dict keys $degraded_nets]
    set coupled {}
    foreach name $rerouted {
        if {[dict exists $degraded_nets $name]} {
            dict set coupled $name 1
            continue
        }
        set total 0
        dict for {other length} [beside_lengths [$block findNet $name] path_bins] {
            incr total $length
        }
        if {[um $total] > $spare_path_watch} {
            dict set coupled $name 1
        }
    }
    puts "Spares: [dict size $coupled] rerouted nets on or beside the [dict size $degraded_nets] nets of those paths: [lrange [dict keys $coupled] 0 19]"
    foreach name [dict keys $coupled] {
        dict set avoid $name 1
    }
    if {[dict size $degraded_nets]} {
        set sink [open $protect_file a]
        puts $sink [join [dict keys $degraded_nets] \n]
        close $sink
    }
}

# Utilization as scripts/check_outline.tcl measures it, from that script
# run on the database as found and as written. Its other checks are not
# read here.
proc outline_utilization {file} {
    set log $::build_dir/logs/10_spares_outline.log
    catch {exec env OUTLINE_QUAD_DB=$file OUTLINE_TOP_DB=$file [info nameofexecutable] -no_init -exit \
        scripts/check_outline.tcl > $log 2>@1}
    set source [open $log]
    set text [read $source]
    close $source
    if {![regexp {utilization\s+\S+ ([0-9.]+) %} $text -> value]} {
        error "no quad utilization in $log"
    }
    return $value
}
if {$spare_utilization < 1.0} {
    set utilization_before [outline_utilization $build_dir/$::env(SPARES_FROM).odb]
    set utilization_after  [outline_utilization $build_dir/10_spares_check.odb]
    set fit [expr {($spare_utilization - $utilization_before / 100.0) * $area_before / ($utilization_before / 100.0)}]
    puts [format "Spares: utilization by the outline check %.2f %% before, %.2f %% after, allowed %.2f to %.2f %%, %.0f um2 of spares fit" \
        $utilization_before $utilization_after [expr {100 * $spare_utilization_floor}] [expr {100 * $spare_utilization}] $fit]
    if {$utilization_after > 100 * $spare_utilization || $utilization_after < 100 * $spare_utilization_floor} {
        lappend failures "utilization [format %.2f $utilization_after] % with spares, outside [expr {100 * $spare_utilization_floor}] to [expr {100 * $spare_utilization}] %"
    }
}

# Routing misses on existing nets send the stage round again from the
# database as found, with those nets kept clear of spares. Other misses,
# or misses on tie nets alone, end it.
set route_only [expr {[llength $failures] == [llength [lsearch -all -regexp $failures {routing violations|antenna violations|beside them|timing moved}]]}]
if {[llength $failures] && $route_only && [dict size $avoid] + [dict size $degraded_nets] && $round < $spare_route_rounds} {
    set sink [open $avoid_file a]
    puts $sink [join [dict keys $avoid] \n]
    close $sink
    puts "Spares: round $round ends with [join $failures {; }]"
    puts "Spares: [dict size $avoid] nets kept clear in round [expr {$round + 1}]: [dict keys $avoid]"
    file delete $build_dir/10_spares_check.odb
    set log $build_dir/logs/10_spares_round[expr {$round + 1}].log
    if {[catch {exec env SPARES_ROUND=[expr {$round + 1}] [info nameofexecutable] -no_init -exit $stage_script > $log 2>@1}]} {
        error "spare cells: round [expr {$round + 1}] failed, see $log"
    }
    puts "Spares: round [expr {$round + 1}] wrote the database, see $log"
    exit
}
if {[llength $failures]} {
    file rename -force $build_dir/10_spares_check.odb $build_dir/10_spares_failed.odb
    error "spare cells: [join $failures {; }]"
}
file delete $build_dir/10_spares_check.odb
save_database 10_spares
puts "Spares: stage took [expr {[clock seconds] - $started}] s"
