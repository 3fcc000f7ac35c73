Top: slew at the slices' inputs, ties and scan ports
====================================================

Top run 56 ended its global route at -103.4 ps at SS with no overflow
(runs/top_route_layers.rst). Its worst net, the dispatcher's ``req_tag[6]``
into slices 1 and 2, left a BUFx24 at the strip and reached the slices'
``req_tag[2]`` and ``req_tag[6]`` pins 280 um up the spine with 1.6 ns of
slew. The slices' timing views carry no slew limit on their inputs, so no
repair saw it. Run 56's routed database was read again in a session of its
own, on its guides:

=====================================  ============  ===========
reading of run 56 as routed            setup (ps)    slew misses
=====================================  ============  ===========
the cells' limits only                 -103.4        48
with 320 ps on every net               -103.4        322
after ``repair_design`` on that limit  -73.6         85
and a setup and hold repair            -77.3         85
=====================================  ============  ===========

The misses that the repair left were of three kinds:

- one TIELO drove 45 pins over 357 um of guides, 40 of them the unused
  write bits of the report SRAM, up to 3.2 ns of slew at
  ``u_merger.freed[8]``, since synthesis maps each constant to a single tie
  cell;
- ``scan_mode`` reached the four slices and the test logic without a
  buffer (1.2 ns at ``u_slice2/scan_mode``), because the flow holds it low
  and the resizer leaves a constant net alone;
- chain ends drove their ``scan_out`` pins from up to 200 um away (464 ps
  at ``scan_out[54]`` on the guides, eleven pins over on the placement), and
  the resizer does not split a net into an output pin.

Changes
-------

The top's SDC puts the cells' 320 ps on every net (fadc231), so that the
repair buffers the nets into the slices. Its placement gives each constant
pin a tie cell of its own (``repair_tie_fanout``), lifts ``scan_mode``'s case
for the electrical repairs there and at global route, and puts a BUFx4 beside
each output pin whose driver lies more than 60 um away. The tie cells take
the name of the cell they serve, so the synchronizers' disabled reset arcs
are now found from their RESETN pins (93f8718). The early constraint check
passes on the new SDC (9 exceptions, as before).

On run 56's placement in a session of its own, the tie split added 50 tie
cells, and with the lifted case the repair left 11 misses, all at
``scan_out`` pins; the port buffers (30 on that placement) cleared those.

Run 57
------

Run 57 is commit fadc231 and 93f8718 on run 52's synthesis, floorplan and
power grid, with slice run 42's views and three threads, from placement.

==============  ===========================  ===========================
stage           run 52                       run 57
==============  ===========================  ===========================
placement       -55.8 ps, TNS -3,544.6 ps,   -80.5 ps, TNS -25,761.6 ps,
                hold -36.7 ps                hold -37.5 ps
tree            registers 529.8 to 596.5 ps  registers 551.2 to 690.7 ps
                at SS                        at SS
balancing       5 groups moved, late groups  116 and 92 groups moved in
                in 9 squares                 the first two rounds, late
                                             groups in 17 squares
after the tree  -83.6 ps, TNS -14,394.4 ps,  -134.8 ps, TNS -56,645.0 ps,
                hold met                     hold -82.4 ps
==============  ===========================  ===========================

The placement's repair found 1,079 slew misses on its first pass, 28 output
pins took a port buffer, and the worst paths stayed the dispatcher's own
(``next_sequence``, ``bank_state`` demand). The tree came out 40 ps later on
average with twice the spread, and its hold repair ended short. Run 57 was
stopped in its first global route, since a tree this far behind run 52's
could not be judged against run 56 there. Why the balancing moved 116
groups where run 52's moved 5 was not found. The tree stage was run again
on run 57's placement with the SDC's 320 ps limit taken out, and its
balancing rounds repeated run 57's exactly (116, 92, 4 and 0 groups moved,
mean 539.6 ps), so the limit does not act on the tree, and the difference
lies in the placement.

Run 59 placed run 52's netlist again with the tie split, the lifted case and
the port buffers (50 tie cells, 30 port buffers) but without the SDC's
limit. It read -58.1 ps (TNS -6,524.9 ps) after placement, and its tree's
balancing repeated run 52's exactly (5 groups moved, registers 529.8 to
596.5 ps at SS, mean 556.5 ps). The limit at placement is therefore what
took run 57's placement and tree back. How it did so was not traced: the
placement's first repair found 1,079 slew misses with it and 998 without.
The flow now keeps the limit off in placement and holds the nets to it
from the tree onward (the SDC skips it when the placement says so), which
makes the placement that of run 59. No tree or global route has been run on
that change yet. The changes stay in the flow,
because the slews that they mend would fail the electrical check, and the
top's next placement starts from them.
