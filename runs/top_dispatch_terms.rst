Top: dispatcher terms for both head candidates, front-end registers held
=========================================================================

Top runs 14 to 19 are placements of the working tree of e9263f0 with the
changes below, on the views of the landed slice's placement, in a build
folder of their own on four threads. The top now maps without ``AO221x1``,
``AO221x2`` and ``AO32x1``, like the slice. Its synthesis mapped 1,263 of
them in the landed RTL and none since.

Dispatcher
----------

With the chain repeaters back in place, the landed RTL misses by 133.2 ps at
SS (TNS -63,957.6 ps). Its worst paths start at the skid queue's valid
flop, which selects between the skid entry's and the input register's
stored decode, and run through about 580 ps of write-demand sums::

       0.0 ^ u_input.skid_valid0$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     318.8 v place15023/Y (BUFx12f_ASAP7_75t_L)
    1011.7 ^ u_dispatch.bank_state[9].fits2$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)
    -133.2   slack (VIOLATED)

The input now hands the dispatcher both candidates for the head, unselected:
the skid entry's rules and decode (``head_held``, ``held_rules``,
``held_decode``) and the input register's (``head_arrived``,
``capture_rules``, ``capture_decode``). The dispatcher works out the pop for
each candidate and each bank's next state in six cases (no pop, a pop of the
input register's descriptor, a pop of the held one, each with a bubble
granted and without), and picks one at the flops in the order grant, held
flag, pop. A bubble request that is not granted leaves the state of the case
without it, so the grant, not the request, picks between each pair. The
``fits1``, ``fits2`` and ``side_room`` flags of each case are taken from the
two bounds on W directly, because the smaller of two bounds is under a limit
exactly when either one is, so the compare of the two bounds stays off
their path. Cycle behaviour at the ports does not change.

The new input and dispatcher are proved equivalent to the landed ones at
``BANKS`` of 3 with Yosys (``equiv_make``, ``equiv_induct -seq 2``), with
the clock-gated skid and lane registers written as enabled flops in both
copies: 1,853 of 1,853 equivalence cells, and 2,477 of 2,477 at ``BANKS``
of 5 (10 minutes). A copy whose held candidate compares the input
register's rules with each bank's last hits leaves 312 unproven
(``last_rule``, ``older_rule``, ``demand`` and the fit flags of every bank),
and ``equiv_status -assert`` fails on it.

Placement
---------

In top run 13 the dispatcher's 666 flops settle about (118, 49) um,
48 um west of the hub, and the floorplan check fails ``strip/u_dispatch``.
They lie against the west face of the wheel's macros, which wall the strip
off from the hub but for the few rows above them. The initial placement
puts the input's registers at (139, 93) um and the dispatcher's at
(142, 95) um, east of the wheel's centre. While the cells spread, the input
follows its pins west, and the dispatcher follows the input.

A fence region for the dispatcher during global placement alone (run 14)
stopped the placer::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [INFO GPL-0023] Placement target density:      -0.3300
    [ERROR GPL-0307] RePlAce divergence detected

The fence of 3,192.9 um2 was charged 8,866.0 um2 of fixed area, about that of
the spine's and the row channel's soft blockages. Holding the dispatcher's
registers at the hub while the cells spread (run 15) drew the input after
them instead, to (152, 36) um, and pushed the configuration block and the
ring node west of the hub, so that three strip items failed.

The placement script now runs the initial placement alone, spreads the
registers of each front-end unit over a box in the rank order of their
initial places, holds them there while the cells spread, and sets them free
before repair and legalization. The input's box is the half of the strip's
west end next to the wheel, and the dispatcher's the lower half of the hub,
from the wheel's east face to as far east of the spine's centre. Both boxes
are found from the wheel macros, the slices and the core by query.

Results
-------

==========================  ================  ===============  ===============
top                         landed RTL        run 16           run 17
==========================  ================  ===============  ===============
placed WNS at SS            -133.2 ps         -74.3 ps         -34.3 ps
placed TNS at SS            -63,957.6 ps      -4,048.1 ps      -235.8 ps
worst dispatcher path       -133.2 ps         -70.2 ps         -15.5 ps
hold at FF (ideal clock)    -9.2 ps           -9.2 ps          -9.3 ps
placed cells                40,707            46,270           44,966
own cells and taps, area    6,336.8 um2       6,982.4 um2      6,822.1 um2
utilization                 76.04%            76.41%           76.32%
floorplan check             93 of 94          not run          94 of 94
==========================  ================  ===============  ===============

In run 17 the dispatcher's worst path starts at the input register's rule
index, about 90 um away on the other side of the wheel, and reaches the
bank's comparators after 220 ps of wire and fanout::

       0.0 ^ u_input.capture_word[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     219.9 v place17848/Y (BUFx12f_ASAP7_75t_L)
     888.0 ^ u_dispatch.bank_state[1].demand[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
     -15.5   slack (VIOLATED)

Run 18 repeats run 17 from a clean build of the top, with the same reports
to the digit. The top's worst paths are now the merger's, from the upper
slices' completion ports into ``probe_slot`` and ``choose`` (-34.3 ps at
worst, with 370 ps of wire and repeaters from ``u_slice1/done_tag[5]``).
Read on the landed placement, the merger's paths from ``release_sequence``
into ``choose`` miss by 75.1 ps behind the dispatcher's, so they are not
new. Of the ports,
``desc_ready`` misses by 2.6 ps, on the path from the core reset synchronizer
at the hub to the west edge, and ``out_event[9]`` of the report output by
4.8 ps. The floorplan check places the input at (69, 45) um, the dispatcher
at (166, 24) um, the configuration block at (137, 66) um and the ring node at
(138, 76) um.

Run 19 narrowed both boxes toward the wheel, the input's to the quarter of
the west end next to it and the dispatcher's to the spine's centre. The
input's registers came 12 um closer to the hub and the dispatcher's 11 um,
but the dispatcher's worst path read -22.3 ps, the merger's -45.1 ps (TNS
-1,123.7 ps), and the configuration block and the ring node were pushed to
(126, 70) and (120, 77) um, west of the hub, so the boxes of run 17 stay.

The bench passes all 11 runs (``desc_per_kcycle`` 1000,
``report_latency_max`` 9), and the data-path unit bench prints the same
results as with the landed RTL.

Not checked
-----------

The deliberately wrong copy was tried at ``BANKS`` of 3 only. None of these
runs went through the clock tree or routing, so hold is read with ideal
clocks and the port paths on placement estimates. The slice's placement
stage covers the placement script, so it reruns once for this change. Its
commands are the same for the slice, and a rerun on three threads gave the
landed placement's timing report and summary unchanged.
