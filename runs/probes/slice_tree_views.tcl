# Timing views of a slice database that has its clock tree but no extraction yet (the tree or
# global route stage), with the built tree and placement estimates, for trials of the top's tree
# stage before the slice is finished. The flow's views come from the finished slice only
# (flow/scripts/abstract.tcl); these are not for sign-off.
# Usage, one corner a session as in the flow:
#   LEVEL=qee_slice VIEW=ss|tt|ff SOURCE_DB=<database> OUT=<folder> SDC_FILE=flow/sdc/qee_slice.sdc \
#   <the slice's flow environment> openroad -exit runs/probes/slice_tree_views.tcl
file mkdir $::env(OUT)
set ::env(CORNERS) $::env(VIEW)
read_db $::env(SOURCE_DB)
source flow/scripts/platform.tcl
set abstract_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set view $::env(OUT)/qee_slice_$::env(VIEW).lib
write_timing_model -library_name qee_slice_$::env(VIEW) -cell_name qee_slice $view
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} {
    error "no register clock arrivals in $::env(SOURCE_DB)"
}
set times {}
dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners $::env(VIEW)] * 1e12}]
}
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts $file [format "/* register clock latency mean %.1f ps, %.1f to %.1f ps, %d registers */" \
    [expr {[dict get $means $::env(VIEW)] * 1e12}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [llength $times]]
puts -nonewline $file $text
close $file
