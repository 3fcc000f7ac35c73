# Settings of the slice's second ECO round, apart from slice.mk so that a change here redoes that
# round alone (eco2.stamp).

# Vt swaps and sizing on the first round's extraction, which route only the nets of the changed
# cells, since they lose their wires on the way (eco.tcl). Run 48's first round ended at +0.1 ps on
# estimates for its 102 rerouted nets and at -8.9 ps once they were extracted. Its hold margin is
# zero, so that hold buffers come only where a change needs them, and its setup margin 3 ps. It may
# also give an SRAM's clock tap another buffer cell, and an input port that meets logic a buffer
# (eco.tcl). Vt swaps alone left run 64's second round at -3.1 ps at SS on event_data[10], where
# the resizer found no further swap (RSZ-0062) and sizing found 4 cells to size up, on a path
# whose capture clock came 60 ps before its launch. The round may therefore also swap the Vt of
# the clock buffers above the worst registers (ECO_LEAF_TRIM, eco.tcl) and size cells up.
SLICE_ECO2_ENV := ECO_SETUP_MOVES=vt_swap,sizeup SETUP_MARGIN=3 HOLD_MARGIN=0 ECO_TAP_TRIM=1 ECO_LEAF_TRIM=1 ECO_PORT_BUFFERS=1
