set_thread_count $::env(THREADS)

# kit noise: arcs from output pins in the SIMPLE views, extra non-unate XOR arcs in the FF RVT view,
# and the macro views that both corners share
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# corners
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
    # the fakeram views are typical only; the SDC derates them
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# parasitic estimates
# The platform gives clock wires 51 ohm/um; a tree routed on M5 sees about 19.
# At the top every long vertical run between the strip and the upper slices crosses a lower slice
# or the spine, and over a slice M7 is the only signal layer. The platform's signal resistance,
# 2.6 times M7's, had the repair buffer those runs every 178 um and for slew, and legalization put
# the buffers in the spine, whose vertical tracks the nets of its buffers then filled (top run 67:
# 851 buffers there, 905 gcells of overflow beside it). Vertical wires of the top therefore take
# M7's resistance, and every wire keeps the platform's signal capacitance.
proc set_level_wire_rc {} {
    source $::env(PLATFORM_RC)
    set_wire_rc -clock -layer M5
    if {$::env(LEVEL) ne "qee_top"} {
        return
    }
    set rc_file [open $::env(PLATFORM_RC)]
    set rc_text [read $rc_file]
    close $rc_file
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $rc_text -> signal_r signal_c]
            || ![regexp -line {^set_layer_rc -layer M7 -resistance (\S+) } $rc_text -> m7_r]} {
        error "$::env(PLATFORM_RC): no signal or M7 wire values"
    }
    set_wire_rc -signal -h_resistance $signal_r -h_capacitance $signal_c -v_resistance $m7_r -v_capacitance $signal_c
}
set_level_wire_rc

set_dont_use $::env(DONT_USE)

# Hold repair in the slice may use the kit's HB delay cells, which DONT_USE bars from the rest of
# the flow: on slice run 36's placement they met the same margin with 118 cells where BUFx2 took
# 184. The top keeps to the buffers. There, with setup already short on the port and merger paths,
# the repair after the tree put pairs of HB4xp67 on register paths (242 ps at SS) and one on
# report_ready (156 ps), and setup fell by up to 135 ps (top run 43).
proc repair_hold {margin} {
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    if {$::env(LEVEL) eq "qee_slice"} {
        unset_dont_use $delay_cells
    }
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

# Warnings while the SDC is read are errors, so that a constraint that matches nothing stops the flow.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $log]
    if {$warnings} {
        error "$file: $warnings warnings while reading the constraints"
    }
}
