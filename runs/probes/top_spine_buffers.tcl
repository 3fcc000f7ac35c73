# Global route of a tree-stage top after remove_buffers on the data buffers of the spine's middle
# (y 100-290 um). The command removed every buffer that it could from the design, not only the
# listed ones (12,124 on top run 67's tree, RSZ-0026), so the route is that of the tree without the
# repair's buffers.
# Usage: DB=<database> OUT=<folder> SDC_FILE=flow/sdc/qee_top.sdc LEVEL=qee_top LEVEL_DIR=<folder> CLOCK_LAYERS=M4-M7
#     LAYER_ADJUSTMENTS="M2-M6 0.25 M7 0.10 M8 1.0" ITERATIONS=12 THREADS=4 openroad -exit runs/probes/top_spine_buffers.tcl
read_db $::env(DB)
source flow/scripts/platform.tcl
read_constraints $::env(SDC_FILE)
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M8 1.0
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
set doomed {}
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {![string match BUF* [$m getName]] || [$inst isDoNotTouch]} continue
    set b [$inst getBBox]
    if {[$b xMin] < 160080 || [$b xMax] > 172010 || [$b yMin] < 100000 || [$b yMax] > 290000} continue
    set clock 0
    foreach it [$inst getITerms] { set n [$it getNet]; if {$n ne "NULL" && [$n getSigType] eq "CLOCK"} {set clock 1} }
    if {$clock} continue
    lappend doomed [get_cells [$inst getName]]
}
puts "spine middle buffers: [llength $doomed]"
remove_buffers $doomed
global_route -congestion_iterations $::env(ITERATIONS) -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $::env(OUT)/congestion.rpt
write_guides $::env(OUT)/guides.txt
