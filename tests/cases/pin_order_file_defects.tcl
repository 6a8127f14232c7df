# ============================================================================
# pin_order_file_defects.tcl: a pin order file with two pins swapped
# ============================================================================

# Run as tclsh tests/cases/pin_order_file_defects.tcl GOOD_FILE BAD_FILE
# The first two pins of the north edge change places.

lassign $argv good bad
set file [open $good]
set lines [split [read $file] "\n"]
close $file

set north [lsearch -all -regexp $lines {^north\s}]
if {[llength $north] < 2} {
    error "fewer than two north pins in $good"
}
lassign $north first second
set swapped [lreplace $lines $first $first [lindex $lines $second]]
set swapped [lreplace $swapped $second $second [lindex $lines $first]]

set file [open $bad w]
puts -nonewline $file [join $swapped "\n"]
close $file
