Top: the three faults of the top mended
=======================================

The top's RTL of 4859b68 mends three faults of its own logic, each with a
bench sequence that fails on the RTL before it (bd4cf60) and passes on it:
the dispatcher bounds the wait of a bank's bubble request, the ring node
queues its refusals, and the merger retires any run of entries without
events behind an event. The slice's RTL is unchanged. This record holds
slice run 64, the slice's views for the new top, and the top's runs on that
RTL.

Slice run 64
------------

Slice run 64 is a clean build of slice run 54's RTL and scripts (bd4cf60,
slice RTL of a79d783) on another machine, since the build folders of runs 54
and 63 were gone, on eight threads through global route and twelve in
detailed routing. Placement, the tree and global route gave run 54's figures
to the tenth of a picosecond: -5.2 ps at SS after placement, -1.5 ps after
the tree, registers at 292.9 to 375.2 ps at SS, and -15.3 ps at global route
after its repair. The detailed route did not repeat run 54's: seven passes
with 12,059, 1,698, 1,281, 23, 2, 2 and 0 markers after them and
449,136 um of wire (run 54: 17,215 to 0, 451,211 um), in 2 h 6 min.

Its first ECO round repaired 93 setup endpoints from -22.8 ps and 14 hold
endpoints, and its detailed route stopped in the first pass::

    [ERROR DRT-1231] Pin u_events.entry_loop\[12\].entry[50]$_DFF_P_/SE does not have access point

as run 54's did at another flop's SI pin. The cells whose nets the round
routes anew are now listed in a file of their own, which the ECO stage alone
reads, and the list names that flop as well. The round was started again
from the same routed database, and stopped in its third pass at the SE pin
of ``bank_loop[2].u_bank.issue_length[9]``. With that flop listed too, and
the stage now run by ``eco_retry.sh``, which lists the cell of such a pin
and runs the stage again, the third try stopped in its third pass at the SI
pin of ``bank_loop[0].u_bank.sum_word[104]`` (1,722 and 651 markers after
the first two passes). The fourth, with that flop listed, routed to 0
markers in five passes (1,741, 651, 636, 8 and 0) in 1 h 28 min on twelve
threads, beside a CI run at a lower priority. On its extracted wires it
read -21.8 ps at SS and hold +22.3 ps, +179.9 ps and +9.9 ps at FF (run 54's
first round: -18.0 ps and +8.4 ps). The second round started from it.

The second round's Vt swaps (82 cells) and the three counter SRAMs' tap
trims left -3.1 ps at SS on estimates, at ``event_data[10]`` (run 54's second
round: +2.7 ps on estimates, +2.9 ps extracted), with 251 signal nets to
route. That route was stopped in its second pass. The resizer had reported
that it could not repair the path (RSZ-0062). It runs from bank 0's
``sum_word[31]`` through about twenty cells, most of them LVT already, and
the tree clocks its capture 60 ps before its launch: 342.0 ps at the launch
flop's clock pin against 282.3 ps at the capture flop's, which sits under
the event registers' clock gate. A second try with sizing allowed as well
(``vt_swap,sizeup``) sized four cells up and stayed at -3.1 ps, and was
stopped before its route.

The round's settings moved to a file of their own (flow/eco/qee_slice.mk),
which only the round's own stamp reads, and the ECO got a step for register
clock branches (``ECO_LEAF_TRIM``): for each of the 20 worst registers that
miss setup before the repair, the buffer that drives its clock pin and the
one before it may take the kit's other Vt of the same cell, and a swap stays
only where the worst setup of the paths into and out of the registers and
SRAMs below it rises, hold at FF in and out stays at 5 ps or more, and their
clock pins' slew stays at 55 ps or less. On the round's input, the step
swapped five event-register buffers from LVT to RVT (four leaves and the
event clock's first buffer, 75 registers below it):

=============================  ====================  ====================
buffer                         setup into, before    setup into, after
=============================  ====================  ====================
``clkbuf_3_0__f_event_clk``    -21.8 ps              -13.4 ps
``clkbuf_0_event_clk``         -19.4 ps              -10.3 ps
``clkbuf_3_4__f_event_clk``    -10.3 ps              -1.3 ps
``clkbuf_3_6__f_event_clk``    -8.8 ps               +0.9 ps
``clkbuf_3_5__f_event_clk``    -3.4 ps               +6.3 ps
=============================  ====================  ====================

Setup out of those registers stayed at 70.1 ps or more, and hold at FF at
15.1 ps or more. The resizer then took the rest with 15 Vt swaps (-4.0 to
+3.8 ps on estimates). The first try of this step wrote its scores into a
variable that the repair reads afterwards, which took every net's wires
(55,798 nets to route); it was stopped before its route and mended
(c802c53). The round then routed 22 nets anew, 75 signal nets in all
without wires, and routed clean in four passes (473, 356, 353 and 0
markers) in about 1 h 10 min on twelve threads. On its extracted wires it
reads +4.1 ps at SS, hold +15.7 ps at SS and +7.1 ps at FF, setup
+189.7 ps at FF, with the input port buffers of ``cfg_in_valid`` and
``scan_mode``.

Editing slice.mk changes every slice stage's stamp, though only the second
round's recipe changed, and the ECO step is read only when
``ECO_LEAF_TRIM`` is set, which the first round does not set. The build
folder's stamps of the stages before the second round were therefore
written anew for the edited files and given back their dates, rather than
running those stages again.

Finish and GDS followed on eight threads: 54,905 cells at 56.54% of the
core, registers at 276.7 to 359.2 ps at SS (mean 313.8 ps), clock slew at
most 86.8 ps at the limits SRAM's tap buffer input in bank 1 (finish
report). The slice's views for the top were written from this database, one
corner a session.

The sign-off command's whole run with ``--record`` on this database ended
SIGNOFF OPEN with 26 checks passed and size open (44,049 cells against the
bar of 39,000, a listed miss). Setup read +4.1 ps at SS, +135.2 ps at TT and
+191.9 ps at FF, hold +15.8 ps at SS and +8.0 ps at FF, shift mode
+4,651.8 ps at SS; IR drop 0.46% on VDD and 0.41% on VSS; 23.57 mW on the
workload run at SS; mutants 26 of 30 and 19 of 20; coverage 100% of lines
and 98.9% of branches. DRC, LVS, routing, equivalence and the 18 gate-level
runs passed.

The fallback to a full reroute after a second stop (8cd83f0) came after the
first round had ended with one stop under ``eco_retry.sh``, the path that
the fallback leaves as it was, so the build folder's ECO stamp was written
anew for the merged scripts by hand rather than running the rounds again.
The second round ran on the script before it.

A copy of the stage stopped before its detailed route shows what the router
started from: 44 cells changed by the repair and legalization, 270 signal
nets without wires, and the listed flops' nets among them. The flops at
which the router stopped lie 2.3, 7.9 and 11.1 um from the nearest changed
cell, and the last one's nets still had their wires, so neither the 0.5 um
reach of the neighbour rule nor the repair explains them. Each stop came in
the router's repair passes, on a pin of an untouched net that a pass had
ripped up.

Top run 65
----------

Run 65 is the top's synthesis and placement of the RTL of 4859b68 on the
views of slice run 64's placed database, four threads, to judge the new
logic before the slice was finished. It placed 51,445 cells at 76.97% of the
core. Setup read -71.2 ps at SS (TNS -15,413.8 ps), hold -9.2 ps, against
-100.0 ps for run 60's clean build of the RTL before. The worst paths are
the ones of run 60, from the input's skid and capture registers into the
dispatcher's ``bank_state`` and ``next_sequence``, and, new, from the
merger's ``due_arrived`` into the report output's ``out_event`` (-66.0 ps).
The sign-off command's size check read 42,819 cells of the top's own logic,
buffers and ties aside (46,033 synthesized), against a bar of 22,500.

Top run 66
----------

Run 66 is the top's flow on the RTL of 4859b68 from synthesis, on slice run
64's finished views, eight threads up to global route and twelve in
detailed routing. It placed 51,721 cells at 77.00% of the core (LVT 31.1%,
RVT 68.9%, no SLVT). Setup read -94.5 ps at SS after placement (TNS
-19,488.9 ps), hold -32.4 ps, with ideal clocks against the slice views'
latency; run 65, on the placed slice's views, had read -71.2 ps. The worst
paths end at the merger's ``done_hit`` registers from slice 2's outputs
(-94.5 ps and -88.0 ps) and at the wheel's ``slice_probe_valid``
(-87.6 ps).

The tree stage (chains restitched in clock arrival order, SRAM clock pins
hung 30 ps ahead, clock driver sizing) put the top's 7,850 registers at
503.7 to 589.5 ps at SS (mean 546.2 ps) and the slices' registers, through
their views' 304.5 ps, 10.8 ps early to 6.5 ps late against that mean
(cts_slices.txt). Its clock slew repair left 105 clock pins over the
stage's limit after sizing 72 drivers. After the stage's repair setup read
-106.9 ps at SS (TNS -20,370.0 ps; run 63's tree: -114.7 ps) with hold met.
The ten worst endpoints are the slices' ``scan_out`` into the top's
``scan_out`` ports (-106.9 to -75.9 ps, slice 3's ``scan_out[36]`` the
worst), as in run 63; the worst register is the dispatcher's
``bank_state[0].demand[0]`` at -65.1 ps. 68,602 instances at 77.29%.

The global route stage stopped on GRT-0116 after the first route's 50
extra iterations (about an hour): 839 gcells of overflow in all, 603 of them
on M6 (at most 7 in one gcell), 108 on M5, 85 on M7 and 43 on M3, with
824,105 um of wire (run 63's route: 0 overflow, 767,130 um). Usage is
15.8% over the whole die, so the overflow is local: the stage's congestion
report puts 105 of its 141 listed gcells' vertical overflow between
x = 160 and 180 um and y = 280 and 300 um, where the spine between the
slice columns crosses the row channel between the slice rows, and 35
listed gcells have no capacity at all (two of slice 0's configuration chain
nets, ``cfg_out_data[16]`` and ``[18]``, routed over a slice). The nets named
most often there are those chain nets, slice 2's chain data, the
dispatcher's ``bubble_req[6]`` and the merger's ``done_tag``. Why this RTL
needs more than run 63's crossing could carry has not been worked out, and
no setting has been changed for it. The stage's repair, the detailed route
and the later stages have not run.

Two probes (runs/probes) read the tree stage's database. The spine holds
7,177 standard cells after the tree (6,694 placed; run 65's placement
6,576), the row channel 388, their crossing 29, and the area of
x = 150 to 182 um and y = 270 to 320 um around it 289 (246 placed; run 65:
275). 607 signal nets have a pins' bounding box that covers the overflowing
area, 234 of them with pins on an upper slice.
Run 63's database is gone. To set the figures against the RTL before, the
five top RTL files of bd4cf60 were placed with the flow of this commit on
the same slice views (a build folder of its own, six threads): 48,934
cells at 76.79%, -105.8 ps at SS. At placement the two are alike:

===========================================  ==========  ==========
placed top, slice run 64's views             bd4cf60     run 66
===========================================  ==========  ==========
cells                                        48,934      51,721
cells in the spine                           6,690       6,694
cells within x 150-182 um, y 270-320 um      234         246
nets whose pins' box covers the hot area     574         575
===========================================  ==========  ==========

So the mended RTL brings no more nets or cells to the crossing at
placement. Run 66's tree stage added 483 cells to the spine and 43 around
the crossing. Whether the tree stage's cells, the routes of slice run 64's
views or something else fills the crossing has not been found; the RTL
before has not been taken through the tree and global route on these
views.


Top run 67
----------

Run 67 is the top's flow on the RTL of b2ea2c2, which adds the dispatcher's
entry and room stops (runs/top_accepted_latency.rst) to the three mends, from
synthesis, on slice run 64's finished views and eight threads. It placed
52,224 cells at 76.96% (LVT 30.3%), -122.7 ps at SS before the tree (TNS
-42,654.7 ps), hold -26.7 ps. The tree put the top's registers at 469.3 to
600.1 ps at SS (mean 551.9 ps) and the slices' registers 24.8 to 2.6 ps
early against that mean. After the stage's repair setup read -229.8 ps at SS
(TNS -87,466.6 ps), with hold met, 69,565 instances at 77.24% and 90 clock
pins over the stage's slew limit after sizing 86 drivers. The worst paths are
``scan_in[49]`` into the merger's ``event_input[1].captured`` (-229.8 ps)
and the wheel's ``entry_valid[14]`` into its per-slice probe registers
(-190.1 ps and on), then the input's ``capture_decode`` into the
dispatcher's ``bank_state`` demand (-162.4 ps). Whether the stops or the
placement's spread make it worse than run 66, on the same RTL but for the
stops (-94.5 ps and TNS -19,488.9 ps placed, -106.9 ps after its tree), has
not been traced.

Its first global route on M2 to M7 was stopped in its extra iterations, once
the probes below had found why the spine fills.

The spine is the top layer's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The guides of a first route of run 66's tree (three congestion iterations)
carry no wire at all over the slices, on any layer, while the spine's
vertical layers are over their capacity along its whole length. A lone net
from a buffer in the strip at (120, 60.48) um to one in the row channel at
(120, 304.56) um, with every other signal net removed
(runs/probes/top_lone_net.tcl on run 67's tree), shows the cause::

    M2-M7:                  M3 119.70 60.42 - 126.54 304.95, 362 gcells of overflow on M3
    M2-M8, M8 at no capacity: M7 119.70 60.42 - 120.27 304.95, no overflow

With M7 as its top layer, the global router gives M7 no capacity over the
slices (1,309,201 tracks' worth of M7 in the stage's resource table against
2,563,893 with M8 above it), so the lone net went over slice 0 on its
obstructed M3 rather than on M7. With the slice's master typed as a core
cell instead of a block, or with M8 in the range, it went straight up M7.
Removing the master's M5 or M6 obstructions or its supply pins in the same
session changed nothing. The slice's abstract obstructs M1 to M6 only, and
the top's M7 straps take about a tenth of M7 over it.

So every net between the hub and the upper slices went up the spine, and
run 66's overflow at the crossing with the row channel was the end of that
queue. The global route and ECO stages now route up to a guard layer with
all of its capacity taken away (``GRT_GUARD_LAYER=M8`` for the top, d4be60a),
while detailed routing stays on M2 to M7, so that no signal reaches M8. The
earlier stages' stamps of run 67's build folder were written again for the
edited top.mk, whose change touches only the global route and ECO recipes,
and given back their dates, so that run 67's tree went on into the new
stage.

Global route with the guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 67's global route stage with the guard (eight threads, 1 h 57 min
beside CI and the probes) stopped on GRT-0116 after its 50 extra
iterations:

============  ========  ========  ========  ========  ========  ========
route         M3        M4        M5        M6        M7        total
============  ========  ========  ========  ========  ========  ========
run 66        43        --        108       603       85        839
run 67        1         4         43        856       1         905
============  ========  ========  ========  ========  ========  ========

The spine's own vertical layers no longer overflow. Its congestion report lists 68 gcells, all but one of them
horizontal edges of no capacity just inside the slices, within 10 um of the
spine, between y = 90 and 300 um, and 44 nets. The nets that cross them
start or end at buffers that the placement's repair put in the spine, such
as ``wire22731``, which stands in the spine at y = 224.8 um and drives slice
0's ``req_length[2]`` at its south edge and a buffer in the strip. Such a net
must leave the spine for an M7 track over a slice, and the only horizontal
layers there are obstructed. A route of run 67's tree with twelve
iterations and the guard counted about 475 nets across the spine at every
height between y = 120 and 280 um, 209 to 225 of them on M3, 153 to 160 on
M5 and 108 to 117 on M7, close to the spine's capacity of about 250, 187
and 140 tracks, while only 19 nets crossed y = 200 um on M7 over the lower
slices.

After the tree 851 buffers stand in the spine between the lower slices (y =
106 to 285 um), 665 of them the repair's long-wire buffers (``wire``), 139
timing repair buffers and 38 clock delay cells, beside 33 of the merger's
cells and the rows' 1,322 tap cells (runs/probes/top_spine_cells.tcl).
The probe runs/probes/top_spine_buffers.tcl was meant to route run 67's tree
with only the 812 data buffers of the spine between y = 100 and 290 um
removed, but ``remove_buffers`` took every buffer that it could from the
design (``RSZ-0026 Removed 12124 buffers``), so its route is that of the
tree without the repair's buffers anywhere, and it ends without overflow:

==================================  ===============  ===============
route of run 67's tree, 12 passes   as built         12,124 removed
==================================  ===============  ===============
overflow, M4 / M5 / M6 / M7         53 / 28 / 847 /  0
                                    3
nets across the spine, y = 200 um   475              369
of them on M3 / M5 / M7             225 / 159 / 108  142 / 95 / 132
nets on M7 over the lower slices    19               108
M3 demand                           430,628          280,561
==================================  ===============  ===============

This shows that the repair's buffers bring the overflow, but not that the
spine's own 812 bring all of it, since the probe removed the buffers of the
strip and the channel as well. The likely reading is that the placement's
Steiner estimates cross the slices and the buffers put on those nets are
legalized into the spine, whose wires then stay in it; a route without the
spine's buffers alone has not been made. Nothing was repaired in the probe,
so the timing of the nets without their buffers is not known. The detailed route, ECO, finish and sign-off of the top have not
run on this RTL.

Top run 68: a long-wire limit from M7 (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resizer buffers every net longer than a limit that it works out from the
platform's signal RC, 178.0 um at the top, against 316.1 um from M7's. Run
68 placed the RTL of b2ea2c2 with every repair's limit taken from M7
(0b6c9f5) and with the global placer's own repair, which keeps the default
limit, left virtual (208a387), on eight threads:

======================================  ================  ================
placement                               run 67            run 68
======================================  ================  ================
long wires, repair whose buffers stay   445, 433 in the   199, after
                                        placer's passes   placement
buffers in the spine, y = 106-285 um    660 (514 wire)    848 (820 wire)
setup at SS, WNS / TNS (ps)             -122.7 /          -272.6 /
                                        -42,654.7         -185,485.1
cells                                   52,224            48,059
======================================  ================  ================

The buffers that stay in the spine are the repair's answer to slew on those
nets at the signal RC (965 slew violations before it), not to their length,
and with its repair kept out of the global placement the timing of the
placed design fell to -272.6 ps, led by the merger's ``release_sequence``
into ``due_arrived``. Run 68 was stopped after placement and both changes
were reverted (ac116fa, c72281e). How to keep the spine's middle free of
buffers that the nets over the slices do not need, whether at placement or
at the global route, is still open. A global route stage of run 67's tree
with the same removal before its first route (12,124 buffers, the same
``remove_buffers`` call) routed without overflow after nine extra
iterations (713,743 um), with setup at -63,521.8 ps at SS on the unbuffered
nets before its repair, and was stopped there.

A new machine: slice run 69 and top runs 70 to 74
-------------------------------------------------

The build folders of runs 64 to 68 were gone with the machine, so the slice
was built again from committed files (slice run 69, the flow of ac71bc5 in a
worktree of its own, eight threads through global route and twelve in
detailed routing). Its placement, tree and global route gave slice run 64's
figures: -5.2 ps at SS placed (TNS -15.7 ps, 49,882 cells, 54.24%), -1.5 ps
after the tree with the registers at 292.9 to 375.2 ps, and -15.3 ps after
the global route stage's repair. Its detailed route did not repeat run 64's
exactly: seven passes with 12,217, 1,912, 1,489, 60, 8, 8 and 0 markers
after them and 449,142 um of wire (run 64: 12,059 to 0, 449,136 um), in
2 h 47 min on twelve threads beside the top's runs and CI. Extracted, it
reads -22.0 ps at SS and +4.1 ps of hold at FF before the ECO (run 54's
figures). Its first ECO round then routed 289 nets anew (330 signal nets
without wires) from -22.0 ps to +0.1 ps on estimates, and was in its
detailed route when this record was written.

The top's runs below are placements of the RTL of b2ea2c2 on the placed
slice's views, three or four threads each beside the slice's route, to
judge the spine before the finished slice's views exist. Each first global
route is runs/probes/top_placed_route.tcl: M2 to M8 with the M8 guard at no
capacity, the global route stage's adjustments, 12 congestion iterations,
no repair, and the clock nets left out, since the placed top has no tree.
The nets across the spine are counted by runs/probes/spine_guides.py and
sorted by runs/probes/spine_net_kinds.py with runs/probes/top_net_ends.tcl.

=======================================  ==========  ==========  ==========
placed top, placed slice views           run 70      run 71      run 74
=======================================  ==========  ==========  ==========
flow                                     ac71bc5     vertical    2617db7
                                                     wires on    (both
                                                     M7          changes)
setup at SS, WNS (ps)                    -121.1      -95.0       -47.3
setup at SS, TNS (ps)                    -24,041.8   -24,171.4   -5,679.9
cells                                    52,178      51,264      51,355
buffers in the spine, y = 106-285 um     636         449         396
first route: overflow                    0           0           0
nets across the spine at y = 200 um      436         424         363
of them the configuration chain          66          66          0
of them ring nets                        67          67          57
of them to or from the upper slices      186         176         195
of them the top's own logic              112         108         105
nets on M7 over the lower slices         31          48          103
=======================================  ==========  ==========  ==========

Run 71 gives the top's vertical wires M7's resistance in the parasitic
estimates, with the platform's signal capacitance kept. The placement's
repair then put 187 fewer buffers in the spine, and its long-wire limit
rose from 178.0 to 215.7 um. The global route stage's steps on run 70's and
run 71's placements (runs/probes/top_grt_steps.tcl, ideal clocks, clock
nets left out) read:

==========================================  ==============  ==============
global route stage's steps, ideal clocks    run 70          run 71
==========================================  ==============  ==============
first route, WNS / TNS (ps)                 -110.7 /        -101.3 /
                                            -26,853.8       -34,142.1
after the electrical repair                 -139.1 /        -125.2 /
                                            -28,845.9       -38,248.4
after the setup repair                      -43.4 / -445.9  -61.0 /
                                                            -2,234.3
data buffers in the spine, before / after   636 / 707       449 / 577
overflow after each incremental route       0               0
==========================================  ==============  ==============

So run 71's estimate is optimistic against the routed wires (TNS
-24,171.4 ps placed, -34,142.1 ps at the first route, where run 70 read
-24,041.8 and -26,853.8 ps), and its stage ended 17.6 ps worse. A third
probe removed the 449 spine buffers of run 71 one by name before the first
route and gave the electrical repair M7's long-wire limit (316.1 um): the
unbuffered nets read -320.3 ps at the first route, and the repair put 828
buffers in 409 nets for 383 slew violations on the routed wires, 481 of
them in the spine at the end (-59.5 ps, TNS -2,165.9 ps). These nets need
their buffers; only where the buffers stand can change. Run 72 took run 71
with every repair's long-wire limit from M7 and the global placer's repair
left virtual, as run 68 had, and was stopped at -1,243.4 ps when its setup
repair began.

Run 73 moved the chain's repeaters from the spine to the strip's top rows
and the row channel beside the slices' pins, and gave each ring net two
repeaters, in the north band and in the row channel beside the spine. The
chain then left the spine, but the ring nets still ran to the hub down the
spine (58 of them). Run 74 gives each ring net a third repeater in the
strip, with the two lower ones 15 um or more from the spine (2617db7). The
chain's nets and half of the ring's middle legs then run straight over the
slices on M7, but 57 ring legs still took the spine. The one traced,
``ring_in_data[0]``'s middle leg, went 23 um east along M6 in the strip, up
M7 in the spine and 23 um back west along M6 in the row channel, where the
next leg of the same kind went straight up M7 over slice 0. On the same
placement with every signal net removed but the ring repeaters' own
(runs/probes/top_ring_alone.tcl), that leg and every other ring run went
straight over the slices and none entered the spine, so the detours come
from the competition for tracks near the repeaters, which stood packed in
12 um beside the spine. Since 934cde1 each ring net's lower two repeaters
stand in a column of their own, 1.2 um from the next (inputs from x = 145
to 106 um, outputs from 187 to 225 um); this floorplan has not been placed
or routed yet. Run 74's placement reads better than run
70's by 73.8 ps; its worst paths have not been compared with run 70's.

Trials of the tree stage on run 70's and run 74's placements used timing
views written from slice run 69's global route stage with its built tree
and placement estimates (runs/probes/slice_tree_views.tcl: registers at
322.6 ps mean at SS, against 313.8 ps in slice run 64's finished views),
since the finished slice's views do not exist yet on this machine. They were
stopped in the tree stage (run 70's in its setup repair, which began at
-336.0 ps, run 74's before it),
when those views, with the LEF of run 69's placement, were saved in the
tree (a2d9b4e) so that the flow's own stages can use them
(``SLICE_ABSTRACT_STAGE=committed``). Top run 75 is the flow of 934cde1 on
those views from synthesis, four threads.

Run 75 placed 51,484 cells at 76.92% with -121.3 ps at SS (TNS
-21,814.5 ps) on the trial views, whose timing differs from the placed
slice's views of runs 70 to 74, and 353 buffers in the spine's middle. The
first global route of the placed top:

=======================================  ==========
first route, placed top                  run 75
=======================================  ==========
overflow (M5 / M6)                       52 / 1,084
nets across the spine at y = 200 um      338
of them the configuration chain          0
of them ring nets                        34
of them to or from the upper slices      205
of them the top's own logic              92
nets on M7 over the lower slices         124
=======================================  ==========

The spine has room to spare, but this route overflows where run 74's did
not: counted from its M6 guides, the gcells with seven or more M6 wires
lie along the south edge across the wheel's macros (x = 80 to 140 um,
y = 0 to 20 um) and in the strip's top rows above them (x = 100 to 160 um,
y = 80 to 100 um). The nets with long M6 runs in the first area are the
lower slices' scan ports, the input's request fields into the dispatcher
(``req_length``, ``req_bank``) and wheel logic, which cross the wheel's
macros on M6 since the macros block the layers below. The second area
holds the chain's and the ring's strip repeaters and slice 0's pins; run
74 had 58 such gcells there and none along the south edge. What moved the
south edge's demand between runs 74 and 75 (the trial views' timing, or
the ring node's flops, which spread from x = 83 to x = 70 um) has not been
found. Run 75's tree stage was still running when this record was written;
its global route stage will show whether the overflow stays once the
congestion iterations of the stage itself run.

Run 75's tree stage read -154.3 ps at SS after its repair (TNS -4,642.1 ps,
hold met), and its global route stage, with the M8 guard and the stage's
own congestion iterations, ended without overflow (GRT-0116 did not stop
it), 801,551 um of wire, -124.8 ps at SS (TNS -3,970.9 ps) and hold
+22.7 ps at SS and +10.2 ps at FF after its repair. So the overflow of the
placed top's first route did not survive the stage. This is the first
global route of the top on this RTL to pass since run 66, on the trial
slice views; its detailed route has not started.

A third machine: slice run 70 and top runs 76 and 77
----------------------------------------------------

The build folders of slice run 69 and top run 75 were gone again with the
machine. Slice run 70 is the flow of ac71bc5 again, in a worktree of its own,
on eight threads through detailed route (run 69 had twelve in detailed
route). It gave run 69's figures at every stage: -5.2 ps at SS placed (TNS
-15.7 ps, 49,882 cells, 54.24%), -1.5 ps after the tree, -15.3 ps after the
global route stage's repair (hold +10.1 ps at FF). Its detailed route took
2 h 49 min, with 17,215, 2,300, 1,762, 63, 8, 8 and 0 markers after its seven
passes (the first as in run 54), and ended at run 69's 449,142 um of wire;
extracted, it reads -22.0 ps at SS and +4.1 ps of hold at FF, and its first
ECO round again routed 289 nets anew (+0.1 ps at SS on estimates). The ECO
rounds were running when this record was written.

Since cc81f7a the top's stages through detailed route read the slice views
in the folder named by ``TOP_ROUTE_SLICE_VIEWS``, and its ECO and finish
those of ``SLICE_ABSTRACT_STAGE``, so that a top placed and routed on the
trial views (now in flow/views/qee_slice_trial) can be repaired and finished
on the finished slice's views without a new placement and route. Top run 77
is the flow of cc81f7a on the trial views, four threads, beside the slice.
It repeats run 75 exactly: 51,484 cells at 76.92% and -121.3 ps at SS
placed (13 minutes), -154.3 ps after the tree stage with hold met (77
minutes), and a global route stage (82 minutes) without overflow, 801,551
um, -124.8 ps at SS (TNS -3,970.9 ps) and hold +22.7 ps at SS and +10.2 ps
at FF after its repair. The first global route of its placed top
(runs/probes/top_placed_route.tcl, three threads) also repeats run 75's:
1,136 gcells of overflow (M5 52, M6 1,084), 338 nets across the spine at
y = 200 um, 124 on M7 over the lower slices.

Top run 76 is the same flow on views written by flow/scripts/abstract.tcl
from slice run 70's placement, whose LEF equals the trial LEF line for line.
It placed 51,359 cells at 76.91% with -80.6 ps at SS (TNS -7,575.2 ps), and
the first global route of its placed top has no overflow, with 328 nets
across the spine at y = 200 um and 136 on M7 over the lower slices. So the
columns of 934cde1 do not cause the south-edge overflow of run 75's first
route: it comes with the trial views, whose timing, with the slices' built
tree, moves the placement of the top's logic. Which nets it moves has not
been traced (the standard cells of the south-edge area, x = 80 to 140 um,
y = 0 to 20 um, are 881 in run 77 against 794 in run 76). Run 74, the flow
of 2617db7 on run 69's placed views, had placed at -47.3 ps; the 33.3 ps
between runs 74 and 76 have not been read path by path.

The top's detailed route did not run on this machine. The slice's route
peaked at 24.1 GB on eight threads and run 63's top route at 21.5 GB on
twelve, against 47 GB, and at the rate of run 63 (2 h 58 min on twelve
threads) a top route started beside the slice's would not have ended before
the session did.
