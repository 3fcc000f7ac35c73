# Runs in a session of its own: in the session that edited the netlist, the timer's endpoint list
# can miss a port whose net the scan stitch changed.
read_db $::env(CHECK_DB)
source flow/scripts/platform.tcl
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# an output port driven by a tie cell
proc tied {pin} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# every endpoint has a required time in some clock's group; a tied output has nothing to time
set groups {asynchronous}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
set endpoints [sta::endpoints]
if {![llength [all_clocks]] || ![llength $endpoints]} {
    error "no clock or no endpoint to check"
}
set unconstrained {}
foreach pin $endpoints {
    set slack 1e30
    foreach group $groups {
        set slack [expr {min($slack, [sta::endpoint_slack $pin $group max])}]
    }
    if {$slack < 1e29} {
        continue
    }
    if {[tied $pin]} {
        puts "constant endpoint [get_full_name $pin]"
        continue
    }
    lappend unconstrained [get_full_name $pin]
}
if {[llength $unconstrained]} {
    puts "unconstrained endpoints: [lrange $unconstrained 0 19]"
    error "[llength $unconstrained] endpoints are unconstrained"
}
