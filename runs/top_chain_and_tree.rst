Top: chain repeaters, a tree without the tick flops, routing
=============================================================

Runs 7, 8 and 12 take the top from placement through its clock tree and global
route to detailed routing, on the slice's views written from slice run 12's
database after its clock tree (``4_cts.odb`` of the slice on 8d460dd, one
corner a session, with the tree's latency in the views:
``max_clock_tree_path`` of ``clk`` 330.5 ps at SS and 199.6 ps at FF). Both
ran on four threads in a build folder of their own, on the working tree of
fd742b9 with the changes below. Run 8 is run 7's placement carried on (make
told to keep the placed database), since its own edits touch only later
stages.

Configuration chain
-------------------

In run 5 the chain from ``u_slice0`` to ``u_slice1`` missed by 184.2 ps. Its
pins lie on the south edges of both slices, so the placement estimate ran each
bit straight over the lower slice, where no buffer can stand, and the repair
left one ``BUFx3`` at the source. The global router then took every bit
through the spine instead, on M2 and M3 (bit 14: 201 um of M2 guides, 169 um
of M3, 38 um of M7), and the net reached 86 fF with 2.2 ns of slew. A global
route of run 5's tree with ``-resistance_aware`` took the same way.

The floorplan now gives each of the 66 bits that cross a slice (33 from
``u_slice0`` to ``u_slice1`` and 33 from ``u_slice2`` to ``u_slice3``) two
``BUFx4f`` repeaters, fixed in the spine at the end of each slice row, so that
every leg runs where buffers can stand. The power grid stage makes them
dont_touch after ``global_connect``, which passes over dont_touch cells, and
the placement's ``remove_buffers`` then keeps them. Placed, bit 14 reads::

    208.3  208.3 ^ u_slice0/cfg_out_data[14] (qee_slice)
     78.7  287.0 ^ chain_u_slice0cfg_out_data_14_0/Y (BUFx4f_ASAP7_75t_L)
    137.6  424.6 ^ chain_u_slice0cfg_out_data_14_1/Y (BUFx4f_ASAP7_75t_L)
     22.4  447.0 ^ u_slice1/cfg_in_data[14] (qee_slice)
    378.8   slack (MET)

No chain path is among the failing paths of run 8 at global route.

Clock tree
----------

The tick's capture flop at the north edge and its middle stage in the spine
sat on the register tree. The tree builder then spread its H-tree over the
whole die (sink region 272 x 492 um for 1,027 sinks), and the strip's
registers hung from branch points placed above the slices. A trial of run 5's
clock script on run 7's placement gave 519 to 697 ps at SS, with the
descriptor's capture flops at the west end 130 ps after the mean.

Both tick flops now leave the tree with the slices and get a feed of their
own from the clock port, with a delay chain to the registers' mean. The
register tree then covers the strip alone (sink region 271 x 87 um), and its
mean before the root's delay chain is 326 ps, so the chain grew from 4 to 10
``BUFx4``. After the chains, each group of registers (a leaf buffer's
registers, or all those behind one clock gate) is checked against the mean
and given a delay chain when more than 10 ps early, or moved to an earlier
tree net when more than 20 ps late. In run 8 no group was outside that window.
Trials that moved every group beyond 10 ps overshot, because a move loads the
tap's net and shifts its other groups, so a group now moves once at most.

=========================================  ==================  ==================
registers                                  run 5               run 8
=========================================  ==================  ==================
top registers at SS, placement estimate    474.3 to 680.7 ps   524.8 to 593.5 ps
top registers at FF, placement estimate    279.1 to 428.6 ps   299.3 to 343.0 ps
top registers at SS, global route          --                  539.4 to 610.6 ps
top registers at FF, global route          --                  306.8 to 353.0 ps
port registers at SS against the mean      --                  -24.1 to +37.4 ps
port registers at FF against the mean      --                  -12.0 to +25.2 ps
=========================================  ==================  ==================

The port registers' figures are read at global route.

Each slice's registers are taken as its clock pin plus the view's insertion
delay:

==========  ===================  ===================  ===================
slice       SS, estimate         SS, global route     FF, global route
==========  ===================  ===================  ===================
u_slice0    +2.9 ps              -16.0 ps             +11.5 ps
u_slice1    +10.2 ps             +12.1 ps             +45.9 ps
u_slice2    +9.1 ps              +3.0 ps              +37.1 ps
u_slice3    +2.6 ps              -13.0 ps             +14.2 ps
==========  ===================  ===================  ===================

The top's mean is 559.4 ps at SS on estimates, and 573.2 and 327.8 ps at SS
and FF on global-route wires. The upper slices' feeds are about 200 um longer
and slow down more than the register tree at global route, and at FF the feed
wires scale less than the buffers, so the upper slices come 37 to 46 ps late
there. The view's insertion delay (330.5 ps at SS, 199.6 ps at FF) stands for
the slice's mean of 333.3 and 189.9 ps in slice run 12.

Hold at FF
----------

In run 5 the descriptor's capture flops missed hold by 101.9 ps at FF, since
the tree clocked them about 190 ps after the register that the input's minimum
delay counts from. In run 8 they sit within the window, and at global route
the worst of them holds by 0.9 ps at FF (``capture_word[19]``), with setup at
-0.5 ps at SS. They still take eight ``BUFx2`` each. An input's delay counts
from the reference register's early clock arrival, and the capture flop's hold
from its late one, with no common-path credit between the two, so the 5%
derates open about 10% of the 560 ps insertion between them (56 ps at SS, 33
ps at FF) before the skew and the 8 ps of uncertainty. The clock tree stage
repaired hold at SS and FF together and inserted 4,792 hold buffers, most of
them on the top's scan paths, which are not reordered after the tree.

The clock script now reads the constraints again once its delay chains are
in place, so that the reference register is chosen on the final tree. Run 12
repeats run 8 from the same placement with that change.

Global and detailed routing
---------------------------

Global route found no overflow (466,535 um of wire, M7 3.7% used with 10% of
it in reserve against 25% on the lower layers, since M7 is the only signal
layer over the slices). Before its repair it read setup at -125.1 ps and hold
at -10.4 ps; after the repair at SS and FF together::

    271.7 ^ u_slice1/clk (qee_slice)
    781.1 v u_slice1/done_tag[0] (qee_slice)
   1010.3 v place8960/Y (BUFx12f_ASAP7_75t_L)
   1537.7 ^ u_merger.probe_slot$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    -96.4   slack (VIOLATED)

The failing paths start at the upper-left slice, whose completions and event
lane cross about 240 um to the hub and then pass the merger's release logic
(``probe_slot``, ``choose``, ``event_input[1]``), or run from the lower
slices' ``scan_in`` ports (-70.0 ps), which the flow times at half the period
like sign-off's functional mode. The upper-left slice's clock pin reads
271.7 ps here against 239.1 ps on placement estimates.

With ``report_ready`` at its revision-B budget of 472 ps, the worst path ends
at the report output's clock gate with +5.5 ps at SS. The descriptor inputs
hold +0.9 ps at FF and set up at -0.5 ps at SS, ``desc_ready`` +13.2 ps,
the report outputs +37.9 ps and ``tick`` +154.7 ps.

Detailed routing was stopped after its first pass, which took 70 minutes on
four threads (14.6 GB) and left 12,760 router markers in 403,622 um of wire
and 380,666 vias. As in the slice, they sit where the cells' pins are reached,
mostly on M2:

==============  =====  =====  =====  =====  ====  ====  ====  ===
marker          M2     M3     M4     M5     M6    M7    vias  M1
==============  =====  =====  =====  =====  ====  ====  ====  ===
eolKeepOut      3,766  558    363    63     0     3     0     0
Recheck         1,511  1,114  346    80     4     2     0     7
Short           1,026  508    141    136    14    20    89    0
Metal Spacing   293    998    164    163    8     2     0     41
EOL             656    180    80     19     0     1     0     0
CutSpcTbl       0      0      0      0      0     0     404   0
==============  =====  =====  =====  =====  ====  ====  ====  ===

.. image:: top_chain_and_tree.png
   :width: 320

The picture is run 8's globally routed top, from the routing tool's image
writer. The global-route congestion map shows the spine between the lower
slices and the hub's part of the strip (about 130 to 220 um from the west
edge) as the busiest areas, with the upper spine, the row channel's ends and
the side margins light. The run was not carried further, because setup still
missed by 96 ps and a second pass would have taken about as long again without
a marker report of places (``route.tcl`` writes it when the router ends).

Run 12
------

Run 12 repeats run 8 through global route with the constraints read again
after the delay chains. The tree came out the same (524.8 to 593.5 ps at SS),
and the hold repair before routing behaved the same (-122.2 against -122.7 ps
before it, 4,793 hold buffers), since the input paths' hold rests on the
derates above rather than on the reference register. At global route it
reads setup at -68.5 ps (TNS -1,469 ps) and hold at +0.2 ps at FF. The worst
path is now ``scan_in[7]`` into ``u_slice0``, and the merger's paths from the
upper slices miss by 24 to 28 ps. The upper slices' clock pins moved by up to
10 ps between the two global routes (``u_slice2`` 245.7 and 255.7 ps), which
is about the size of the change in those paths. ``report_ready`` holds
+12.6 ps at 472 ps, and the port registers lie within -24.7 and +36.7 ps of
the mean at SS and -12.6 and +24.6 ps at FF.

Results
-------

=====================================  ===============  ===============  ===============
figure                                 run 5            run 8            run 12
=====================================  ===============  ===============  ===============
setup WNS / TNS at SS, global route    -184.2 / -3,368  -96.4 / -2,409   -68.5 / -1,469
hold WNS at FF, global route           -101.9 ps        +0.9 ps          +0.2 ps
report_ready at 472 ps, SS             not read         +5.5 ps          +12.6 ps
chain u_slice0 to u_slice1             -184.2 ps        not failing      not failing
top registers at SS, estimate          206.4 ps spread  68.7 ps spread   68.7 ps spread
overflow                               0                0                0
router markers after the first pass    not run          12,760           not run
=====================================  ===============  ===============  ===============

Not checked
-----------

Every figure rests on the slice's views from its unrouted tree and the
fakerams' typical-only views, so all are estimates, and the routed slice will
bring a different insertion delay. Nothing was extracted: the top has no
routed database, so extraction, the repair after routing, the clock slew
limit, IR drop, DRC and LVS have not run. The floorplan and scan check passes
all 78 items on run 7's placement, chain repeaters included. The bump feed
points that the power grid stage now writes were compared with the
configuration on run 7's grid only, since run 7 was placed before that stage
changed. The specification's figures of the top's tree still describe run 5.