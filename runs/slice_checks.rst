Slice: checks of the flow through placement
===========================================

The stages through placement stop on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro and an unconnected supply. Each check
was run once on a bad input, made from a copy of the stage script or the SDC,
and stopped the stage with these lines.

A constraint that matches nothing. Every stage reads the SDC through
``read_constraints``, which turns any warning of the timer into an error. A
copy of the SDC with a false path to the top's ``report_valid``::

    [WARNING STA-0366] port 'report_valid' not found.
    [WARNING STA-0473] no valid objects specified for -to.
    Error: slice_floorplan.tcl, 13 .../nothing.sdc: 2 warnings while reading the constraints

An unconstrained endpoint. ``check_constraints.tcl`` runs after placement in a
session of its own, because the session that stitched the chains missed the
tied output ``event_data[72]`` in its endpoint list. It fails on any endpoint
without a required time in a clock's group, and on a design with no clock or
no endpoint. Outputs driven by a tie cell are listed and passed. A copy of the
SDC with output delays on ``done_*`` and ``event_*`` only::

    constant endpoint event_data[72]
    unconstrained endpoints: {bubble_req[0]} {bubble_req[1]} ...
    Error: check_constraints.tcl, 45 49 endpoints are unconstrained

The check then caught a real miss: the RTL gained the outputs ``bank_hold``,
which the SDC did not yet name::

    unconstrained endpoints: {bank_hold[0]} {bank_hold[1]} {bank_hold[2]}

An illegal macro. ``place_macro`` refuses an overlap (MPL-0041) and a place
outside the core (MPL-0034), and the floorplan script checks the M4 and M5
track grid. The counters macro of bank 0 moved 10 um west::

    Error: offgrid_floorplan.tcl, 87 macro bank_loop\[0\].u_bank.u_counters.u_macro is off the track grid

An unconnected supply. After ``pdngen`` the PDN stage counts supply pins that
are on no net, then runs ``check_power_grid`` on VDD and VSS. A copy that
connects VSS only on instances whose names do not start with b::

    unconnected supply pin bubble_req\[2\]$_SDFF_PN0_/VSS
    Error: floating_pdn.tcl, 43 7622 supply pins are unconnected

``check_power_grid`` failed alone on the first grid, whose bottom rail had no
vias (PSM-0069, in the record of the outline).

``signoff run --early`` on the placed slice passes lock, placement (taps),
exceptions, constrained and sdc in both modes.
