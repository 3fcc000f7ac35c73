# Counts the standard cells of a top database by place: in the spine between the slice columns,
# in the row channel between the slice rows, at their crossing, and within x 150-182 um,
# y 270-320 um. Usage: DB=<database> openroad -exit runs/probes/top_crossing_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set n 0; set spine 0; set chan 0; set cross 0; set hot 0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [string match TAPCELL* [$m getName]] || [string match FILL* [$m getName]]} continue
    set b [$inst getBBox]
    set x [expr {([$b xMin]+[$b xMax])/2.0/$dbu}]; set y [expr {([$b yMin]+[$b yMax])/2.0/$dbu}]
    incr n
    set s [expr {$x > 160.08 && $x < 172.01}]
    set c [expr {$y > 298.82 && $y < 310.82}]
    if {$s} {incr spine}
    if {$c} {incr chan}
    if {$s && $c} {incr cross}
    if {$x > 150 && $x < 182 && $y > 270 && $y < 320} {incr hot}
}
puts "cells $n spine $spine channel $chan crossing $cross near_crossing $hot"
