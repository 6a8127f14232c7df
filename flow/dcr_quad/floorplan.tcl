# ============================================================================
# floorplan.tcl: dcr_quad outline, macro stack, rows and pins
# ============================================================================

set block [ord::get_db_block]
set row   3.78

# ----------------------------------------------------------------------------
# Macros by stack position
# ----------------------------------------------------------------------------

foreach {role name orient} $macro_stack {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "stack position $role: no macro $name in the netlist"
    }
    set stack_inst($role)   $inst
    set stack_orient($role) $orient
    set stack_height($role) [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [array size stack_inst]} {
    error "$macro_count macros in the netlist, [array size stack_inst] in the stack"
}

# ----------------------------------------------------------------------------
# Stack, south to north
# ----------------------------------------------------------------------------

# Tile B sits on the core's south edge and bank 0 under its north edge.
# Each strip starts on the first row clear of the halo below it, so the
# strips' rows are whole and every row that a halo touches is cut.
proc stack_macros {rows_a rows_b} {
    global row stack_height macro_halo_y macro_gap_y core_margin_y die_width

    set y(tile_b) $core_margin_y
    set strip_b [expr {ceil(($y(tile_b) + $stack_height(tile_b) + $macro_halo_y) / $row)}]
    set y(tile_a) [expr {($strip_b + $rows_b) * $row + $macro_halo_y}]
    set y(list_bank_1) [expr {$y(tile_a) + $stack_height(tile_a) + $macro_gap_y}]
    set strip_a [expr {ceil(($y(list_bank_1) + $stack_height(list_bank_1) + $macro_halo_y) / $row)}]
    set y(list_bank_0) [expr {($strip_a + $rows_a) * $row + $macro_halo_y}]
    set height [expr {ceil(($y(list_bank_0) + $stack_height(list_bank_0)) / $row) * $row + $core_margin_y}]

    foreach role [array names ::stack_inst] {
        $::stack_inst($role) setPlacementStatus NONE
    }
    initialize_floorplan -site CoreSite \
        -die_area  [list 0 0 $die_width $height] \
        -core_area [list 0 $core_margin_y $die_width [expr {$height - $core_margin_y}]]

    foreach role {tile_b tile_a list_bank_1 list_bank_0} {
        place_macro -macro_name [$::stack_inst($role) getName] \
            -location [list 0 [format %.3f $y($role)]] \
            -orientation $::stack_orient($role) -exact
        $::stack_inst($role) setPlacementStatus LOCKED
    }
    cut_rows -halo_width_x $::macro_halo_x -halo_width_y $macro_halo_y

    return $height
}

proc row_area {} {
    set area 0.0
    foreach r [[ord::get_db_block] getRows] {
        set box [$r getBBox]
        set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Height from the cell area
# ----------------------------------------------------------------------------

set cell_area   0.0
set strip_b_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    foreach pattern $strip_b_units {
        if {[string match $pattern [$inst getName]]} {
            set strip_b_area [expr {$strip_b_area + $area}]
            break
        }
    }
}
if {$strip_b_area == 0.0} {
    error "no cell matches the strip B units $strip_b_units"
}

# A trial stack measures the rows that the macros and halos leave free;
# every further strip row adds a full-width row
set trial_rows   40
set trial_height [stack_macros $trial_rows $trial_rows]
set trial_area   [row_area]

# The rows are sized for the routed cell area, which the clock tree, scan,
# repair and hold buffers make larger than the synthesized one
set routed_area [expr {$cell_area * $area_growth}]
set needed_area [expr {$routed_area / $target_utilization}]
set derived_rows [expr {2 * $trial_rows + round(($needed_area - $trial_area) / ($die_width * $row))}]

# The outline was fixed at RTL freeze, so the strip rows stay as frozen and
# the derivation only checks the utilization that they give
lassign $frozen_strip_rows rows_a rows_b
set strip_rows [expr {$rows_a + $rows_b}]

set die_height  [stack_macros $rows_a $rows_b]
set free_area   [row_area]
set utilization [expr {$routed_area / $free_area}]

puts "Floorplan derivation"
puts [format "  standard-cell area      %10.1f um2 (strip B %.1f)" $cell_area $strip_b_area]
puts [format "  routed area at x%.3f    %10.1f um2" $area_growth $routed_area]
puts [format "  rows needed at %.0f%%      %10.1f um2" [expr {100 * $target_utilization}] $needed_area]
puts [format "  trial stack             %10.2f um high, %.1f um2 of rows" $trial_height $trial_area]
puts [format "  strip rows derived      %10d" $derived_rows]
puts [format "  strip rows frozen       %10d (A %d, B %d) of %.2f x %.2f um" $strip_rows $rows_a $rows_b $die_width $row]
puts [format "  outline                 %10.2f x %.2f um" $die_width $die_height]
puts [format "  rows                    %10.1f um2" $free_area]
puts [format "  utilization when routed %10.2f %%" [expr {100 * $utilization}]]

# The rows cannot follow the netlist once the outline is frozen, so the
# placed utilization is held to the target by the floorplan check

source flow/lib/tracks.tcl

# ----------------------------------------------------------------------------
# Side region beside the tiles
# ----------------------------------------------------------------------------

# The side column beside tiles A and B carries the vertical buses from the
# south pins and strip B up to strip A on Metal2 and Metal4. Placement
# packed it with logic and global routing overflowed there (run r07), so
# the column holds cells only up to a set density.
set tile_a_box [$stack_inst(tile_a) getBBox]
set tile_b_box [$stack_inst(tile_b) getBBox]
set side_west  [expr {[ord::dbu_to_microns [$tile_a_box xMax]] + $macro_halo_x}]
set side_south [ord::dbu_to_microns [$tile_b_box yMin]]
set side_north [ord::dbu_to_microns [$tile_a_box yMax]]
create_blockage -region [list $side_west $side_south $die_width $side_north] \
    -max_density $side_density
puts [format "Side region: cells up to %d%% from x %.2f um, y %.2f to %.2f um" \
    $side_density $side_west $side_south $side_north]

# The south pins' nets escape through the few gcells at the south edge,
# which overflowed while port buffers stood there (run r08), so the first
# rows under the pins hold no cells
set escape_west  [expr {[lindex $pin_window_x 0] - 2.76}]
set escape_north [expr {$core_margin_y + $pin_escape_rows * $row}]
create_blockage -region [list $escape_west 0.0 $die_width $escape_north]
puts [format "Pin escape: no cells from x %.2f um, up to y %.2f um" $escape_west $escape_north]

# ----------------------------------------------------------------------------
# Close registers in strip A
# ----------------------------------------------------------------------------

# The registers that take the close decision in its own cycle and drive
# the tiles (close_done, the column word, and the compare enable that opens
# the loop) stand in rows at strip A's south edge above the merge, placed
# here and kept there. Left free, the placer put them beside the tiles'
# pins in strip B, and the close and the merge's column word crossed list
# bank 1 and tile A within the cycle. A fence region for them made the
# global placer diverge (GPL-0305).
set close_cells {}
foreach inst [$block getInsts] {
    foreach pattern $close_registers {
        if {[string match $pattern [$inst getName]]} {
            lappend close_cells $inst
            break
        }
    }
}
if {![llength $close_cells]} {
    error "no cell matches the close registers $close_registers"
}
set close_cells [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $close_cells]

set bank_1_box  [$stack_inst(list_bank_1) getBBox]
set close_south [expr {ceil(([ord::dbu_to_microns [$bank_1_box yMax]] + $macro_halo_y) / $row) * $row}]
lassign $close_register_box close_west close_east
set site  0.48
set x     $close_west
set y     $close_south
set rows  1
foreach inst $close_cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$x + $width + $site > $close_east} {
        set x $close_west
        set y [expr {$y + $row}]
        incr rows
    }
    set orient ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == [ord::microns_to_dbu $y] && [$box xMin] <= [ord::microns_to_dbu $x]
            && [$box xMax] >= [ord::microns_to_dbu [expr {$x + $width}]]} {
            set orient [$candidate getOrient]
        }
    }
    if {$orient eq ""} {
        error [format "no row under the close registers at x %.2f um, y %.2f um" $x $y]
    }
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu [expr {$x + $site}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + 2 * $site}]
}
puts [format "Close registers: %d cells in %d rows from x %.2f um, y %.2f um" \
    [llength $close_cells] $rows $close_west $close_south]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports in the order of the patterns, and by name and bit within one
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set north_clocks [ports_matching $north_clock_pins]
set north_data   [ports_matching $north_pins]
set south_pins   {}
foreach {group patterns} $south_pin_groups {
    lappend south_pins {*}[ports_matching $patterns]
}

set placed [concat $north_clocks $north_data $south_pins]
foreach bterm [$block getBTerms] {
    set count [llength [lsearch -all -exact $placed [$bterm getName]]]
    if {$count != 1} {
        error "port [$bterm getName] lies in $count pin groups"
    }
}

lassign $pin_window_x window_west window_east
set track 0.48

# Clocks on Metal4 at the west end of the north group, spaced apart from
# the record pins; records in pairs on Metal2 and Metal4
set x $window_west
foreach name $north_clocks {
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] \
        -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $clock_spacing * $track}]
}
set index 0
foreach name $north_data {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set pin_x [expr {$x + ($index / 2) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $pin_x $die_height] \
        -pin_size $pin_size -force_to_die_boundary
    incr index
}
set north_east [expr {$x + (($index - 1) / 2) * $track}]

# South pins centred in the window, pairs on Metal2 and Metal4 at one track
set south_tracks [expr {([llength $south_pins] + 1) / 2}]
set x [expr {$window_west + round(($window_east - $window_west - ($south_tracks - 1) * $track) / 2 / $track) * $track}]
set index 0
foreach name $south_pins {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set pin_x [expr {$x + ($index / 2) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $pin_x 0] \
        -pin_size $pin_size -force_to_die_boundary
    incr index
}
set south_east [expr {$x + ($south_tracks - 1) * $track}]

if {$north_east > $window_east || $south_east > $window_east} {
    error "pins overrun the window up to $window_east um"
}
puts [format "Pins: %d north up to %.2f um, %d south from %.2f to %.2f um" \
    [llength [concat $north_clocks $north_data]] $north_east [llength $south_pins] $x $south_east]
