# usage: LEVEL=qee_slice MODE=func CORNER=SS LIBS="..." NETLIST=final.v SPEF=SS.spef SDC=flow/sdc/qee_slice.sdc
#        LIMIT_PS=60 RESULT=file sta -exit flow/scripts/signoff_clock_slew.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set limit $::env(LIMIT_PS)
set result $::env(RESULT)
file delete -force $result

proc fail {text} {
    puts "CLOCK SLEW FAIL $::level $::mode $::corner: $text"
    exit 1
}

foreach variable {LIBS NETLIST SPEF SDC} {
    foreach file $::env($variable) {
        if {![file exists $file]} {
            fail "missing file $file ($variable)"
        }
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# The SPEF goes in again after the SDC, because a load set after the timer has reduced a net is
# not seen until the net's parasitics are read once more.
read_spef $::env(SPEF)
set sdc_mode $mode
set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)

# every pin of the clock network: the port, the tree's buffers, the gates and the clock pins
set_cmd_units -time ps
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
}

# a tree without a gated branch or a register pin was not traced
set register_pins 0
foreach pin [all_registers -clock_pins] {
    if {[sta::is_clock $pin]} {
        incr register_pins
    }
}
if {$pins == 0 || $register_pins == 0} {
    fail "no clock network traced ($pins pins, $register_pins register clock pins)"
}

set file [open $result w]
puts $file [format "pins %d register_pins %d worst_ps %.1f worst_pin %s over %d" $pins $register_pins $worst \
    $worst_pin [llength $over]]
foreach line $over {
    puts $file "over $line"
}
close $file
puts [format "%s %s %s: %d clock pins (%d register clock pins), worst slew %.1f ps at %s, limit %s ps" \
    $level $mode $corner $pins $register_pins $worst $worst_pin $limit]
if {[llength $over]} {
    foreach line [lrange $over 0 19] {
        puts "  over $line"
    }
    fail "[llength $over] clock pins over $limit ps"
}
puts "CLOCK SLEW PASS $level $mode $corner"
