# First global route of a placed top with every signal net removed but the ring repeaters' own, to
# see where each ring run goes when nothing else competes for the tracks (no congestion iterations).
# Usage: DB=<3_place.odb> OUT=<folder> THREADS=1 <the top's flow environment>
#     openroad -exit runs/probes/top_ring_alone.tcl
read_db $::env(DB)
source flow/scripts/platform.tcl
set_routing_layers -signal M2-M8 -clock M4-M7
foreach {layers adjustment} {M2-M6 0.25 M7 0.10 M8 1.0} { set_global_routing_layer_adjustment $layers $adjustment }
set block [ord::get_db_block]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[string match ring_rep_* [$net getName]]} continue
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}
global_route -congestion_iterations 0 -allow_congestion -resistance_aware
write_guides $::env(OUT)/guides.txt
