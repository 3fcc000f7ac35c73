# usage: LIBS="..." MODELS=build/signoff/checks/models/cells.v yosys -c flow/scripts/signoff_cell_models.tcl
set models $::env(MODELS)
file mkdir [file dirname $models]

# functional models from Liberty
foreach lib $::env(LIBS) {
    if {![file exists $lib]} {
        error "no Liberty file $lib"
    }
    yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $models

# clock gates
# read_liberty leaves out clock_gating_integrated_cell, so each ICG gets a latch on the low phase,
# as its statetable gives it.
set gates {}
foreach lib $::env(LIBS) {
    if {[string match *.gz $lib]} {
        set text [exec gzip -dc $lib]
    } else {
        set file [open $lib]
        set text [read $file]
        close $file
    }
    set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $starts [expr {2 * $index}]] first
        lassign [lindex $starts [expr {2 * $index + 1}]] name_first name_last
        set cell [string range $text $name_first $name_last]
        if {$index + 1 < $count} {
            set last [lindex $starts [expr {2 * $index + 2}] 0]
        } else {
            set last end
        }
        set body [string range $text $first $last]
        if {![regexp {clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $body -> kind]} {
            continue
        }
        if {$kind ne "latch_posedge_precontrol"} {
            error "$cell in $lib is a $kind clock gate, which has no model here"
        }
        foreach pin {CLK ENA SE GCLK} {
            if {![regexp "pin \\($pin\\)" $body]} {
                error "$cell in $lib has no pin $pin"
            }
        }
        lappend gates $cell
    }
}
if {![llength $gates]} {
    error "no clock gate found in $::env(LIBS)"
}

set file [open $models a]
foreach cell [lsort -unique $gates] {
    puts $file "module $cell (GCLK, CLK, ENA, SE);"
    puts $file "  output GCLK;"
    puts $file "  input CLK;"
    puts $file "  input ENA;"
    puts $file "  input SE;"
    puts $file "  reg enable;"
    puts $file "  always @(*)"
    puts $file "    if (!CLK)"
    puts $file "      enable = ENA | SE;"
    puts $file "  assign GCLK = CLK & enable;"
    puts $file "endmodule"
}
close $file
puts "[llength [lsort -unique $gates]] clock gate models added to $models"
