Slice: clock tree, global and detailed routing
==============================================

Run 9 takes the placed slice of run 8 through the new stages: the clock tree
(``cts.tcl``), global routing (``grt.tcl``) and detailed routing
(``route.tcl``). It ran on the working tree of a2da752 with the edits of the
other flow stages, through ``make slice-final`` on six threads, in a build
folder of its own. The placement repeated run 8 exactly (same timing report,
summary and scan chains). A later change of the bench keys in the design file
started a second rebuild from synthesis, which again gave the same placement,
so the clock-tree database of the first rebuild was kept rather than built a
third time.

Clock tree
----------

The tree builder made 1,214 buffers (LVT BUFx4, BUFx8 and BUFx12f) for 7,313
scan flops behind 78 clock gates. With the SRAMs left on the tree, the builder
would give them a macro tree of their own, so their clock pins were taken off
before the tree was built. Each then got a BUFx8 of its own on the register
tree's net whose estimated arrival lies nearest 30 ps ahead of the registers'
mean. The first trial aimed 60 ps ahead, which moved the worst setup paths
onto the counters' ``wd_in``::

    1217.6   data arrival time   bank_loop[0].u_bank.u_counters.u_macro/wd_in[86]
    1166.5   data required time
     -51.2   slack (VIOLATED)

The estimate of a tap's delay is rough. At 30 ps the SRAM clock pins landed
between 38 ps ahead and 38 ps behind the registers' mean at SS, and the late
one (bank 1 counters, 370.9 ps) leaves 129 hold misses on its ``wd_in``.

Before repair the worst path ran into a clock gate's enable. The gate is
clocked about 135 ps ahead of its flops, since its subtree has three levels,
so the enable of ``u_events`` lost that much against its 80.8 ps setup::

    1252.5   data arrival time   u_events.entry_loop[5].u_gate.u_gate/ENA
    1048.4   data required time
    -204.0   slack (VIOLATED)

Setup repair at SS and FF then took the stage from -207.2 ps to -24.2 ps.
Hold repair with a 10 ps margin added about 4,000 delay cells, nearly all on
scan paths between flops of different gated subtrees, and stopped short
(RSZ-0064) at -26.7 ps.

=========================  ============  ============  ============
figure                     placed        tree, before  tree, after
                                         repair        repair
=========================  ============  ============  ============
setup WNS at SS            -19.4 ps      -207.2 ps     -24.2 ps
setup TNS at SS            -643.6 ps     -41,653.7 ps  -1,929.6 ps
hold WNS                   (ideal)       -76.8 ps      -26.7 ps
hold TNS                   (ideal)       -20,408.0 ps  -1,756.1 ps
cells without taps         32,240        33,460        40,773
utilization                52.99%        --            56.09%
=========================  ============  ============  ============

Insertion delay after repair, placement estimates, registers only:

======  ========  ========  ========  ========
corner  mean      least     most      spread
======  ========  ========  ========  ========
SS      332.6 ps  298.0 ps  368.9 ps  70.9 ps
FF      189.8 ps  169.8 ps  219.6 ps  49.8 ps
======  ========  ========  ========  ========

The stage took 27 minutes, most of it in hold repair.

Global routing
--------------

Global routing on M2 to M6 with a 0.25 adjustment ended with no overflow
(M3 is the busiest layer at 45%). On its parasitics, setup read -340.5 ps and
hold -166.2 ps, where the same database read -24.2 ps and -26.7 ps on
placement estimates. The nets of one failing path had 2.5 to 4 times the
estimated capacitance (41.8 fF for 17.7 fF on a flop output, 59.5 fF for
14.3 fF on a buffer), and a leaf clock buffer took 195.6 ps. A setup repair on
these parasitics had made no progress after several minutes, so it was
stopped. The stage now repairs only slew and capacitance there, and leaves
setup and hold to the repair on extracted parasitics after detailed routing
(``eco.tcl``).

Detailed routing
----------------

Detailed routing started from the globally routed database. Its first pass
took 38 minutes on six threads and left 14,606 router markers. The second pass
had reached 30% with 11,208 markers after another 13 minutes, at 16 GB of
memory, so the run would not have ended within the session and was stopped.
The figures of run 9 in the runs table are therefore those of the tree and the
global route. The markers were not read by kind. A next run should write the
router's report after the first pass (``-drc_report_iter_step``) and look for
a cluster, at the SRAM pin edges or among the hold cells beside the bank
channels, before any setting is changed.

The congestion picture of the global-route stage holds no heat map (GUI-0066,
the map is not filled in a batch session), so the router's layer table stands
for it:

======  ==========  ======
layer   usage       over
======  ==========  ======
M2      26.6%       0
M3      45.3%       0
M4      18.3%       0
M5      26.9%       0
M6      15.0%       0
======  ==========  ======

Not checked yet: the routed DRC count, the repair on extracted parasitics
(``eco.tcl``), fill, the GDS, the routed timing views and sign-off. The GDS
script was tried on a DEF of the globally routed database, and merged the
kit's cell layouts with the fakerams left as empty cells.
