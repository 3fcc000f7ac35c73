# The flops of a clock are ordered along a serpentine over the die in bands 10 um tall, and the order
# is cut into that clock's chains of equal length.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10]
set chain_limit 1000

# chains of each clock, from "clk 0 1 2 ring_clk 3"; a clock named alone takes every scan_in port
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
    incr ports
}
set chains_of [dict create]
foreach word $::env(SCAN_CHAINS) {
    if {[string is integer $word]} {
        dict lappend chains_of $clock $word
    } else {
        set clock $word
        dict set chains_of $clock {}
    }
}
if {[dict size $chains_of] == 1 && ![llength [dict get $chains_of $clock]]} {
    for {set chain 0} {$chain < $ports} {incr chain} {
        dict lappend chains_of $clock $chain
    }
}
set assigned [concat {*}[dict values $chains_of]]
if {[llength $assigned] != [llength [lsort -unique $assigned]]} {
    error "a chain is named twice in {$::env(SCAN_CHAINS)}"
}
for {set chain 0} {$chain < $ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$chain ni $assigned && ($net eq "NULL" || ![llength [$net getITerms]])} {
        error "scan_in\[$chain\] is neither stitched here nor wired to a block"
    }
}

# the clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# scan flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
        error "scan flop [$inst getName] is clocked by '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops_of $clock [list $row $along $inst]
}

set report [open $::env(LEVEL_DIR)/scan_chains.txt w]
dict for {clock chains} $chains_of {
    if {![dict exists $flops_of $clock]} {
        error "clock $clock has chains but no scan flops"
    }
    set flops {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops_of $clock]]] {
        lappend flops [lindex $entry 2]
    }
    set count [llength $flops]
    set chain_count [llength $chains]
    set first 0
    foreach chain $chains {
        set last [expr {$first + ($count - $first) / $chain_count - 1}]
        incr chain_count -1
        set members [lrange $flops $first $last]
        set first [expr {$last + 1}]

        # With SCAN_RETURN set, a chain runs out over every other flop and back
        # over the rest, so that it ends beside its start and its scan_in and
        # scan_out nets run to one place.
        if {[info exists ::env(SCAN_RETURN)] && $::env(SCAN_RETURN)} {
            set outward {}
            set inward {}
            foreach {first_flop second_flop} $members {
                lappend outward $first_flop
                if {$second_flop ne ""} {
                    lappend inward $second_flop
                }
            }
            set members [concat $outward [lreverse $inward]]
        }

        # a chain never ends on a synchronizer's first stage
        set index [expr {[llength $members] - 1}]
        while {$index > 0 && [regexp {(^|\.)stage1(\[|\$|$)} [string map {\\ {}} [[lindex $members $index] getName]]]} {
            incr index -1
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        # scan_in, through every SI, to scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "chain $chain has no scan_in or scan_out port"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach flop $members {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            if {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
                set tie [[lindex [$old_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $net

        set length [llength $members]
        puts $report "chain $chain clock $clock length $length in scan_in\[$chain\] out scan_out\[$chain\]"
        foreach flop $members {
            puts $report "  [string map {\\ {}} [$flop getName]]"
        }
        puts "scan chain $chain: $length flops on $clock"
        if {$length > $chain_limit} {
            utl::warn FLW 1 "scan chain $chain holds $length flops, over the limit of $chain_limit"
        }
    }
}
close $report
