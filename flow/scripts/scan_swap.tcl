# DFFHQN to the SDFH of its drive and Vt, SE on scan_en, SI left for the stitch
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    # A dont_touch net (a fixed repeater's, at the top) is let go while its flop is rebuilt.
    set nets {}
    set kept {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend kept $net
            }
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    foreach net $kept {
        $net setDoNotTouch 1
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# Only the reset synchronizers' flops may stay out of scan, since no scan flop has an asynchronous reset.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![string match SDFH* $master] && ![string match DFFASRHQN* $master] && ![string match ICG* $master]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
}
