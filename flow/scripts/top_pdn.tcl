set out $::env(LEVEL_DIR)

read_db $out/1_floorplan.odb
source flow/scripts/platform.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# The chain and ring repeaters that the floorplan fixed become dont_touch
# only now, because global_connect passes over dont_touch cells. The placement's
# remove_buffers would take them out otherwise. Their nets are kept as they are
# too, since the timing-driven placement stops on a buffer that it cannot put
# in front of a dont_touch load.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match chain_* [$inst getName]] || [string match ring_rep_* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and the top's mesh
# M9 straps of each rail stand 8 um apart, so that every 16 um bump pad
# covers two of them
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.4 -pitch 16.0 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices offer their supplies as M6 pins
define_pdn_grid -name slices -macro -cells qee_slice -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# fakeram supplies are M4 bars under the M5 straps
define_pdn_grid -name rams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# every supply pin on its net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points
# Each rail has a bump every 50 um, VDD at (25 + 50i, 25 + 50j) um and VSS at
# (50 + 50i, 50 + 50j) um. A bump feeds the M9 straps of its rail that lie
# wholly under its 16 um pad, at the pad's centre and 7 um either side. The
# points of every pad on the die are written in the form of the sign-off
# configuration's [power.sources], so that the list there can be replaced
# when the outline moves.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set sources [open $out/bump_sources.toml w]
puts $sources "\[power.sources\]"
foreach {net first} {VDD 25.0 VSS 50.0} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    ord::dbu_to_microns $value
                }]
            }
        }
    }
    set points {}
    for {set y $first} {$y + 8 <= $die_height} {set y [expr {$y + 50}]} {
        for {set x $first} {$x + 8 <= $die_width} {set x [expr {$x + 50}]} {
            foreach strap [lsort -real -index 0 $straps] {
                lassign $strap x1 y1 x2 y2
                if {$x1 >= $x - 8 && $x2 <= $x + 8 && $y1 <= $y - 8 && $y2 >= $y + 8} {
                    lappend points [join [lmap offset {-7 0 7} {
                        format {["M9", %.2f, %.1f]} [expr {($x1 + $x2) / 2}] [expr {$y + $offset}]
                    }] ", "]
                }
            }
        }
    }
    if {![llength $points]} {
        error "no M9 strap of $net lies under a bump pad"
    }
    puts $sources "$net = \["
    foreach line $points {
        puts $sources "    $line,"
    }
    puts $sources "\]"
}
close $sources

write_db $out/2_pdn.odb
