# ============================================================================
# views_quad.tcl: a level's abstract LEF and one corner's timing model
# ============================================================================

source flow/lib/load.tcl

set corner    [lindex $corners 0]
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir

# A routed level's clocks are propagated through its own tree
set routed [expr {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}

read_db $::env(VIEW_DB)
source $rc_script

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc from that
# input, so the quad's own constraints are read with set_driving_cell taken
# out. The top times the real drivers. Each session writes its own copy,
# since the views are written side by side.
set source [open $sdc_file]
set text [read $source]
close $source
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {!$removed} {
    error "no set_driving_cell in $sdc_file to take out"
}
set view_sdc $build_dir/${design}_$::env(VIEW_KIND)_$corner.sdc
set target [open $view_sdc w]
puts $target $text
close $target
read_sdc $view_sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$::env(VIEW_KIND) eq "lef"} {
    set lef_file $view_dir/$design.lef

    # The grid's rails and straps that end at the die edge are supply pins
    # in the database too. The chip feeds the top only on its supply layer,
    # so the abstract keeps the supply pins' shapes on that layer.
    if {[info exists abstract_supply_layer]} {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} continue
            set kept {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $abstract_supply_layer} {
                        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $bpin
            }
            if {![llength $kept]} {
                error "supply pin [$bterm getName] has no shape on $abstract_supply_layer"
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $kept {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus FIRM
        }
    }

    write_abstract_lef -bloat_occupied_layers $lef_file

    # A whole-layer obstruction on Metal5 closes the reserved tracks to the
    # chip, so the top's abstract blocks Metal5 only in bands between them.
    # The rule check finds no shape of either level near a track. Each band
    # keeps the spacing of a wide shape from a minimum-width wire on the
    # track, so that a router that takes the band as one wide shape still
    # finds the track open.
    if {[info exists abstract_open_tracks] && $abstract_open_tracks} {
        source flow/lib/rules.tcl
        set layer [[ord::get_db_tech] findLayer $reserved_layer]
        set die   [[ord::get_db_block] getDieArea]
        set pitch [ord::microns_to_dbu $reserved_pitch]
        set reach [expr {[$layer getWidth] / 2 + [$layer findV55Spacing $pitch [$die dx]]}]

        set bands {}
        for {set track 0} {$track <= [$die yMax]} {incr track $pitch} {
            set bottom [expr {$track + $reach}]
            set top    [expr {min($track + $pitch - $reach, [$die yMax])}]
            if {$top > $bottom} {
                lappend bands [format "     RECT  %s %s %s %s ;" [ord::dbu_to_microns [$die xMin]] \
                    [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $top]]
            }
        }

        set source [open $lef_file]
        set text [read $source]
        close $source
        set split [string first "\n  OBS\n" $text]
        set obstructions [string range $text $split end]
        set replaced [regsub "(\n\\s*LAYER $reserved_layer ;\n)\\s*RECT\[^;\]*;\n" $obstructions \
            "\\1[join $bands \n]\n" obstructions]
        if {$split < 0 || $replaced != 1} {
            error "no single $reserved_layer obstruction in $lef_file to open the reserved tracks in"
        }
        set target [open $lef_file w]
        puts -nonewline $target "[string range $text 0 [expr {$split - 1}]]$obstructions"
        close $target
        puts [format "Abstract: %d %s bands, %.2f um clear of each reserved track" \
            [llength $bands] $reserved_layer [ord::dbu_to_microns $reach]]
    }
    puts "Abstract: $lef_file"
} else {
    # A routed level's view carries the corner's extracted parasitics
    if {$routed} {
        set spef $::env(VIEW_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner].spef
        if {![file isfile $spef]} {
            error "no parasitics $spef for the $corner view"
        }
        read_spef $spef
        puts "Parasitics: $spef"
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    puts "Timing model at $corner: $view_dir/${design}_$corner.lib"

    # Register arrivals behind each clock pin, least, mean and greatest in
    # ns, for the top's estimate of the chip's insertion delay and skew
    if {$routed} {
        sta::worst_slack_cmd max
        set times {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
            set pin [sta::find_pin "[$inst getName]/CLK"]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            dict for {clock corners} $arrivals {
                dict lappend times $clock [sta::time_sta_ui [lindex [dict values $corners] 0]]
            }
        }
        set out [open $view_dir/${design}_${corner}_arrivals.txt w]
        dict for {clock values} $times {
            puts $out [format "%s %.4f %.4f %.4f" $clock [tcl::mathfunc::min {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
        }
        close $out
        puts "Register arrivals at $corner: $view_dir/${design}_${corner}_arrivals.txt"
    }
}
