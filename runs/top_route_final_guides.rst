Top: global route on the routed slice of run 34
===============================================

Top runs 37 to 40 take the top of caf7bf4 from synthesis through its clock
tree and the global route stage that repairs on the final guides (record
"Slice: repair on routed wires"). They read views written from slice run 34
(``6_final.odb`` with ``6_final.spef``, RTL of 5f4b85f), in a build folder of
their own on four threads, with the slice's routed database copied into its
``qee_slice`` folder and kept from being rebuilt::

    make top-grt SLICE_ABSTRACT_STAGE=final THREADS=4 \
        -o build/qee_slice/6_final.odb -o build/qee_slice/6_final.spef \
        -o build/qee_slice/6_final.def -o build/qee_slice/6_final.gds

Each view was written in a session of its own and carries the registers'
mean latency:

======  =========  ======================
corner  mean (ps)  registers (ps)
======  =========  ======================
SS      310.2      277.1 to 356.6
TT      232.5      207.4 to 266.9
FF      188.2      165.8 to 218.1
======  =========  ======================

The slice's registers now come 23 ps earlier at SS than in the views of slice
run 31 (333.1 ps).

Placement (run 37)
------------------

Placement ends at -46.1 ps of setup at SS (TNS -1,593.3 ps) and -45.3 ps of
hold with ideal clocks, at 76.35% of the core, with 45,531 cells and
6,869 um2 of the top's own area. The worst paths run from the slices'
``done_tag`` into the merger's ``choose`` and ``probe_slot``, as in run 21.

Clock tree (runs 38 and 39)
---------------------------

Run 38 tried a wider search in the tree's group step (late groups moved to
taps up to 100 um away, up to six rounds), since run 23's late groups had
found no earlier tap within 60 um. It moved 243 groups against 60, and a whole
region of leaves ended 95 to 134 ps late (top registers 464.7 to 664.7 ps at
SS). As built it read -237.8 ps of setup (TNS -76.2 ns) and -161.0 ps of hold,
and it was stopped in its repair. The group step is as in caf7bf4 again.

A copy of the stage with the timing read twice in each round, once
incrementally and once after a full update, gave the same arrivals to 0.1 ps,
so the rounds balance on exact figures. The top registers' mean moved after
the rounds, though, from 552.2 to 529.4 ps at SS, in the pass that evens out
the slices' feeds. That pass put its delay chains ahead of the feed buffers,
so the port's net then drove seven ``BUFx4`` inputs in place of six
``BUFx12f`` inputs and one ``BUFx4``, and the whole register tree came 23 ps
earlier after it had been balanced. The chains now go behind the feed buffers,
and the port's load stays as the tree was balanced on. In run 39 the mean
stayed at 537.7 ps, and the slices' registers lie within 10.4 ps of it at SS.

The stage took 86 minutes, 1.9 GB. From the log::

    register tree delayed by 3 buffers for sinks up to 534.1 ps against a mean of 454.7 ps
    round 1: mean 531.9 ps, 55 groups moved, 42 delay buffers
    round 2: mean 537.4 ps, 93 groups moved, 42 delay buffers
    round 3: mean 536.7 ps, 46 groups moved, 32 delay buffers
    top registers at SS: mean 537.7 ps, 488.8 to 762.4 ps

==========  =========  =========  ========  =========  =========  ========
slice       pin, SS    registers  to mean   pin, FF    registers  to mean
==========  =========  =========  ========  =========  =========  ========
u_slice0    217.1 ps   527.3 ps   -10.4 ps  122.5 ps   310.7 ps   -2.0 ps
u_slice1    226.8 ps   537.0 ps   -0.7 ps   142.5 ps   330.7 ps   +18.0 ps
u_slice2    225.6 ps   535.8 ps   -1.9 ps   141.5 ps   329.7 ps   +17.0 ps
u_slice3    234.9 ps   545.1 ps   +7.4 ps   134.0 ps   322.2 ps   +9.5 ps
==========  =========  =========  ========  =========  =========  ========

The top's own registers spread over 273.6 ps at SS (280.4 to 463.7 ps at
FF), against 181.8 ps in run 23. By leaf buffer against the mean at SS:

- ``clkbuf_leaf_25``, five of ``u_merger.event_input[2].captured`` in the row
  channel beside ``u_slice2``'s event pins, +224.6 ps. Its input runs through
  four repeaters (180 ps) from the nearest branch, and no tap within reach
  is early enough;
- leaves 8 to 12, more capture flops of the merger's event inputs, +75 to
  +90 ps, and leaves 246 to 250, the descriptor's capture flops
  (``u_input.capture_word``), +77 to +82 ps;
- the gated groups of ``u_merger.event_buffer[0]`` (entries 7 and 8), -43 to
  -48 ps.

The late capture flops also set the worst hold as built (-194.0 ps, into
``event_input[2].captured[68]``'s scan input). The group step cannot mend a
group that sits this far from every branch. The registers need to stay near
the branch (a region for the merger's event inputs), or the group needs a
feed of its own, like the slices and the tick flops.

=================================  ======================  ======================
run 39, placement estimates        as built                after repair
=================================  ======================  ======================
setup WNS / TNS at SS              -177.7 / -51,769.6 ps   -116.7 / -13,902.8 ps
hold WNS / TNS                     -194.0 / -34,758.2 ps   -45.7 / -825.9 ps
=================================  ======================  ======================

The hold repair found 3,706 endpoints, inserted 8 buffers and stopped
(RSZ-0064), and its second pass found 67. After the repair the capture flop
``u_input.capture_word[7]`` into the dispatcher's ``demand`` flops (-116.7 ps)
and ``desc_data`` into ``capture_decode`` (-108.1 ps) are the worst paths,
with 53,868 cells and 7,668 um2 of the top's own area at 76.81%.

Global route (run 40)
---------------------

The first global route found no overflow after its extra iterations
(719,440 um, 13.8% of the tracks in use, M7 5.4%) in 20 min 39 s, against
11 min 29 s in run 24. It read setup at -381.9 ps (TNS -117.0 ns) and hold at
-165.8 ps (TNS -21.6 ns). ``repair_design`` put in 75 buffers on 51 nets.
The setup repair that follows, now inside ``global_route -start_incremental``,
stopped in its first iterations on an error of the incremental router::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -277.644 |   -43402.4 |  -103486.4 |   1161 | u_dispatch.bank_state\[8\].demand\[3\]$_SDFF_PN0_/D
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (294, 71) usage=65535 limit=3300

A usage of 65,535 is most likely a 16-bit count gone below zero, where the
router took a net's wires off an edge that no longer held them. The slice's
global route (run 34) runs the same script without the error, and run 24,
whose repair ran before the incremental route was opened, passed on the top.
The stage wrote no database.

A copy of the stage's first half on run 39's database reached the same
state (1,161 endpoints, -277.6 ps at the repair's start). With the
buffer-removal move left out of the setup repair, it ran for about 20 minutes
without the error, past the point where run 40 had stopped after about six,
and was then stopped for lack of time. The top's setup repairs in the global
route stage now leave that move out, as the ECO stage already does for a
crash of its own. No run has taken the stage to its end this way.

Paths after the tree
--------------------

These are read on run 39's database with placement estimates, since the
global route did not reach its final guides.

The wheel's ``probe_rule`` flops reach the upper slices' ``probe_bank`` pins
with 44.9 ps to spare. Whether the final route again takes that net the long
way round, as in run 24, is open until the stage ends.

The upper slices' completions into the merger's release logic miss by
78.7 ps::

     242.0 ^ u_slice2/clk (qee_slice)
     792.6 ^ u_slice2/done_tag[6] (qee_slice)           38.2 fF
     918.7 ^ place17455/Y (BUFx12f_ASAP7_75t_L)          33.2 fF
    1042.2 ^ place17454/Y (BUFx12f_ASAP7_75t_L)
    1487.6 v u_merger.probe_slot$_SDFF_PN0_/D            14 cells later
     -78.7   slack (VIOLATED)

The slice's arc grows from 458 ps at 1.4 fF to 555 ps at 46 fF in its view,
and its pin drives 38.2 fF of wire before the first buffer, so a buffer
beside each of the slices' completion pins would take about 65 ps off the
arc for some 25 ps of its own. The two repeaters then carry the tag about
250 ps to the hub. Behind them the tag is compared with the four window
entries of the release logic (``due_arriving``) and passed through the
first-due choice into ``choose`` and ``probe_slot``, 445 ps in 12 levels of
logic and two buffers. That compare is the part that the RTL can move.
Compared one cycle earlier into a register, or against a window decoded
ahead of the tag, it would leave only the choice after the hop.

``report_ready`` holds its 472 ps budget with 29.2 ps to spare, at the clock
gate of the output register::

    1043.8   input external delay (472.0 after the register nearest the mean, 571.8 ps)
    1117.5 ^ hold23231/Y (BUFx2_ASAP7_75t_R)
    1207.7 ^ u_report_out.u_out_gate.u_gate/ENA (ICGx2_ASAP7_75t_R)
    1331.6   gate's clock (388.6 ps)
    1236.9   required, after 28.0 ps of uncertainty and 66.7 ps of gate setup
      29.2   slack (MET)

The gate's clock comes 183.2 ps ahead of the reference register, which
costs the path more than its own 163.9 ps of cells and wire. The skid's
``skid_valid0`` has 32.6 ps and ``release_ready`` 40.3 ps, and the hold buffer
that repair put at the port takes 52.6 ps of the path.

The ``clk`` registers on the port paths lie farther from the mean than
sign-off's clocks check allows (5% of the period or 30 ps):

======================  ==========  =====================  =====================
ports                   registers   SS                     FF
======================  ==========  =====================  =====================
``clk``, function       329         -28.9 to +81.5 ps      -23.2 to +71.4 ps
``clk``, scan           14          -40.6 to +79.5 ps      -26.2 to +70.3 ps
``ring_clk``, all       69          -5.3 to +6.9 ps        -3.9 to +5.0 ps
======================  ==========  =====================  =====================

The latest are the descriptor's capture flops (``capture_word[28]`` and
``[44]``), whose family also starts the worst setup paths. The scan ports
that run through the slices are timed against the slices' registers and
are left out of the table. Of those, ``scan_out[40]`` misses by 89.3 ps in
the flow's mode, as it will in func, since the slice's scan arc alone is
710.8 ps against the half period that these ports keep.

Not run
-------

The global route stage must be run again, with the changed repair, before
detailed routing. The stage takes about 90 minutes here and detailed routing
more than 70 for its first pass alone (run 8), so neither was started in the
working time left.
Detailed routing, the ECO, finish, the GDS and the sign-off run of the top
were not run. Clock slew and extracted timing were not measured, and every
figure rests on placement estimates or the first global route, on the
views of slice run 34, and on the fakerams' typical-only views.
