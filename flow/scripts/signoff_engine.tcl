# usage: SLICE_RESULT=... TOP_RESULT=... SLICE_VIEW=build/qee_slice/abstract/qee_slice_ss.lib
#        SLICE_REPORT=build/signoff/slice/report.json TOP_REPORT=build/signoff/top/report.json
#        tclsh flow/scripts/signoff_engine.tcl
package require json

set failed 0

proc fail {text} {
    puts "ENGINE FAIL: $text"
    exit 1
}

proc item {name ok text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failed
    }
}

proc read_file {path} {
    if {![file exists $path]} {
        fail "missing file $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc read_figures {path} {
    set figures [dict create]
    foreach line [split [read_file $path] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            fail "$path: unparsed line '$line'"
        }
        dict set figures {*}$line
    }
    return $figures
}

proc figure {figures name path} {
    if {![dict exists $figures $name]} {
        fail "$path gives no $name"
    }
    return [dict get $figures $name]
}

set slice [read_figures $::env(SLICE_RESULT)]
set top [read_figures $::env(TOP_RESULT)]
set slices 4

# Vt mix of the whole engine
set cells [expr {$slices * [figure $slice cells $::env(SLICE_RESULT)] + [figure $top cells $::env(TOP_RESULT)]}]
set slvt [expr {$slices * [figure $slice slvt_cells $::env(SLICE_RESULT)] + [figure $top slvt_cells $::env(TOP_RESULT)]}]
set share [expr {100.0 * $slvt / $cells}]
item vt/slvt [expr {$share <= 28.0}] [format "%d of %d cells SLVT (%.1f%%), at most 28%%" $slvt $cells $share]

# clock trees
foreach {name figures path} [list qee_slice $slice $::env(SLICE_RESULT) qee_top $top $::env(TOP_RESULT)] {
    foreach clock {clk ring_clk} {
        if {![dict exists $figures ${clock}_registers]} {
            continue
        }
        puts [format "%s %s: insertion delay %.1f ps mean (%.1f to %.1f) over %d registers, skew %.1f ps" \
            $name $clock [figure $figures ${clock}_latency_mean_ps $path] [figure $figures ${clock}_latency_min_ps $path] \
            [figure $figures ${clock}_latency_max_ps $path] [figure $figures ${clock}_registers $path] \
            [figure $figures ${clock}_skew_ps $path]]
    }
}

# slice insertion delay against the top's tree
# The top's tree brings clk to each slice's pin early by what the slice's registers should take,
# so that they are clocked with the top's own. The slice must take that within 30 ps, the window
# in which the sign-off command holds each level's registers on port paths to their mean.
set view [read_file $::env(SLICE_VIEW)]
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $view -> view_latency]} {
    fail "$::env(SLICE_VIEW) gives no max_clock_tree_path"
}
set inside [figure $slice clk_latency_mean_ps $::env(SLICE_RESULT)]
set top_mean [figure $top clk_latency_mean_ps $::env(TOP_RESULT)]
puts [format "slice view: max_clock_tree_path %.1f ps at SS" $view_latency]
for {set index 0} {$index < $slices} {incr index} {
    set pin [figure $top u_slice${index}_clock_pin_ps $::env(TOP_RESULT)]
    set budget [expr {$top_mean - $pin}]
    item insertion/u_slice$index [expr {abs($inside - $budget) <= 30.0}] \
        [format "slice registers take %.1f ps, the top's tree leaves %.1f ps (%.1f ps at the pin, %.1f ps at the top's registers)" \
            $inside $budget $pin $top_mean]
}

# static drop of both levels added
# Each level's own share (0.5% in the slice, 1.5% in the top) is judged by its sign-off run.
set total 0.0
foreach {name path share} [list qee_slice $::env(SLICE_REPORT) 0.5 qee_top $::env(TOP_REPORT) 1.5] {
    set report [json::json2dict [read_file $path]]
    if {[dict exists $report figures ir_drop_pct]} {
        set drop [dict get $report figures ir_drop_pct]
    } elseif {[dict exists $report checks ir figures ir_drop_pct value]} {
        set drop [dict get $report checks ir figures ir_drop_pct value]
    } else {
        fail "$path gives no ir_drop_pct"
    }
    if {![string is double -strict $drop]} {
        fail "$path gives ir_drop_pct '$drop'"
    }
    set status [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "missing"}]
    puts [format "%s: worst static drop %.3f%%, share %.1f%%, ir check %s" $name $drop $share $status]
    set total [expr {$total + $drop}]
}
item ir/total [expr {$total <= 2.0}] [format "%.3f%% of the supply for both levels, at most 2%%" $total]

if {$failed} {
    puts "ENGINE FAIL: $failed items failed"
    exit 1
}
puts "ENGINE PASS"
