# The global route stage's steps on a placed top with ideal clocks (clock nets marked special so
# that the router leaves them): with REMOVE=1 the data buffers in the spine between the lower slices
# are removed one by name first, and with WIRE_LIMIT=1 the electrical repair takes its long-wire
# limit from M7. First route with the M8 guard, electrical repair, setup repair, each with an
# incremental route; prints setup after each and the spine's data buffers before and after.
# Usage: DB=<3_place.odb> OUT=<folder> REMOVE=0|1 WIRE_LIMIT=0|1 ITERATIONS=12 THREADS=3
#     <the top's flow environment> openroad -exit runs/probes/top_grt_steps.tcl
read_db $::env(DB)
source flow/scripts/platform.tcl
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]] || [$net getName] eq "ring_clk"} {
        $net setSpecial
    }
}
set_routing_layers -signal M2-M8 -clock M4-M7
foreach {layers adjustment} {M2-M6 0.25 M7 0.10 M8 1.0} {
    set_global_routing_layer_adjustment $layers $adjustment
}
proc spine_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set b [$inst getBBox]
        if {[$b xMin] < 160080 || [$b xMax] > 172010 || [$b yMin] < 106000 || [$b yMax] > 284800} continue
        set m [$inst getMaster]
        if {![string match BUF* [$m getName]] || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
        set clock 0
        foreach it [$inst getITerms] {
            set n [$it getNet]
            if {$n ne "NULL" && ([$n getSigType] eq "CLOCK" || [$n isSpecial])} { set clock 1 }
        }
        if {!$clock} { lappend names [$inst getName] }
    }
    return $names
}
set names [spine_buffers]
puts "spine data buffers before: [llength $names]"
if {$::env(REMOVE) && [llength $names]} {
    set before [llength [$block getInsts]]
    remove_buffers {*}$names
    set after [llength [$block getInsts]]
    puts "removed [expr {$before - $after}] of [llength $names] spine buffers"
    if {$before - $after != [llength $names]} { error "remove_buffers removed [expr {$before - $after}], not [llength $names]" }
}
global_route -congestion_iterations $::env(ITERATIONS) -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $::env(OUT)/congestion_first.rpt
estimate_parasitics -global_routing
puts "FIRST"; report_wns -digits 1; report_tns -digits 1
set opts {}
if {$::env(WIRE_LIMIT)} {
    set_wire_rc -signal -layer M7
    set length [rsz::find_max_wire_length]
    set_level_wire_rc
    set opts [list -max_wire_length [expr {$length * 1e6}]]
    puts "wire limit [expr {$length * 1e6}]"
}
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design {*}$opts
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT)/congestion_design.rpt
estimate_parasitics -global_routing
puts "DESIGN"; report_wns -digits 1; report_tns -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence "vt_swap,sizeup,swap,buffer,clone,split"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT)/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
puts "REPAIR"; report_wns -digits 1; report_tns -digits 1
puts "spine data buffers after: [llength [spine_buffers]]"
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(OUT)/paths.txt
write_guides $::env(OUT)/guides.txt
write_db $::env(OUT)/grt.odb
