Top: clock tree into the slices
===============================

The first tree of the top was built on the slice's views written from its
placed database. With ideal clocks in the slice, its clock pin carries the
whole unbuffered clock net, 657 fF, and a ``max_clock_tree_path`` of 216.7 ps.
The tree builder put the slices on one macro tree with the 64 clock gates and
balanced that tree against the registers with 740 delay buffers::

    4758.5 source latency u_wheel.slice_probe_valid[2]$_SDFF_PN0_/CLK ^
   -1131.1 target latency u_slice2/clk ^

The run was stopped, since no view from a placed slice can give the top a
tree. The next runs read views written from the slice's database after its
clock tree (clock pin 20.8 fF, insertion delay 337.6 ps at SS and 211.2 ps at
FF).

With those views the stock tree left the top's registers between 321.5 and
793.3 ps at SS (``u_merger.event_input[2].captured[32]`` to
``u_input.capture_word[0]``), with the slices' clock pins at 284 ps. The
repair after the tree began at WNS -205.4 ps and hold -172.6 ps, and the hold
repair had made no progress after 5 minutes, so that run was stopped too.

The tree is now built without the slices. Their clock pins leave the net
before the tree builder runs, and each slice is fed from the clock port by a
``BUFx12f`` of its own over a repeated wire. The root of the register tree is
then delayed by a chain of ``BUFx4`` cells until the latest slice's registers
(clock pin plus the view's insertion delay) meet the top registers' mean, and
the lower slices get chains of their own. The steps were judged on the tree
alone, with placement parasitics:

=====================================  ===========  ============  ============
tree (SS, estimated)                   registers    lower slices  upper slices
=====================================  ===========  ============  ============
stock, slices on the macro tree        321 to 793   --            --
slices off, fed from the port at pin   376 to 583   -12 ps        +84 ps
feeds at the port, delay chains        474 to 681   -11 ps        +3 ps
=====================================  ===========  ============  ============

The slice columns give each slice's registers against the top registers'
mean. The last row is the tree of the flow (``flow/scripts/top_slice_clocks.tcl``,
sourced by the clock tree stage at the top).

In the full run on that tree (run 5) the slices' registers came within
-11.6 to +2.8 ps of the top registers' mean of 577.6 ps at SS. As built, the
worst setup path ended at the clock gate of a merger event lane, whose enable
is the slice's ``event_valid`` pin and whose clock pin stands early in the
tree. The setup repair ended at -81.5 ps (TNS -610 ps, 13 endpoints, worst
``u_merger.probe_slot`` from the upper slices' completions), and the hold
repair faced 3,644 endpoints from -194.9 ps, the worst at the descriptor's
capture flops, which the tree clocks about 100 ps after the mean. It inserted
5,541 hold buffers and ended at -58.6 ps (margin 10 ps), with setup at
-81.5 ps.

Global route then found no overflow (466,051 um of wire, at most 17% of any
layer's tracks), but read setup at -184.2 ps (TNS -3,368 ps) and hold at
-101.9 ps after its repair::

    238.1 ^ u_slice0/clk (qee_slice)
    706.6 ^ u_slice0/cfg_out_data[14] (qee_slice)
    779.3 ^ place8773/Y (BUFx3_ASAP7_75t_R)          86.1 fF
   1513.8 ^ u_slice1/cfg_in_data[14] (qee_slice)     slew 2192.8
   -184.2   slack (VIOLATED)

The configuration chain between the left column's slices runs from one
slice's south pins to the other's over the lower slice on M7, and the repair
leaves it one ``BUFx3`` with 86 fF. The hold misses are the descriptor's
capture flops. Detailed routing was not started.

The merger's event lanes now load on a plain enable instead of a clock gate,
so that the slices' ``event_valid`` meets a leaf clock. The bench gives the
same results with it (``test=banks`` the only failing run), but no flow run
has used it yet.

Not checked: the spread of the top's own registers (206 ps) is still wide,
which binds the port registers' skew at sign-off, and every figure rests on
the slice's views from its unrouted tree and the fakerams' typical-only views.
