# ============================================================================
# check_rule_report.tcl: a handed-off rule report, read back
# ============================================================================

# Run as tclsh scripts/check_rule_report.tcl REPORT BLOCK
# The report must name the block and hold each rule once, passing with a
# count of 0, and end on the check's own verdict of no violation. A line
# that fits none of these, or a missing one, fails.

lassign $argv report expected
set rules {clock_trunk padding reserved_tracks}
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-16s %s" $name $detail]
    } else {
        puts [format "FAIL  %-16s %s" $name $detail]
        incr ::failures
    }
}

if {$report eq "" || $expected eq "" || ![file isfile $report]} {
    puts "FAIL  check_rule_report: usage REPORT BLOCK, or no report '$report'"
    exit 1
}

set file [open $report]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# ----------------------------------------------------------------------------
# Lines of the report
# ----------------------------------------------------------------------------

set block     ""
set verdict   ""
set unparsed  {}
foreach rule $rules {
    set found($rule) {}
}
foreach line $lines {
    if {[regexp {^check_rules: (\S+) in (\S+)$} $line -> name database]} {
        set block $name
    } elseif {[regexp {^check_rules: (.+)$} $line -> text]} {
        set verdict $text
    } elseif {[regexp {^(PASS|FAIL)  (\S+) +(\d+)  } $line -> result rule count]} {
        if {$rule ni $rules} {
            lappend unparsed $line
        } else {
            lappend found($rule) [list $result $count]
        }
    } elseif {[string trim $line] ne "" && ![string match {\[*} $line] && ![string match "OpenROAD*" $line]
              && ![string match "Features included*" $line] && ![string match "This program*" $line]
              && ![string match "Components of*" $line]} {
        lappend unparsed $line
    }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

verdict design [expr {$block eq $expected}] "report of '$block', expected $expected"
foreach rule $rules {
    set entries $found($rule)
    set ok [expr {[llength $entries] == 1 && [lindex $entries 0 0] eq "PASS" && [lindex $entries 0 1] == 0}]
    verdict $rule $ok "[llength $entries] lines: [join [lmap entry $entries {join $entry { }}] {, }]"
}
verdict verdict [expr {$verdict eq "no violation"}] "closing line '$verdict'"
verdict lines [expr {[llength $unparsed] == 0}] "[llength $unparsed] lines not understood [lrange $unparsed 0 2]"

if {$failures} {
    puts "check_rule_report: $failures of [expr {[llength $rules] + 3}] verdicts failed"
    exit 1
}
puts "check_rule_report: $report passes"
