Slice: outline and macro placement
==================================

The outline is sized so that cells, taps and macros fill 53% of the core, at
1.4:1 portrait. The core stops 0.54 um (two rows) short of the south and north
edges, where the outermost rails need room for their vias to the M5 straps; a
first grid with the core on the die edge left the bottom VSS rail unconnected::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (154.224um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The width is a whole number of sites (0.054 um) and of M5 tracks (0.048 um),
the height a whole number of rows (0.27 um).

The first placements were of the four-bank RTL, with the banks in two rows of
two. Synthesis moved to three banks (six macros), and the floorplan script now
fills two columns from the north edge down and the lowest row from the west,
so that the shared logic keeps the south strip and the east of the lowest row,
next to the pins. In the current outline the upper row holds banks 0 and 1,
bank 2 stands below bank 0, each bank channel is 34.4 um wide between the
macros' pin edges, and the south strip is 21.0 um tall.

=================================  ================  ========  ================
outline (um)                       banks             util.     reason for next
=================================  ================  ========  ================
154.224 x 216.0                    4, stock ABC      55.0%     over 53%
156.384 x 219.24                   4, stock ABC      51.6%     RTL shrank
154.224 x 216.0                    4, stock ABC      52.7%     three banks
134.352 x 188.19                   3, stock ABC      53.0%     new ABC script
134.352 x 188.19                   3, repair_timing  54.1%     over 53%
135.648 x 190.08                   3, repair_timing  53.0%
=================================  ================  ========  ================

The current figures, from the placed slice with repair:

=================================  ============
item                               value
=================================  ============
macros, six fakeram_256x128        8,426.9 um2
cells and taps, placed             5,157.9 um2
core, 135.648 x 189.00             25,637.5 um2
utilization                        52.99%
die, 135.648 x 190.08              ratio 1.4013
=================================  ============

Cell area moves with the RTL, which is not frozen yet, so the outline is
corrected again at the freeze.
