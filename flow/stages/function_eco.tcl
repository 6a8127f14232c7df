# ============================================================================
# function_eco.tcl: functional ECO on a signed-off routed database
# ============================================================================

source flow/lib/load.tcl
source flow/lib/rules.tcl
source flow/lib/power.tcl
source flow/lib/report.tcl
source flow/lib/backend.tcl
source flow/lib/trunk_route.tcl

set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
source $::rc_script
read_sdc $::sdc_file

apply_placement_padding
apply_routing_layers
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Edit helpers
# ----------------------------------------------------------------------------

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

# Every net whose pins change loses its wires and is routed again
set eco_touched {}

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] 1
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# A cell and a net of one name stop the netlist's readers
proc eco_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "ECO: net $name would share its name with a cell"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# A new cell starts on the cell that it is placed beside; legalization
# then takes the nearest free sites
proc eco_cell {master_name name beside connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "ECO: cell $name would share its name with a net"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections {
        eco_connect $inst $pin $net
    }
    set box [[eco_inst $beside] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $inst
    return $inst
}

set eco_added {}
set eco_removed {}

proc eco_remove {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            eco_touch [$iterm getNet]
        }
    }
    lappend ::eco_removed $name
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

source [file dirname $::env(LEVEL_SETUP)]/function_eco.tcl

# Only the new cells move in legalization
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_added $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        lappend held [list $inst $status]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
foreach inst $eco_added {
    set location [$inst getLocation]
    puts [format "ECO: added %-28s %-18s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
              [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
foreach name $eco_removed {
    puts "ECO: removed $name"
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $eco_touched] nets routed again: [lsort [dict keys $eco_touched]]"
global_route -end_incremental -allow_congestion

# The clock trunks are held, since the router stops on FIXED wiring
# (DRT-0053)
hold_trunk_routes [fixed_wiring_nets]
detailed_route -output_drc $report_dir/function_eco_drc.rpt -verbose 1

# One antenna round, for the rerouted nets
set violations [check_antennas -report_file $report_dir/function_eco_antenna.rpt]
if {$violations} {
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    repair_antennas [lindex $antenna_diode 0] -iterations 1 -ratio_margin 20
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    detailed_route -output_drc $report_dir/function_eco_drc.rpt -verbose 1
    set violations [check_antennas -report_file $report_dir/function_eco_antenna.rpt]
}
release_trunk_routes
puts "Antenna: $violations nets over the rule after the ECO"

# ----------------------------------------------------------------------------
# Fill, supplies and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef

read_spef $build_dir/final.spef
report_cells final
report_corners final
check_antennas -report_file $report_dir/final_antenna.rpt
check_constrained
