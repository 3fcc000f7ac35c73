Top: the long nets to the upper slices
======================================

Top run 52 fell apart at global route (-598.1 ps at SS after the repair,
-1,268.3 ps after the first route) because the nets between the strip and
the upper slices detoured round the spine between the lower slices, which
was full over its length (runs/top_chains_probe.rst). Two remedies were
tried, both on slice run 42's views and four threads.

Probe registers in the row channel (run 55)
-------------------------------------------

The floorplan placed the probe bank and index registers of the two upper
slices in the row channel under each slice's probe pins, each flop with the
cells that served it alone (55 cells for slice 1 and 44 for slice 2), so
that only the inputs that all four registers share climbed the spine. Two
first attempts stopped: the floorplan did not find flops whose names the
database had escaped, and the placement's check found a flop on a tap cell
and a resized NAND2 on its neighbour (DPL-0033).

=================  ===========================  ===========================
stage              run 52                       run 55
=================  ===========================  ===========================
placement          -55.8 ps, TNS -3,544.6 ps    -151.2 ps, TNS -70,074.6 ps
clock tree         -83.6 ps, TNS -14,394.4 ps   -181.7 ps, TNS -36,512.7 ps
first global       -1,268.3 ps,                 -253.0 ps,
route              TNS -258,200.4 ps            TNS -122,734.1 ps
=================  ===========================  ===========================

The spine was less crowded (the first route took 21 minutes against 36),
but the wheel's next-probe select now had to reach the channel within the
cycle. After the tree its paths from ``entry_valid`` into ``probe_rule`` and
the lower slices' registers were the worst (-181.7 ps), and the placement's
repair had stopped at -151.2 ps, with merger registers drawn into the spine
above the row channel. Run 55 was stopped in the global route's repair, and
the change was not kept.

Routes that weigh each layer's resistance
-----------------------------------------

The first global route of run 52's tree was repeated in a session of its
own with each of two options of the router, with the top's layer
adjustments (0.25 on M2 to M6, 0.10 on M7) and no repair:

===================================  ===========  =============  ==========  ======  ======
route                                setup (ps)   TNS (ps)       wire (um)   M6      M7
===================================  ===========  =============  ==========  ======  ======
run 52 as routed                     -1,268.3     -258,200.4     786,442     10.2%   5.6%
``-critical_nets_percentage 10``     -1,268.3     -258,200.4     786,442     --      --
``-resistance_aware``                -56.9        -7,254.5       766,753     15.8%   11.5%
===================================  ===========  =============  ==========  ======  ======

With the resistance weighed, the router takes the long nets onto M6 and M7
over the slices, and the worst path is again the input's skid register into
the dispatcher's ``next_sequence`` (-56.9 ps), as after the tree. Neither
route overflowed. The top's global route stage now routes so
(``GRT_RESISTANCE_AWARE=1`` in its recipe, 3613949), and run 56 takes run
52's placement and tree through it.

The input's skid registers into the dispatcher
----------------------------------------------

After the tree and after the first route of run 56, the worst path runs from
``u_input.skid_decode0`` into ``u_dispatch.next_sequence`` through 23 cells,
launched at 591.8 ps and captured at 518.4 ps (with 38.4 ps of
reconvergence pessimism back) at SS. Read on run 52's tree with placement
estimates, the registers at either end have room on their other side:

=========================  =====  ====================  ==================  ==================
registers                  flops  late clock arrival    worst path from     worst path into
                                  at SS (ps)            them, setup (ps)    them, setup / hold
=========================  =====  ====================  ==================  ==================
``next_sequence``          16     597.2 to 599.5        +429.6              -83.6 / +37.5
``skid_decode0``           28     580.1 to 592.8        -83.6               +334.5 / +21.7
``u_input.ready``          1      587.6                 +66.4               -63.6 / +116.8
``bank_state``             504    577.9 to 598.9        -13.8               -74.9 / +31.0
=========================  =====  ====================  ==================  ==================

A later clock at ``next_sequence`` and an earlier one at ``skid_decode0``
would each take some tens of picoseconds off the worst path without a new
miss behind them. The tree stage does not yet move single registers, and
the bank state registers have no such room.

Run 56
------

Run 56 takes run 52's placement and tree (RTL of 1de39d3, slice run 42's
views) through the global route stage of 3613949 on four threads.

===================================  ================================  ==============
step                                 setup at SS                       run 52
===================================  ================================  ==============
first route                          -56.9 ps, TNS -7,254.5 ps         -1,268.3 ps
after the first repair               -43.2 ps                          -280.6 ps
full route from the access points    -237.4 ps, TNS -25,486.8 ps       -1,690.5 ps
after the last repair                -103.4 ps, TNS -7,145.9 ps        -598.1 ps
===================================  ================================  ==============

The stage ends with no overflow and 769,739 um of wire (M6 at 15.7%, M7 at
11.4%), and hold at FF at -5.1 ps after 86 hold buffers. The last
incremental route ended clean, so no net was routed again after the repair.
The worst paths are one net and the input's skid registers::

     4   98.3   21.3   38.9  752.8 v place16676/Y (BUFx24_ASAP7_75t_L)
              1600.3  531.5 1284.4 v u_slice1/req_tag[2] (qee_slice)
                            -103.4   slack (VIOLATED)

The dispatcher's ``req_tag[6]`` reaches both upper slices through a BUFx24
on 98.3 fF with 1.6 ns of slew, which the repair left (-103.4 ps into slice
1, -103.0 ps into slice 2). Behind it come ``u_input.skid_word0`` into the
dispatcher's bank demand registers (-73.2 ps) and the skid registers into
``next_sequence``.
