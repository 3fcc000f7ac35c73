# Global route of a lone net across slice 0 on a top tree-stage database: every other signal net
# is removed, two buffers are placed at (120, 60.48) in the strip and (120, 304.56) in the row
# channel, and the net between them is routed with the stage's layer adjustments. The guides show
# which layer carries it over the slice. With GUARD set (a layer name), routing goes up to that
# layer with all of its capacity taken away.
# Usage: DB=<database> OUT=<folder> ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 THREADS=3 [GUARD=M8] \
#     openroad -exit runs/probes/top_lone_net.tcl
read_db $::env(DB)
source flow/scripts/platform.tcl
set signal_layers $::env(ROUTING_LAYERS)
if {[info exists ::env(GUARD)]} {
    set signal_layers [lindex [split $signal_layers -] 0]-$::env(GUARD)
}
set_routing_layers -signal $signal_layers -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
if {[info exists ::env(GUARD)]} {
    set_global_routing_layer_adjustment $::env(GUARD) 1.0
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set net [odb::dbNet_create $block probe_net]
foreach {name y pin} {probe_a 60.48 Y probe_b 304.56 A} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu 120.0] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm $pin] connect $net
}
global_route -congestion_iterations 0 -allow_congestion -resistance_aware -verbose
write_guides $::env(OUT)/lone_net_guides.txt

# the net's segments longer than 3 um
set guides [open $::env(OUT)/lone_net_guides.txt]
set inside 0
while {[gets $guides line] >= 0} {
    if {$line eq "probe_net"} {
        set inside 1
    } elseif {$inside && $line eq ")"} {
        break
    } elseif {$inside && [llength $line] == 5} {
        lassign $line x0 y0 x1 y1 layer
        if {$x1 - $x0 > 3000 || $y1 - $y0 > 3000} {
            puts [format "segment %s %.2f %.2f %.2f %.2f" $layer [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
        }
    }
}
close $guides
