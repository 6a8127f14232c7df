# ============================================================================
# spare_list.tcl: spare cells of a routed level, with master and place
# ============================================================================

# Run as
#   SPARE_DB=build/quad/final.odb SPARE_LEVEL=dcr_quad openroad -no_init -exit scripts/spare_list.tcl
# Prints one line a spare instance: level, instance, master, x and y of its
# origin in um in the level's own coordinates, orientation. Fails on a
# level without spare cells.

foreach name {SPARE_DB SPARE_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_list: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(SPARE_DB)]} {
    puts "spare_list: no database $::env(SPARE_DB)"
    exit 1
}

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]]} {
        lappend spares [list [$inst getName] $inst]
    }
}
if {![llength $spares]} {
    puts "spare_list: no spare cell in $::env(SPARE_DB)"
    exit 1
}

foreach entry [lsort -dictionary -index 0 $spares] {
    lassign $entry name inst
    lassign [$inst getLocation] x y
    puts [format "%-9s %-28s %-22s %10.2f %10.2f  %s" $::env(SPARE_LEVEL) $name \
              [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
