# ============================================================================
# clock_power.tcl: clock cells by tree and size on a routed level
# ============================================================================

source flow/lib/load.tcl
source flow/lib/fanout_tree.tcl
source flow/lib/backend.tcl

read_db $::env(POWER_DB)
source $rc_script
set ::clock_tree_built 1
read_sdc $sdc_file

# The level's workload activity of its clock gates
set source [open [file dirname $::env(LEVEL_SETUP)]/clock.tcl]
set text [read $source]
close $source
if {![regexp {set clock_ports \{[^\}]*\}} $text ports] || ![regexp {set gate_activity \{[^\}]*\}} $text activity]} {
    error "no clock_ports or gate_activity in the level's clock script"
}
eval $ports
eval $activity

set spef $::env(POWER_SPEF_DIR)/typ_1p20V_25C.spef
if {![file isfile $spef]} {
    error "no typical parasitics $spef"
}
read_spef -corner typ $spef
report_clock_power routed
