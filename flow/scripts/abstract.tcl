set out $::env(LEVEL_DIR)/abstract
file mkdir $out

if {$::env(VIEW) eq "lef"} {
    read_db $::env(SOURCE_DB)
    write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
    exit
}

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
set ::env(CORNERS) $::env(VIEW)
read_db $::env(SOURCE_DB)
source flow/scripts/platform.tcl
set abstract_view 1

# a routed source brings its tree and its extracted wires, a placed one ideal clocks and estimates
if {[info exists ::env(SOURCE_SPEF)] && $::env(SOURCE_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    read_spef -corner $::env(VIEW) $::env(SOURCE_SPEF)
} else {
    read_constraints $::env(SDC_FILE)
    estimate_parasitics -placement
}

set view $out/$::env(LEVEL)_$::env(VIEW).lib
write_timing_model -library_name $::env(LEVEL)_$::env(VIEW) -cell_name $::env(LEVEL) $view

# The view's max_clock_tree_path is the latest register, not the registers' mean that the port
# budgets count from and that the top's tree must meet. A view with a built tree therefore carries
# the mean in a comment, and a placed one, whose clock is ideal, carries none.
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means]} {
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
}
