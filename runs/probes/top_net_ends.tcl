# Lists, for each net named in LIST (one a line), the non-buffer driver and loads that it reaches
# through buffers, so that the nets across the spine can be sorted by what they join
# (runs/probes/spine_net_kinds.py).
# Usage: DB=<database> LIST=<file> openroad -exit runs/probes/top_net_ends.tcl > ends.txt
read_db $::env(DB)
set block [ord::get_db_block]
proc is_buf {inst} { return [string match BUF* [[$inst getMaster] getName]] }
proc ends {net dir seen} {
    # dir up: find driver non-buffer; down: find loads non-buffer
    set out {}
    foreach it [$net getITerms] {
        set inst [$it getInst]
        if {$dir eq "up" && [$it isOutputSignal]} {
            if {[is_buf $inst]} { set n2 [[$inst findITerm A] getNet]; if {[lsearch $seen $n2] < 0} { lappend out {*}[ends $n2 up [concat $seen $n2]] } } else { lappend out "[$inst getName]/[[$it getMTerm] getName]" }
        }
        if {$dir eq "down" && [$it isInputSignal]} {
            if {[is_buf $inst]} { set n2 [[$inst findITerm Y] getNet]; if {[lsearch $seen $n2] < 0} { lappend out {*}[ends $n2 down [concat $seen $n2]] } } else { lappend out "[$inst getName]/[[$it getMTerm] getName]" }
        }
    }
    foreach bt [$net getBTerms] { lappend out "PORT:[$bt getName]" }
    return $out
}
set f [open $::env(LIST)]
foreach name [split [string trim [read $f]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "$name NOTFOUND"; continue }
    set up [ends $net up [list $net]]
    set down [ends $net down [list $net]]
    puts "$name | [lrange [lsort -unique $up] 0 2] | [llength $down] [lrange [lsort -unique $down] 0 3]"
}
