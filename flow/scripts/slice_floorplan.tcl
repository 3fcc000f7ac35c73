set out $::env(LEVEL_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# the Liberty views come after the link
suppress_message ORD 2011
read_verilog $out/synth.v
link_design $::env(LEVEL)
source flow/scripts/platform.tcl
read_constraints $::env(SDC_FILE)

# outline
# 1.4:1 portrait at 53% utilization; the width is a whole number of sites and of M5 tracks
set width 147.744
set height 206.82
# the core stops two rows short of the south and north edges, where the outer rails need room for their vias to M5
set margin 0.54
set core_bottom $margin
set core_top [expr {$height - $margin}]
initialize_floorplan -site $::env(SITE) -die_area "0 0 $width $height" -core_area "0 $core_bottom $width $core_top"
source $::env(PLATFORM_TRACKS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# macros
# The banks fill two columns from the north edge down, and the lowest row from the west, so that the
# shared logic keeps the south strip and the east of the lowest row, next to the pins. A bank is its
# limits macro (MY) and its counters macro (R0), with their pin edges facing the bank's channel.
# Macros sit on the M4 and M5 track grid, so that their pins meet M4 tracks.
set grid 0.048
proc on_grid_below {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc on_grid_above {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {bank_loop\\?\[(\d+)\\?\].*u_(counters|limits)} [$inst getName] -> bank role]} {
        error "macro [$inst getName] belongs to no bank"
    }
    dict set macros $bank $role $inst
}
dict for {bank roles} $macros {
    if {[dict size $roles] != 2} {
        error "bank $bank has [dict size $roles] of its two macros"
    }
}

set master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set middle [expr {$width / 2}]

set column_x {}
lappend column_x [list 0.0 [on_grid_below [expr {$middle - $macro_width}] $grid]]
lappend column_x [list [on_grid_above $middle $grid] [on_grid_below [expr {$width - $macro_width}] $grid]]
set top_y [on_grid_below [expr {$core_top - $macro_height}] $grid]

# Abutted, the first read data pin at the south end of an upper SRAM stood closer to the lower
# SRAM's shapes than M4 spacing allows, which no router pass can clear. The rows keep a gap.
set row_gap 0.48

dict for {bank roles} $macros {
    lassign [lindex $column_x [expr {$bank % 2}]] limits_x counters_x
    set y [expr {$top_y - ($bank / 2) * ($macro_height + $row_gap)}]
    place_macro -macro_name [[dict get $roles limits] getName] -location "$limits_x $y" -orientation MY
    place_macro -macro_name [[dict get $roles counters] getName] -location "$counters_x $y" -orientation R0
}

# macro legality
# place_macro itself refuses an overlap or a place outside the core, which leaves the grid
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] % [ord::microns_to_dbu $grid] || [$box yMin] % [ord::microns_to_dbu $grid]} {
        error "macro [$inst getName] is off the track grid"
    }
    $inst setPlacementStatus FIRM
}

# rows and taps
# Rows stop 2 um short of every macro. Taps go into every row, short ones beside macros included.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 2 -halo_width_y 2

# pins
# The pins take the east half of the south edge, next to the spine when the slice is placed R0;
# the copies placed MY show them on the west half, again next to the spine. They are kept in this
# order, grouped by function, from the spine outwards.
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set pin_order {}
foreach pattern {clk rst_n scan_en scan_mode scan_in* scan_out* tick_count* req_* {bubble[[]*} drain_bubble* bubble_req* write_demand*
                 done_* event_* probe_valid probe_bank* probe_index* probe_done probe_event probe_rearm*
                 cfg_in_* cfg_out_*} {
    lappend pin_order {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
}
if {[llength $pin_order] != [llength $ports] || [llength [lsort -unique $pin_order]] != [llength $ports]} {
    error "pin order holds [llength $pin_order] of [llength $ports] ports"
}
set pins_start [expr {round($middle + 2)}]
set pins_end [expr {round($width - 2)}]
set_io_pin_constraint -pin_names [lreverse $pin_order] -region bottom:$pins_start-$pins_end -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $out/1_floorplan.odb
