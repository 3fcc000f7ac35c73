# Counts the cells in the spine between the lower slices (x 160.08-172.01 um, y 106-284.8 um) of a
# top database by cell kind and by name prefix.
# Usage: DB=<database> openroad -exit runs/probes/top_spine_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMin] < 160080 || [$b xMax] > 172010 || [$b yMin] < 106000 || [$b yMax] > 284800} continue
    set m [[$inst getMaster] getName]
    regsub {_ASAP7.*} $m {} m
    regsub {x[0-9a-z]+$} $m {} kind
    set n [$inst getName]
    regsub {[0-9]+$} $n {} prefix
    regsub {\..*} $prefix {} prefix
    dict incr kinds $kind
    dict incr prefixes $prefix
}
puts "kinds: [lsort -stride 2 -index 1 -integer -decreasing $kinds]"
puts "prefixes: [lrange [lsort -stride 2 -index 1 -integer -decreasing $prefixes] 0 40]"
