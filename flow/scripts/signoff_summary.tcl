# usage: REPORTS="qee_slice build/signoff/slice/report.json ..." CHECKS_DIR=build/signoff/checks
#        CHECKS="scan_slice scan_top ..." SUMMARY=build/signoff/summary.txt tclsh flow/scripts/signoff_summary.tcl
package require json

set lines {}
set open 0

# sign-off runs
foreach {level path} $::env(REPORTS) {
    set verdict missing
    if {[file exists $path]} {
        set file [open $path]
        if {[catch {set verdict [dict get [json::json2dict [read $file]] verdict]}]} {
            set verdict unreadable
        }
        close $file
    }
    if {$verdict ne "PASS"} {
        incr open
    }
    lappend lines [format "%-22s %-10s %s" "signoff $level" $verdict $path]
}

# project checks
foreach check $::env(CHECKS) {
    set status_file $::env(CHECKS_DIR)/$check.status
    set log $::env(CHECKS_DIR)/$check.log
    set verdict "not run"
    if {[file exists $status_file]} {
        set file [open $status_file]
        set status [string trim [read $file]]
        close $file
        set verdict [expr {$status eq "0" ? "PASS" : "FAIL"}]
    }
    if {$verdict ne "PASS"} {
        incr open
    }
    set last ""
    if {[file exists $log]} {
        set file [open $log]
        foreach line [split [read $file] \n] {
            if {[regexp {^(SCAN|XCHECK|FLAT|TARGETS|ENGINE) (PASS|FAIL)} $line]} {
                set last $line
            }
        }
        close $file
    }
    lappend lines [format "%-22s %-10s %s" $check $verdict $last]
}

if {$open} {
    lappend lines "NOT SIGNED OFF: $open of [llength $lines] items open"
} else {
    lappend lines "SIGNED OFF: every level passes sign-off and every project check passes"
}
set file [open $::env(SUMMARY) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$open ? 1 : 0}]
