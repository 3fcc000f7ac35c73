Top: clock tree on the routed slice's views
===========================================

Top runs 21 to 24 take the current top from synthesis through its clock tree
and global route on views written from slice run 31 (the routed and extracted
slice, ``6_final.odb`` with ``6_final.spef``, RTL of 93be23e, whose ports are
those of the current slice). They ran on the working tree of 37450e3 with the
changes below, in a build folder of their own on four threads, with the
slice's routed database copied into its ``qee_slice`` folder. The slice's RTL
and scripts have changed since run 31, so make was kept from rebuilding it
with ``-o`` on its final files::

    make top-grt SLICE_ABSTRACT_STAGE=final THREADS=4 \
        -o build/qee_slice/6_final.odb -o build/qee_slice/6_final.spef \
        -o build/qee_slice/6_final.def -o build/qee_slice/6_final.gds

The views are then written again from the copied database (their stamp
covers its content), and the top is built from synthesis on them.

Run 20
------

Run 20 read the views of the placed slice, which is what
``SLICE_ABSTRACT_STAGE`` gives by default. With ideal clocks in the slice, the
view's ``clk`` pin carries the slice's whole unbuffered clock net, 870.3 fF,
and its ``max_clock_tree_path`` is 216.7 ps. Each slice's feed buffer and its
repeaters drove that load, so the slices' clock pins came at 2,058.1 to
2,079.4 ps at SS, and the root of the register tree was delayed by 70
``BUFx4`` to meet them::

    slice insertion delay at SS 216.7 ps
    register tree delayed by 70 buffers for sinks up to 2547.4 ps against a mean of 455.9 ps
    top registers at SS: mean 2337.5 ps, 2275.2 to 2475.5 ps

As built it read -505.2 ps of setup and -547.9 ps of hold, since the 5% derates
act on the whole 2.3 ns. This is the failure that the record "Top: clock tree
into the slices" describes for any view of a placed slice.

The stages from the clock tree on now stop at once without
``SLICE_ABSTRACT_STAGE=final``, and the tree script stops on a view that
carries no register latency. On run 20's view it stops with::

    .../qee_slice_ss.lib gives no register clock latency, since it was written from a slice without a clock tree

The routed slice's views
------------------------

Written from run 31, the view's ``clk`` pin is 2.3 fF (the port buffer beside
the pin), and ``max_clock_tree_path`` is 421.3 ps at SS. That is the latest
register, not the mean: the slice's port budgets count from the registers'
mean arrival, and a top balanced to 421.3 ps would have clocked its own
registers about 88 ps after the slice's. The abstract now measures the mean
in the session that writes each view and puts it into the view as a comment,
which the top's tree reads:

======  ============  ======================
corner  mean (ps)     registers (ps)
======  ============  ======================
SS      333.1         279.8 to 412.9
TT      250.3         210.6 to 335.3
FF      203.2         170.4 to 292.2
======  ============  ======================

These lie about 9 ps under the slice's own final report (342.5 ps at SS),
because the views are written without a driving cell on ``clk``.

With ideal clocks, as in placement, OpenSTA takes ``max_clock_tree_path``
off the view's clock-to-output arcs, so the placed top sees the slice's
outputs as if launched by its latest register, 88 ps early. Run 21's worst
placed path (``u_slice2/done_tag[2]`` into ``u_merger.probe_slot``, -46.3 ps)
reads -132.5 ps on the same family once the tree is built.

Clock tree (runs 22 and 23)
---------------------------

Run 22 built the tree and repaired it, then stopped in its new slice report
before writing the database. Run 23 repeats it with the report fixed and a
second hold repair (below). Both built the same tree, from the log::

    slice registers' mean latency at SS 333.1 ps
    register tree delayed by 4 buffers for sinks up to 577.8 ps against a mean of 465.6 ps
    round 1: mean 561.5 ps, 12 groups moved, 4 delay buffers
    round 2: mean 562.6 ps, 27 groups moved, 5 delay buffers
    round 3: mean 563.1 ps, 21 groups moved, 9 delay buffers
    top registers at SS: mean 550.3 ps, 502.2 to 684.0 ps

The register tree alone is now 465.6 ps deep before its root chain (326 ps
in run 8), since it has 1,881 sinks against 1,325, so the root needed only
4 chain buffers. Figures of run 23 after its repair, on placement estimates:

=====================================  ===================  ===================
figure                                 SS                   FF
=====================================  ===================  ===================
top registers (6,457), mean            550.3 ps             316.7 ps
top registers, least to most           502.2 to 684.0 ps    284.2 to 417.4 ps
fakeram clock pins                     524.7 to 536.4 ps    299.8 to 322.5 ps
=====================================  ===================  ===================

Each slice's registers are taken as its clock pin plus the view's mean:

==========  =========  ==========  ========  =========  ==========  ========
slice       pin, SS    registers   to mean   pin, FF    registers   to mean
==========  =========  ==========  ========  =========  ==========  ========
u_slice0    219.3 ps   552.4 ps    +2.1 ps   127.7 ps   330.9 ps    +14.2 ps
u_slice1    212.6 ps   545.7 ps    -4.6 ps   135.0 ps   338.2 ps    +21.6 ps
u_slice2    212.2 ps   545.3 ps    -4.9 ps   134.8 ps   338.0 ps    +21.3 ps
u_slice3    216.3 ps   549.4 ps    -0.8 ps   126.2 ps   329.4 ps    +12.7 ps
==========  =========  ==========  ========  =========  ==========  ========

The slices are balanced at SS only. At FF the feed wires scale less than the
buffers, so the slices' registers come 13 to 22 ps after the top's mean.

The top's own registers spread by 181.8 ps at SS, against 68.7 ps in run 8.
Read on the tree before repair (a copy of the stage stopped there), by leaf
buffer against the mean at SS:

- four of ``u_merger.event_input[2].captured`` stand in the row channel
  beside ``u_slice2``'s event pins, on a leaf whose input wire from the strip
  took three repeaters: +133.6 ps;
- the gated groups of ``u_merger.event_buffer[1]`` (``entry_clock`` of
  entries 0, 1, 6 and 8): +46 to +53 ps;
- ``u_report_out.stage_clock``'s leaves and a row of free leaves
  (``clkbuf_leaf_205`` to ``219``): -39 to -48 ps.

The group step moves a late group once at most, to a tree net within 60 um,
and none of these found one. Its three rounds were still moving groups when
they ended (21 moves in the third), so the groups were not within the 10 ps
window when the repair began.

Repair after the tree
---------------------

=================================  ======================  ======================
run 23, placement estimates        as built                after repair
=================================  ======================  ======================
setup WNS / TNS at SS              -173.3 / -36,627.3 ps   -132.5 / -8,281.0 ps
hold WNS / TNS                     -93.2 / -30,346.1 ps    -35.9 / -124.9 ps
=================================  ======================  ======================

Three families miss setup after the repair:

- ``u_slice1``'s completions into the merger's release logic
  (``probe_slot``, ``choose``), -132.5 ps: the slice's arc reads 535.0 ps from
  its pin, three repeaters carry it to the hub (258.2 ps), and a buffer and 13
  levels of logic follow (479.7 ps);
- ``u_input.capture_word`` into the dispatcher's ``bank_state`` demand and
  ``side_room`` flops, -73.8 to -96.8 ps: the capture flop is clocked at
  604.8 ps and the dispatcher's flop at 481.8 ps (early derate), so the tree's
  spread costs this path about 120 ps;
- ``desc_data`` into the capture flops, -71.5 to -84.7 ps, whose late clock
  also sets the worst hold (``desc_data[11]`` and ``[12]``, -29.2 ps at FF).

The hold repair that follows the setup repair found 3,422 endpoints, put in
258 buffers and stopped at -45.3 ps (RSZ-0064) on ``tick`` into
``u_wheel.tick_capture``. On the tree before repair, the same command alone
went on to 6,301 buffers and -10.7 ps, so the top's part of the stage now runs
the hold repair a second time. In run 23 that second pass found 428 endpoints
and added three buffers (-35.9 ps on ``u_input.capture_word[11]``), whose
remaining misses are the descriptor inputs, where setup and hold both fail.

Global route (run 24)
---------------------

The first global route found no overflow after 16 extra iterations
(706,078 um, 13.5% of the tracks in use, M7 5.8%) and read setup at
-622.6 ps (TNS -35,283.1 ps) and hold at -65.1 ps. The repair on it reached
-116.3 ps of setup (252 buffers, 2,121 cells resized) and -11.0 ps of hold
(593 hold buffers). The final route from the router's access points again
has no overflow (708,580 um, 10 min 38 s), but reads worse than the repair's
own route, since no repair follows it:

=================================  ======================  ======================
run 24, global-route parasitics    SS                      FF
=================================  ======================  ======================
setup WNS                          -275.5 ps               +12.6 ps
setup TNS                          -18,031.4 ps            --
hold WNS                           -18.6 ps                -35.8 ps
hold TNS (both corners)            -1,736.4 ps             --
=================================  ======================  ======================

The worst paths run from the wheel's ``probe_rule`` flops to the upper
slices' ``probe_bank`` pins. The final route took the net on a long way
round, and the repair's ``BUFx4`` now drives 89.8 fF::

    620.2 ^ u_wheel.probe_rule[10]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    900.4 ^ place16356/Y (BUFx4_ASAP7_75t_R)       89.8 fF
   1568.9 ^ u_slice2/probe_bank[0] (qee_slice)      slew 2000.0
   -275.5   slack (VIOLATED)

The congestion map shows the spine between the lower slices full over its
whole length, and the hub's part of the strip busy, with the side margins and
the row channel light. Every net from the hub to the upper slices must pass
that spine or the side margins, since the slices leave only M7 above them.
The descriptor's capture flops into the dispatcher follow (-104.4 to
-133.5 ps), and check_antennas finds no violation.

Clock arrivals on global-route wires:

==========  ===================  ===================
figure      SS                   FF
==========  ===================  ===================
top mean    565.9 ps             327.5 ps
top range   512.2 to 730.6 ps    290.8 to 452.7 ps
u_slice0    -16.7 ps             -1.0 ps
u_slice1    -13.1 ps             +17.1 ps
u_slice2    -5.5 ps              +23.1 ps
u_slice3    -14.8 ps             +2.4 ps
==========  ===================  ===================

The slice rows give each slice's registers (clock pin plus the view's mean)
against the top's mean.

Not run
-------

Detailed routing, the ECO, finish and the GDS were not run. Global route ended
late in the working time, and the top's first router pass took 70 minutes in
run 8, so detailed routing is left to a later run. Nothing here is extracted,
and the clock slew and the port registers' skew were not measured (a scratch
measurement of the port registers stopped on a crash in OpenSTA's
``get_fanin``). Every figure rests on the views of slice run 31, whose RTL is
one change behind, and on the fakerams' typical-only views.

Three things stand before detailed routing. The final global route needs a
repair of its own, or the net from the wheel to the upper slices' probe
pins keeps its 2 ns slew. The tree's spread (182 ps at SS) costs the
dispatcher's paths from the capture flops about 120 ps, and the group step
neither moves a late group twice nor runs past three rounds. The merger's
release logic behind the upper slices' completions misses by more than any
tree can give back.
