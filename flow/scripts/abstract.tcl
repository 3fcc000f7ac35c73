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

write_timing_model -library_name $::env(LEVEL)_$::env(VIEW) -cell_name $::env(LEVEL) $out/$::env(LEVEL)_$::env(VIEW).lib
