# The tree builder would put the slices on the macro tree with the clock gates and balance their
# 340 ps of insertion delay by delaying the top's registers, which spread them from 320 to 790 ps
# at SS. The slices' clock pins leave the tree before it is built. Each is then fed from the clock
# port by a buffer of its own, and delay chains at the root of the register tree and on the lower
# slices' feeds bring every slice's registers to the top registers' mean at SS.

if {$slice_clock_step eq "disconnect"} {
    set slice_clocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "qee_slice"} {
            set iterm [$inst findITerm clk]
            lappend slice_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    if {[llength $slice_clocks] != 8} {
        error "expected four slices, found [expr {[llength $slice_clocks] / 2}]"
    }
    return
}

estimate_parasitics -placement

# insertion delay of the slice at SS, from its timing view
set slice_lib [lsearch -inline -glob $::env(LIB_SS) *qee_slice*]
set view [read [open $slice_lib]]
if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> insertion]} {
    error "$slice_lib gives no max_clock_tree_path for clk"
}
puts [format "slice insertion delay at SS %.1f ps" $insertion]

# own feed of each slice, from a buffer beside the clock port, so that the root net stays short
set slice_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root [lindex $slice_clocks 1]
set port_box [[lindex [$root getBTerms] 0] getBBox]
set feeds {}
foreach {iterm net} $slice_clocks {
    set slice [$iterm getInst]
    set pin_box [$iterm getBBox]
    set name [$slice getName]_clock
    set buffer [odb::dbInst_create $block $slice_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [$port_box xCenter] [expr {[$port_box yMax] + 2000}]
    $buffer setPlacementStatus PLACED
    lappend feeds $slice $buffer
}
global_connect
detailed_placement

# the long feed wires get repeaters, so that their slew stays within the clock limit
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
detailed_placement
estimate_parasitics -placement

# Delay chains of BUFx4 between a net's driver and the given loads, placed at the driver. At SS
# a BUFx4 in such a chain takes about 30 ps.
set chain_step 30.0
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc delay_chain {net loads count prefix x y} {
    set block [ord::get_db_block]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $::chain_master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

proc slice_arrival {slice} {
    set rising [::clock_arrival::at_vertex [lindex [[get_pins $slice/clk] vertices] 0] rise 1]
    return [expr {[dict get $rising clk ss] * 1e12}]
}

# the latest slice sets the register tree's delay
lassign [::clock_arrival::measure clk] name pins means
set register_mean [expr {[dict get $means ss] * 1e12}]
set latest -1e30
foreach {slice buffer} $feeds {
    set latest [expr {max($latest, [slice_arrival [$slice getName]] + $insertion)}]
}
set register_delay [expr {max(0, round(($latest - $register_mean) / $chain_step))}]
set tree_loads {}
foreach load [$root getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [lsearch -exact $feeds $inst] < 0} {
        lappend tree_loads $load
    }
}
delay_chain $root $tree_loads $register_delay clock_root_delay [$port_box xCenter] [expr {[$port_box yMax] + 2000}]
puts [format "register tree delayed by %d buffers for slices up to %.1f ps against a mean of %.1f ps" \
    $register_delay $latest $register_mean]
detailed_placement
estimate_parasitics -placement

# each earlier slice gets a chain of its own ahead of its feed buffer
lassign [::clock_arrival::measure clk] name pins means
set register_mean [expr {[dict get $means ss] * 1e12}]
foreach {slice buffer} $feeds {
    set short [expr {$register_mean - [slice_arrival [$slice getName]] - $insertion}]
    set count [expr {max(0, round($short / $chain_step))}]
    if {$count} {
        delay_chain $root [list [$buffer findITerm A]] $count [$slice getName]_clock_delay \
            [$port_box xCenter] [expr {[$port_box yMax] + 2000}]
    }
}
detailed_placement
estimate_parasitics -placement

lassign [::clock_arrival::measure clk] name pins means
set register_mean [expr {[dict get $means ss] * 1e12}]
foreach {slice buffer} $feeds {
    set pin [slice_arrival [$slice getName]]
    puts [format "%s: clock pin %.1f ps, its registers about %.1f ps against the top's mean of %.1f ps at SS" \
        [$slice getName] $pin [expr {$pin + $insertion}] $register_mean]
}
