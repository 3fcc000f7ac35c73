# Counts the signal nets of a top database whose pins' bounding box covers x 160-180 um,
# y 280-300 um, where top run 66's global route overflowed, and prints the hard macros.
# Usage: DB=<database> NETS=<output file> openroad -exit runs/probes/top_crossing_nets.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set b [$inst getBBox]
        puts [format "macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}] [expr {[$b xMax]/double($dbu)}] [expr {[$b yMax]/double($dbu)}]]
    }
}
set die [$block getDieArea]
puts "die [expr {[$die xMax]/double($dbu)}] [expr {[$die yMax]/double($dbu)}]"
set x0 [expr {160*$dbu}]; set x1 [expr {180*$dbu}]; set y0 [expr {280*$dbu}]; set y1 [expr {300*$dbu}]
set out [open $::env(NETS) w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}; set ys {}; set mods {}
    foreach it [$net getITerms] {
        set inst [$it getInst]
        set b [$it getBBox]
        lappend xs [$b xCenter]; lappend ys [$b yCenter]
        set n [$inst getName]
        if {[regexp {^(u_[a-z_0-9]+)} $n -> m]} {lappend mods $m} else {lappend mods top}
    }
    foreach bt [$net getBTerms] {
        foreach bp [$bt getBPins] { set b [$bp getBBox]; lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [expr {([$b yMin]+[$b yMax])/2}] }
        lappend mods port
    }
    if {[llength $xs] < 2} continue
    set xa [tcl::mathfunc::min {*}$xs]; set xb [tcl::mathfunc::max {*}$xs]
    set ya [tcl::mathfunc::min {*}$ys]; set yb [tcl::mathfunc::max {*}$ys]
    if {$xa <= $x1 && $xb >= $x0 && $ya <= $y1 && $yb >= $y0} {
        puts $out [format "%s %.1f %.1f %.1f %.1f %s" [$net getName] [expr {$xa/double($dbu)}] [expr {$ya/double($dbu)}] [expr {$xb/double($dbu)}] [expr {$yb/double($dbu)}] [lsort -unique $mods]]
    }
}
close $out
