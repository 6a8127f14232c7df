# ============================================================================
# rule_report_defects.tcl: rule reports with known defects
# ============================================================================

# Run as tclsh tests/cases/rule_report_defects.tcl GOOD_REPORT BAD_DIR
# Writes three bad copies of a passing report: a rule with violations, a
# rule left out, and another block's name.

lassign $argv good bad_dir
set file [open $good]
set text [read $file]
close $file
file mkdir $bad_dir

proc write_case {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# padding with two violations
set count 0
set lines {}
foreach line [split $text "\n"] {
    if {[regsub {^PASS  (padding +)\s+0  } $line {FAIL  \1     2  } changed]} {
        set line $changed
        incr count
    }
    lappend lines $line
}
if {$count != 1} {
    error "no padding line in $good"
}
write_case $bad_dir/padding.txt [join $lines "\n"]

# reserved tracks left out
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^PASS  reserved_tracks }]
if {[llength $lines] != [llength [split $text "\n"]] - 1} {
    error "no reserved_tracks line in $good"
}
write_case $bad_dir/missing.txt [join $lines "\n"]

# another block's report
if {![regsub {check_rules: (\S+) in} $text {check_rules: other_block in} renamed]} {
    error "no block line in $good"
}
write_case $bad_dir/design.txt $renamed
