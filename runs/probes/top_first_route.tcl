# First global route of a top tree-stage database with the stage's layer adjustments and the M8
# guard, a few congestion iterations and no repair, with its guides and congestion report written
# for counting (runs/probes/spine_guides.py).
# Usage: DB=<database> OUT=<folder> CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENTS="M2-M6 0.25 M7 0.10 M8 1.0"
#     ITERATIONS=12 THREADS=3 openroad -exit runs/probes/top_first_route.tcl
read_db $::env(DB)
source flow/scripts/platform.tcl
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $::env(ITERATIONS) -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $::env(OUT)/congestion.rpt
write_guides $::env(OUT)/guides.txt
