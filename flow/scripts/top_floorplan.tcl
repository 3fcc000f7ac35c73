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

set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# outline
# Two rows of two slices over a strip of 92 um for the top's own logic and
# macros, with a 12 um spine between the columns and a 12 um channel between
# the rows. The height follows from the slice, the width from the 1.6:1
# ratio, and the side margins take what is left.
set slice_master [[ord::get_db] findMaster qee_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set gap 12.0
set strip 92.0
set north 10.0
set height [expr {2 * $slice_height + $gap + $strip + $north}]
# a width of whole 2.7 um steps keeps 1.6 times it on whole rows
set width [expr {ceil($height / 1.6 / 2.7) * 2.7}]
set height [expr {1.6 * $width}]
set side [expr {($width - 2 * $slice_width - $gap) / 2}]
if {$side < 2} {
    error "a slice of $slice_width x $slice_height um leaves no side margin on a die $width um wide"
}

set inset 1.08
set core_left $inset
set core_bottom $inset
set core_right [expr {$width - $inset}]
set core_top [expr {$height - $inset}]
initialize_floorplan -site $::env(SITE) -die_area "0 0 $width $height" \
    -core_area "$core_left $core_bottom $core_right $core_top"
source $::env(PLATFORM_TRACKS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# slices
# The left column is placed R0 and the right column MY, so that the pin
# cluster on each slice's south edge faces the spine. The configuration chain
# runs up the left column and down the right one.
# place_macro moves a macro onto the track grid by up to half a track, so the
# right column aims 50 nm inside the spine's limit
set row_y [list $strip [expr {$strip + $slice_height + $gap}]]
set column_x [list $side [expr {$side + $slice_width + $gap - 0.05}]]
foreach {name column row orient} {
    u_slice0 0 0 R0
    u_slice1 0 1 R0
    u_slice2 1 1 MY
    u_slice3 1 0 MY
} {
    place_macro -macro_name $name -orientation $orient \
        -location [list [lindex $column_x $column] [lindex $row_y $row]]
}
set spine_center [expr {$width / 2}]

# strip macros
set wheel_macros {}
set queue_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend wheel_macros [$inst getName] }
        fakeram_256x128 { lappend queue_macros [$inst getName] }
    }
}
if {[llength $wheel_macros] != 4 || [llength $queue_macros] != 1} {
    error "expected four wheel macros and one report queue macro, found '$wheel_macros' and '$queue_macros'"
}
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

# The wheel's macros stand in two stacked pairs, west of the hub, with their
# pin edges facing the wheel logic between them.
set hub_half 24.0
set wheel_channel 15.0
set wheel_east [expr {$spine_center - $hub_half}]
set wheel_west [expr {$wheel_east - 2 * $ram_width - $wheel_channel}]
set wheel_places [list \
    $wheel_west $core_bottom MY \
    $wheel_west [expr {$core_bottom + $ram_height}] MY \
    [expr {$wheel_east - $ram_width}] $core_bottom R0 \
    [expr {$wheel_east - $ram_width}] [expr {$core_bottom + $ram_height}] R0]
foreach name [lsort -dictionary $wheel_macros] {x y orient} $wheel_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# The report queue stands between the reorder buffer and the output stage,
# its pins facing east to the output stage. Writes reach it over the macro.
set output_width 40.0
set queue_x [expr {$core_right - $output_width - $ram_width}]
place_macro -macro_name [lindex $queue_macros 0] -location [list $queue_x $core_bottom] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows and taps
# rows stop 2 um short of every macro
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 2 -halo_width_y 2

# slice chains
# chain c of slice s is chain 12s+c of the top, straight from the top's ports
set slice_chains 12
foreach slice {0 1 2 3} {
    set inst [$block findInst u_slice$slice]
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
        set top_chain [expr {$slice_chains * $slice + $chain}]
        foreach way {scan_in scan_out} {
            set port [$block findBTerm "$way\[$top_chain\]"]
            set pin [$inst findITerm "$way\[$chain\]"]
            if {$port eq "NULL" || $pin eq "NULL" || [$port getNet] eq "NULL" || [$port getNet] ne [$pin getNet]} {
                error "$way\[$top_chain\] does not reach u_slice$slice/$way\[$chain\]"
            }
        }
    }
}

# spine and channel
# The spine and the row channel carry the nets between the hub and the slices,
# so they are kept from the global placer and left to repair buffers. No unit
# gets a region or a dense blockage: the detailed placer keeps every cell out
# of those that is not their member, repair buffers included.
set spine_left [expr {$side + $slice_width}]
set spine_right [expr {$spine_left + $gap}]
set channel_bottom [expr {$strip + $slice_height}]
set channel_top [expr {$channel_bottom + $gap}]
create_blockage -region [list $spine_left $strip $spine_right [expr {$height - $north}]] -soft
create_blockage -region [list $side $channel_bottom $spine_left $channel_top] -soft
create_blockage -region [list $spine_right $channel_bottom [expr {$width - $side}] $channel_top] -soft

# tick pipeline
# The tick is captured beside its pin at the north edge and its middle stage
# stands in the spine at the row channel. Both flops are fixed here, so they
# become scan flops now: the scan swap before placement rebuilds every plain
# flop and would drop their places.
proc fix_flop {name x y} {
    set block [ord::get_db_block]
    set inst "NULL"
    foreach candidate [$block getInsts] {
        if {[string first "$name\$" [$candidate getName]] == 0} {
            set inst $candidate
        }
    }
    if {$inst eq "NULL" || ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        error "no plain flop $name to fix"
    }
    set full_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $full_name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]

    # first free site of the row at y, from x eastwards
    set width [[$flop getMaster] getWidth]
    set target_x [ord::microns_to_dbu $x]
    set target_y [ord::microns_to_dbu $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$target_y < [$box yMin] || $target_y >= [$box yMax] || $target_x < [$box xMin] || $target_x >= [$box xMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + ($target_x - [$box xMin]) / $site * $site}]
        while {$left + $width <= [$box xMax]} {
            set taken 0
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {$other ne $flop && [$other isPlaced] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
                        && [$other_box xMin] < $left + $width && [$other_box xMax] > $left} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                $flop setOrient [$row getOrient]
                $flop setLocation $left [$box yMin]
                $flop setPlacementStatus FIRM
                return
            }
            incr left $site
        }
    }
    error "no free site for $name near ($x, $y)"
}
fix_flop u_wheel.tick_capture [expr {$spine_center - 4}] [expr {$core_top - 2}]
fix_flop u_wheel.tick_middle [expr {$spine_left + 3}] [expr {$channel_bottom + $gap / 2}]

# repeaters over the slices
# Over a slice M7 is the only signal layer, and it runs north-south, so a net
# can cross a slice only straight up or down, and only where no buffer stands
# in its way. A repair buffer on such a net has no place over the slice and is
# legalized into the spine, whose vertical tracks the net then takes (top run
# 67: 905 gcells of overflow beside the spine after the tree). The
# configuration chain between the slices of a column and the ring pins' nets
# therefore get fixed repeaters at each end of their run over a slice, in the
# rows beside the pins that they serve: the strip's top rows under a lower
# slice, the row channel, and the north band. The power grid stage makes the
# repeaters and their nets dont_touch, so that the repair leaves the runs
# between them alone. The chain's repeaters stood in the spine up to run 67,
# and took 66 nets of its tracks.
set channel_band [list [expr {$channel_bottom + 0.3}] [expr {$channel_top - 0.3}]]
set strip_band [list [expr {$strip - 6.5}] [expr {$strip - 0.3}]]
set north_band [list [expr {$channel_top + $slice_height + 0.3}] [expr {$core_top - 0.3}]]

# cells already placed (taps, fixed flops), which the repeaters keep clear of
set placed_cells {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend placed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc place_in_box {inst left bottom right top} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    lassign [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}] left bottom right top
    # only the cells that reach into the box, with a margin of a micron, can be in the way
    set margin [ord::microns_to_dbu 1]
    set near {}
    foreach taken $::placed_cells {
        lassign $taken x0 y0 x1 y1
        if {$x1 > $left - $margin && $x0 < $right + $margin && $y1 > $bottom && $y0 < $top} {
            lappend near $taken
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + max(0, ($left - [$box xMin] + $site - 1) / $site) * $site}]
        while {$x + $width <= min($right, [$box xMax])} {
            # one free site either side keeps the pins reachable
            set clear 1
            foreach taken $near {
                lassign $taken x0 y0 x1 y1
                if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $x + $width + $site && $x1 > $x - $site} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                lappend ::placed_cells [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
                return
            }
            incr x $site
        }
    }
    error "no free site for [$inst getName] in ([ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom])\
        ([ord::dbu_to_microns $right] [ord::dbu_to_microns $top])"
}

# a repeater in the given band, within 6 um of x or the given reach
set repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc place_repeater {inst x band {reach 6}} {
    place_in_box $inst [expr {$x - $reach}] [lindex $band 0] [expr {$x + $reach}] [lindex $band 1]
}

# the band beside a slice pin: the strip under a lower slice, the row channel under an upper one
proc pin_band {iterm} {
    set box [$iterm getBBox]
    if {[microns [$box yMin]] < $::channel_bottom} {
        return $::strip_band
    }
    return $::channel_band
}

# configuration chain: u_slice0 to u_slice1 up the left column, u_slice2 to
# u_slice3 down the right one, between pins on the slices' south edges; the
# first repeater stands beside the source pin, the second beside the load pin
foreach {from to} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set source [$block findInst $from]
    set sink [$block findInst $to]
    set pins {}
    foreach iterm [$source getITerms] {
        if {[string match cfg_out_* [[$iterm getMTerm] getName]]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    foreach pin [lsort -dictionary $pins] {
        set iterm [$source findITerm $pin]
        set load [$sink findITerm [string map {cfg_out_ cfg_in_} $pin]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$load getNet] ne $net || [llength [$net getITerms]] != 2} {
            error "$from/$pin does not drive $to alone"
        }
        set name chain_[string map {[ _ ] {}} $from$pin]
        $load disconnect
        foreach step {0 1} beside [list $iterm $load] {
            set buffer [odb::dbInst_create $block $repeater ${name}_$step]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_${step}_net]
            [$buffer findITerm Y] connect $net
            set box [$beside getBBox]
            place_repeater $buffer [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [pin_band $beside]
        }
        $load connect $net
    }
}

# pins
# Descriptor pins on the west edge beside the strip, report pins at the east
# end of the south edge, ring and tick on the north edge, clock and reset at
# the south centre, scan on the west part of the south edge. The upper slices'
# chains (12 to 35) leave by the west edge at the row channel instead, because
# from the south edge their scan_in nets reach about 400 um to the slices'
# pins, too far for half the clock period. Buses keep bit order.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}
set upper_scan {}
set lower_scan {scan_en scan_mode}
foreach way {scan_in scan_out} {
    for {set chain 0} {[llength [get_ports -quiet "$way\[$chain\]"]]} {incr chain} {
        if {$chain >= $slice_chains && $chain < 3 * $slice_chains} {
            lappend upper_scan "$way\[$chain\]"
        } else {
            lappend lower_scan "$way\[$chain\]"
        }
    }
}
foreach {patterns edge from to} [list \
    {desc_valid desc_data[*] desc_ready} left 8 88 \
    {report_valid report_data[*] report_ready} bottom [expr {$queue_x + $ram_width + 1}] [expr {$width - 4}] \
    {clk rst_n} bottom [expr {$spine_center - 3}] [expr {$spine_center + 3}] \
    $lower_scan bottom 6 [expr {$wheel_west - 4}] \
    $upper_scan left [expr {$channel_bottom + 1}] [expr {$channel_top - 1}] \
    {ring_clk ring_rst_n ring_in_valid ring_in_data[*] tick} top [expr {$spine_center - 50}] [expr {$spine_center - 2}] \
    {ring_out_valid ring_out_data[*]} top [expr {$spine_center + 2}] [expr {$spine_center + 50}]] {
    set region [format "%s:%.2f-%.2f" $edge $from $to]
    set_io_pin_constraint -pin_names [ports $patterns] -region $region -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ring repeaters
# The ring pins stand on the north edge over the upper slices, and the ring
# node at the hub. Each ring data, valid and reset net gets a repeater beside
# its pin in the north band, one in the row channel and one in the strip's top
# rows, the last two 15 um or more from the spine, west of it for the inputs
# and east of it for the outputs, so that the net runs straight over the upper
# and the lower slice on M7 and reaches the hub through the strip. With the
# lower two beside the spine, the router took the run to the hub down the
# spine. The ring's budgets are 5 ns, so the runs of about 215 um between the
# repeaters need no repair.
# Packed into 12 um beside the spine, half of run 74's lower repeaters' nets
# went up the spine in the first global route, though alone each went
# straight up M7, so each net's run has a column of its own, 1.2 um from the
# next, going away from the spine.
set run_index [dict create west 0 east 0]
foreach port [ports {ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}] {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
        set run_x [expr {$spine_left - 15 - 1.2 * [dict get $run_index west]}]
        dict incr run_index west
    } else {
        set run_x [expr {$spine_right + 15 + 1.2 * [dict get $run_index east]}]
        dict incr run_index east
    }
    set name ring_rep_[string map {[ _ ] {}} $port]
    set net [$bterm getNet]
    set steps [list $north_band $x 6 $channel_band $run_x 0.6 $strip_band $run_x 0.6]
    if {[$bterm getIoType] eq "INPUT"} {
        # pin, north band, row channel, strip, loads
        set loads [$net getITerms]
        foreach iterm $loads {
            $iterm disconnect
        }
    } else {
        # driver, strip, row channel, north band, pin
        set steps [list $strip_band $run_x 0.6 $channel_band $run_x 0.6 $north_band $x 6]
        $bterm disconnect
    }
    set step 0
    foreach {band place_x reach} $steps {
        set buffer [odb::dbInst_create $block $repeater ${name}_$step]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_${step}_net]
        [$buffer findITerm Y] connect $net
        place_repeater $buffer $place_x $band $reach
        incr step
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $loads {
            $iterm connect $net
        }
    } else {
        $bterm connect $net
    }
}

write_db $out/1_floorplan.odb
