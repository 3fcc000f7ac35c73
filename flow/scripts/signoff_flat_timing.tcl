# usage: MODE=func CORNER=SS LIBS="..." TOP_NETLIST=top.v SLICE_NETLIST=slice.v TOP_SPEF=top.spef
#        SLICE_SPEF=slice.spef SDC=flow/sdc/qee_top.sdc RESULT=file sta -exit flow/scripts/signoff_flat_timing.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set result $::env(RESULT)
file delete -force $result

proc fail {text} {
    puts "FLAT FAIL $::mode $::corner: $text"
    exit 1
}

foreach variable {LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
    foreach file $::env($variable) {
        if {![file exists $file]} {
            fail "missing file $file ($variable)"
        }
    }
}

# design
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design qee_top

set slices {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "qee_slice"} {
        lappend slices [get_full_name $inst]
    }
}
if {[llength $slices] != 4} {
    fail "found [llength $slices] instances of qee_slice, not 4"
}

# parasitics
# The SPEF goes in again after the SDC, because a load set after the timer has reduced a net
# is not seen until the net's parasitics are read once more.
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach slice $::slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
}
read_parasitics

# constraints as the top's sign-off reads them in this mode
set sdc_mode $mode
set ::clock_tree_built 1
source $::env(SDC)
read_parasitics

# annotation
# A driver without loads (an unread input bit, a spare macro output) has no parasitics and
# is not counted.
proc loads {name} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq ""} {
        return -1
    }
    set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    foreach port [get_ports -quiet [get_full_name $net]] {
        if {[get_property $port direction] eq "output"} {
            incr count
        }
    }
    return $count
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} $annotation -> none partly]} {
    puts $annotation
    fail "unparsed annotation report"
}
set unannotated {}
foreach name [concat [split $none \n] [split $partly \n]] {
    set name [string trim $name]
    if {$name ne "" && [loads $name] != 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    puts "[llength $unannotated] loaded drivers without full parasitics: [lrange $unannotated 0 19]"
}

# slack
set ps 1e12
set setup_wns [expr {[sta::worst_slack_cmd max] * $ps}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * $ps}]
set hold_wns [expr {[sta::worst_slack_cmd min] * $ps}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * $ps}]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "slack reads '$value'"
    }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained]} {
    puts [join [lrange [split $unconstrained_report \n] 0 20] \n]
} elseif {[string trim $unconstrained_report] ne ""} {
    puts $unconstrained_report
    fail "unparsed check_setup report"
}

# worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
report_checks -path_delay max -digits 1 -fields {slew cap}
report_checks -path_delay min -digits 1

set problems {}
if {$setup_wns < 0} {
    lappend problems [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    lappend problems [format "hold WNS %.1f ps" $hold_wns]
}
if {$unconstrained > 0} {
    lappend problems "$unconstrained unconstrained endpoints"
}
if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] loaded drivers without full parasitics"
}
set file [open $result w]
puts $file [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f unconstrained %d unannotated %d" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained [llength $unannotated]]
close $file
if {[llength $problems]} {
    fail [join $problems {, }]
}
puts [format "FLAT PASS %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $setup_tns $hold_wns]
