Top: scan chains in clock arrival order
=======================================

The top's nine chains of its own are stitched by location after global
placement, before the tree exists. On run 59's placement with slice run 54's
views (run 61), the tree stage's hold repair found 4,531 endpoints short at
the fast corner, down to -96.2 ps (TNS -13,217.7 ps), and put in 5,964
delay cells. Read from the database after the stage, 4,376 of them drove SI
pins and 1,391 fed further delay cells, so almost the whole repair sat on
scan hops between flops on different leaves of the tree.

The slice restitches its chains after the tree in clock arrival order
(runs/slice_scan_reorder.rst). The top's chains run between the top's own
scan ports and hold only the top's flops, so the same script serves them.
The tree stage of the top now runs it too (4732ac9).

=================================  ==================  ==================
tree stage, run 59's placement     run 61              run 63
=================================  ==================  ==================
chains restitched                  no                  yes
hops clocked later at capture      4,118 (14,709 ps)   4,493 (1,409 ps)
scan wire, pin to pin              39,324 um           42,223 um
hold misses at FF, tree built      4,531 (-13.2 ns)    664 (-2.7 ns)
hold cells                         5,964               928
setup after repair, WNS / TNS      -114.7 / -23.1 ns   -114.7 / -23.3 ns
hold after repair                  met                 met
instances                          70,714              65,735
utilization                        77.25%              77.04%
=================================  ==================  ==================

Both runs are the tree stage of 0994f82 on run 59's placement, with the
views of slice run 54 and four threads, and both build the same tree:
registers 505.0 to 571.8 ps at SS (mean 531.7 ps) and the slices' registers
-10.6 to +4.7 ps against that mean. Of run 63's 928 hold cells, 510 drive
SI pins, 74 the report SRAM's write data and 47 D pins. The restitch
removed 70 repair buffers that fed only old SI pins and gave 18 scan ports
a buffer again. The worst path after the tree is the same in both, slice
0's ``scan_out[2]`` (the slice's view gives 742.4 ps from its clock pin on
23.8 fF), and the dispatcher's ``bank_state`` demand registers follow.

Global route
------------

Run 63 carried its tree through the global route stage of 4732ac9 (four
threads), and run 60 built the same commit from a clean top folder, from
synthesis on, with slice run 54's views. Both end without overflow and with
hold met at both corners.

================================  ====================  ====================
global route stage                run 63                run 60
================================  ====================  ====================
placement                         run 59's (slice run   its own, -100.0 ps
                                  42's views)           at SS on estimates
registers at SS, tree built       505.0 to 571.8 ps     518.6 to 590.7 ps
hold cells in the tree stage      928                   923
first route, after its repair     -70.7 ps              not read
last route, before its repair     -106.7 ps             -932.1 ps
after the last repair, SS         -121.3 ps, TNS        -126.4 ps, TNS
                                  -11,355.7 ps          -10,211.9 ps
hold, SS and FF                   +22.3 ps, +1.4 ps     +23.6 ps, +1.2 ps
wire                              767,130 um            775,887 um
================================  ====================  ====================

The figure after the last repair is read on the final guides, after the
incremental route of the repair's changes, which took run 63's repair from
-94.8 ps back to -121.3 ps. Run 63's worst paths start at the input's skid
registers and end at the dispatcher's ``bank_state`` demand registers. The
tree clocks the launch at 558.5 ps and the capture at 484.1 ps at SS, so
74.4 ps of skew (35.9 ps of it given back as common path) stand against a
path of about 850 ps of logic through the fit decode. Run 60's worst path
is the configuration unit's read of ``access_data`` from
``access_address``, and the same dispatcher paths follow at -115.0 ps.

Detailed route
--------------

Run 63's global route was routed in detail with the route stage of
4732ac9 on twelve threads, with ``ROUTE_ITERATIONS=20``, in 2 h 58 min at
a peak of 21.5 GB (run 53, beside the slice's ECO, had reached 20% of its
first pass in an hour on six threads).

==========  =======  =====  =====  =====  =====  =====  =====  ======
pass        1        2      3      4      5      6      7      8 on
==========  =======  =====  =====  =====  =====  =====  =====  ======
markers     18,334   2,664  1,992  29     8      7      7      2
minutes     34       52     42     21     4      1      1      19
==========  =======  =====  =====  =====  =====  =====  =====  ======

The eighth pass took 19 minutes and the rest about a minute each. The route has 657,661 um
of wire and 655,921 vias, and check_antennas finds no violation. The two
markers left are M4 spacing between the wheel SRAMs 0 and 2 and the nets
that reach their pins (``u_wheel.entry_found_rule[52]`` and ``[156]``), at
the macros' own pin edge, which the passes from the eighth on did not clear.

Finish
------

The routed database went through the ECO unrepaired (``ECO_REPAIR=0``),
then finish and GDS, on twelve threads. On its extracted wires:

==========================  ================================  =================
finished top, run 63        SS                                FF
==========================  ================================  =================
setup WNS / TNS             -151.3 / -21,559.1 ps             met
hold WNS / TNS              -3.1 / -3.1 ps                    -27.2 / -71.3 ps
registers' clock arrival    450.6 to 570.5 ps (mean 519.9)    273.4 to 356.7 ps
==========================  ================================  =================

The worst path is run 63's worst at global route, from ``skid_word0[18]``
into ``bank_state[3].demand[3]``, now clocked 62.9 ps apart, and its last
gate, an AOI21x1, drives 10.9 fF with 139.9 ps of slew. Slice 2's
``scan_out[24]`` (-145.7 ps) and the merger's event input into the report
output (-137.5 ps) follow. The ECO stage counted 127 nets over their slew
limit and 147 clock pins over 55 ps, the worst 165.4 ps at
``u_merger.event_input[1].captured[6]``. The finished top has 52,069 cells
besides its taps and the slices, at 77.09% of the core.

Sign-off checks
---------------

The sign-off command was run on run 63's finished top and slice run 54's
views and GDS, group by group, each with a folder of its own (``--only``
timing, layout, logic, decks and gatesim, then structure). No whole run was
made, and the bench, coverage and mutant checks were not run on it.

================  ===============================================================
check             result on run 63
================  ===============================================================
size              pass, 43,629 synthesized cells
equiv, rtl        pass
crossings         pass
structure         19 unread inputs, the descriptor's ignored bits 15:14, 31:30
                  and 63:49; passes with them listed
placement         pass
macros, grid      pass
antenna           pass
power, ir         pass, drop 1.11% on VDD (6.96 mV) and 1.37% on VSS (8.62 mV)
lvs               pass (metal and vias traced to the cells' pins)
corners, sdc      pass
constrained       pass
exceptions        pass
parasitics        pass
slack             setup -151.3 ps at SS (528 endpoints), scan_out ports
                  -145.4 ps, hold -27.2 ps at FF; in shift ``ring_rst_n`` to
                  ``ring_out_valid`` -1,176.9 ps and removal at the core reset
                  synchronizer -76.9 ps
clocks            55 clock pins over 60 ps at TT, worst 127.6 ps
electrical        127 pins over their slew limit at SS, worst the upper slices'
                  ``scan_mode`` at 565.5 ps; 37 input ports without a buffer
gatesim           every run from the second random start and from all ones
                  stopped at time 0 on the write buffer's duplicate-rule
                  assertion in the slice's RTL model
================  ===============================================================

Each check that passed on its own items failed on the pending row that still
stood for it, and those rows are gone. The gate-level failure came from the
RTL model's own assertions, which the top's netlist runs with and which read
the random start before the first reset. They now wait for a reset, and the
gate-level check run again on that RTL passes all 24 runs. The structure
check's unread inputs are listed in the configuration with the descriptor
format as reason.

The project's scan shift passes through all 57 chains of run 63's netlist
with the slice's (429 flops on ``ring_clk`` in chain 56, up to 972 on
``clk``), and the four-state check passes (20,622 samples, no unknown
control output after reset, ``desc_ready`` up 274 cycles after the
release). Flat timing, with every endpoint constrained and every net annotated:

=============  ===========================  ========================
flat timing    setup WNS / TNS (ps)         hold WNS / TNS (ps)
=============  ===========================  ========================
func, SS       -151.3 / -24,671.0           -3.1 / -3.1
func, FF       +75.6                        -27.2 / -27.5
shift, SS      -1,176.9 / -2,146.2          -47.7 / -98.4
shift, FF      -743.0 / -1,351.4            -27.2 / -55.8
=============  ===========================  ========================

The sign-off command's DRC deck on run 63's GDS had finished 66 of its 368
windows in an hour when the session's runs ended, so the check has no
verdict. Those windows hold about 85,000 markers. Most lie in rules that the
slice's passing run also shows, 25,070 markers in 13 rules there, which the
command does not judge since stock blocks break them (V4.M5.AUX.2,
V5.M6.AUX.2, V2.M3.AUX.2, LIG.S.4-5, M4.S.5). V7.M8.AUX.2 (13,776) and
V6.M7.AUX.2 (7,259) lie on the top's own grid layers, which the slice does
not use, and whether the command judges them is not known yet. The routing
check reads 0 opens and 0 shorts in 53,308 nets, and only the router's two
M4 spacing markers. The routing
check reads 0 opens and 0 shorts in 53,308 nets, and only the router's two
M4 spacing markers.

The project's target script ran on slice run 54 and top run 63. The
outlines (1.400:1 and 1.600:1), the channels (12.000 and 11.928 um) and the
SLVT share (0 of 271,701 cells) pass. The slice's utilization (56.54%
finished) misses 53%. The upper slices' clock pins arrive at 266.9 and
259.3 ps at SS, so the top's tree leaves their registers 253.0 and 260.6 ps
where the slice's own tree takes 313.8 ps, and those two items fail. The
step that adds the two levels' IR drop stopped, since the sign-off report
it read was the timing group's, which holds no IR figure.
