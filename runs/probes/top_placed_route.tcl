# First global route of a placed top, before its clock tree: the clock nets are marked special so that
# the router leaves them, M2 to M8 with the M8 guard at no capacity and the global route stage's
# adjustments, a few congestion iterations, no repair; guides for runs/probes/spine_guides.py.
# Usage: DB=<3_place.odb> OUT=<folder> ITERATIONS=12 THREADS=3 <the top's flow environment>
#     openroad -exit runs/probes/top_placed_route.tcl
read_db $::env(DB)
source flow/scripts/platform.tcl
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]] || [$net getName] eq "ring_clk"} {
        $net setSpecial
    }
}
set_routing_layers -signal M2-M8 -clock M4-M7
foreach {layers adjustment} {M2-M6 0.25 M7 0.10 M8 1.0} {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $::env(ITERATIONS) -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $::env(OUT)/congestion.rpt
write_guides $::env(OUT)/guides.txt
