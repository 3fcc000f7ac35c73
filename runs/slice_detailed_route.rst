Slice: global-route estimate and detailed routing
=================================================

Runs 13 and 14 take run 12's clock tree database (commit 8d460dd, which is
also the slice RTL of fd742b9) through global routing and detailed routing,
on the working tree after fd742b9 with the changes below. The placement and
the tree are run 12's, so their figures are those of its record. Every stage
ran on eight threads in a build folder of its own. The later changes of this
record (the AND-OR cells left out of synthesis, the clock port buffer and the
clock slew limit) came while run 14 was routing, so neither run has them.

Global-route parasitics
-----------------------

On run 12's tree, a global route with the stage's former setting (a 0.25
adjustment on M2 to M6) had no overflow, but read far worse than the
placement estimate::

    wns max -1035.2     (placement estimate -54.7)
    wns min -383.6      (placement estimate 0.0)

The per-micron resistance and capacitance were not the cause. The platform's
signal estimate (32.3 ohm/um, 0.173 fF/um) lies between the per-layer values
that the global route uses (M3 36.3 ohm/um and 0.154 fF/um, M4 20.3 ohm/um and
0.189 fF/um), and the nets of the placed design's worst paths kept their
estimated capacitance within a few percent. The worst nets after global
routing were nets that cross a macro. The counters SRAMs of banks 0 and 2
stand one above the other in the middle of the slice (x 51 to 68 um, over
the whole height of the bank rows), with bank 1's limits SRAM beside the
upper one, and the SRAMs block M1 to M4. A net from one side to the other can
only cross on M6, with M5 to climb. The 0.25 adjustment took a quarter of
those two layers too, so the crossings overflowed, and the router cleared the
overflow with long detours through the bank channels::

    net bank_loop[2].u_bank.read_word[42]   pins 30 um apart, 377 um of route
    net _25938_                             pins 86 um apart, 360 um of route, 54 fF
    clknet_4_4_0 (bank 0 write-buffer leaf) pins 51 um apart, 400 um of route, 68.6 fF,
                                            1,138.6 ps of slew at its flops

The placement estimate cannot see any of this, since its Steiner trees cross
the macros freely. With no reserve on M5 and M6 the crossings route directly.
Trial routes on run 12's tree, without the router's pin access, at SS for
setup and FF for hold:

=====================================  ==========  =========  ==============  ==============
adjustment M2, M3, M4, M5 and M6       setup WNS   hold WNS   crossing nets,  crossing clock
                                                              route / HPWL    nets, route /
                                                                              HPWL
=====================================  ==========  =========  ==============  ==============
0.25 on every layer                    -589.2 ps   -457.6 ps  2.69            4.41
0.5, 0.3, 0.15, 0.1, 0.1               -316.9 ps   -204.7 ps  --              --
0.5, 0.3, 0.15, 0, 0                   -113.8 ps   -42.5 ps   --              --
0.25, 0.25, 0.25, 0, 0                 -87.3 ps    -15.6 ps   --              --
0 on every layer                       -81.4 ps    -14.5 ps   --              --
0.35, 0.25, 0.15, 0, 0                 -75.2 ps    -3.6 ps    1.26            1.59
=====================================  ==========  =========  ==============  ==============

The route over guide length is counted on the route guides, which overstate
short nets, so only the change between the rows means much. The slice now
routes with the last row (``LAYER_ADJUSTMENTS`` in the slice's make file),
which leaves the global route 395 mm long instead of 505 mm and within
about 20 ps of the placement estimate.

Repair at global route
----------------------

The stage now repairs setup and hold at SS and FF together on global-route
parasitics. A first try ran the repair after the router's pin access, and
made no progress in twelve minutes: each trial move and each undo
recomputed the access points of the moved cells. The repair now runs on a
route without pin access, and pin access and a full route for the detailed
router follow it. The incremental route after the repair may end with
overflow (it stopped the second try with GRT-0116), which the full route
must then clear.

================  ===========================  ============================
figure            global route, before repair  after repair and final route
================  ===========================  ============================
setup WNS at SS   -75.2 ps                     -56.7 ps
setup TNS at SS   -29,756.6 ps                 -12,225.5 ps
hold WNS at FF    -3.6 ps                      -16.4 ps (one endpoint)
hold WNS at SS    --                           -3.3 ps
hold cells added  --                           328
overflow          0                            0
wire length       394,940 um                   400,651 um
================  ===========================  ============================

The repair itself ended at -49.2 ps and +10.0 ps of hold, and the final route
from the access points moved both back a little. The hold miss at FF is a
direct scan hop between two write-buffer entries whose gated subtrees are
clocked 46 ps apart. The worst setup paths are those of run 12, from a bank's
``issue_rule`` through the write-buffer lookup into the counter SRAM's
``wd_in`` and ``addr_in``, and from ``sum_valid`` into a configuration
clock gate.

Detailed routing
----------------

Run 14 is the detailed route of run 13's global route, with a marker report
after every pass from the second on (the router writes none for its first).
The machine was shared with other runs at a load of about 17 on 15 cores, so
its times are long.

The first pass left nearly as many markers as run 9's, although the wire was
shorter (334,693 um against 385,891 um)::

    [INFO DRT-0199]   Number of violations = 13467.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing       77      0    287      0    869      0    220      0    304      0     15
    Recheck             10      0   1661      0   1143      0    345      0     69      0      4
    Short                0      2    781     43    465     10    135     23    249      1     11
    eolKeepOut           0      0   4362      0    542      0    385      0     81      0      3

So the detours of the old global route were not what held the router back.
Run 14 was stopped halfway through its fourth pass, since by then the
markers that the passes no longer removed were known (below):

======  ===================  ========  ============
pass    markers at its end   time      peak memory
======  ===================  ========  ============
1       13,467               34.9 min  15.7 GB
2       2,427                57.7 min  17.4 GB
3       1,881                32.3 min  17.7 GB
4       1,380 at 50%         9.9 min   --
======  ===================  ========  ============

Pin access before the first pass took 5.1 minutes. The reports of the
second and third passes place the markers:

* By the cell under the marker, the AO221x1 cells carry 0.7 to 0.9 markers a
  cell (635 of the third pass's 1,881 on 873 cells), the AO221x2 and the
  LVT AO32x1 cells 0.4 to 0.5 and the RVT AO32x1 cells 0.27. A scan flop
  carries 0.05 and a BUFx8 or BUFx12f buffer about 0.08.
* On the AND-OR cells the markers do not fall from pass to pass (551 on the
  LVT AO221x1 after the second pass, 559 after the third), while those
  elsewhere drop by a third. Of the 866 markers on the AO221x1 and AO32x1
  cells in the third pass's report, 776 name only nets of the cell itself,
  and 763 of those lie inside it, away from its edges. They are M2
  end-of-line keep-outs (582), end-of-line spacings (113) and shorts (60)
  between the access stubs of neighbouring pins of one cell.
  Neither a neighbour nor more routing space can remove them, so cell
  padding would not help.
* By local density (cell and tap area in 5 um squares), markers grow from
  6.5 a square at 50% to 8.9 at 70% and 12.8 at 80% in the second pass.
* Only 71 to 108 lie within 3 um of an SRAM edge, and the share under the M5
  and M6 straps (about a third) is close to the straps' share of the area
  (about a quarter). The SRAM pin edges and the power grid are not where the
  router stalls.
* The densest clusters are the write-buffer and configuration logic in the
  lower east part of the slice (x 90 to 100 um, y 70 to 90 um) and the bank
  channel of banks 0 and 2 (x 30 to 50 um), where most AND-OR cells sit.

The slice is therefore mapped without AO221x1, AO221x2 and AO32x1
(``SLICE_DONT_USE`` in the slice's make file, read by synthesis and by every
repair). The change needs a new synthesis, so run 14 does not have it.

Clock slew
----------

The project's clock slew check (``make signoff-clock-slew``, one session a
mode and corner, against 60 ps at every pin of the tree) was run on run 13's
netlist with its global-route parasitics in place of a final layout. It
fails, as it must on this tree::

    qee_slice func SS: 9870 clock pins (7360 register clock pins), worst slew 114.8 ps at clkbuf_0_clk/A, limit 60 ps
    CLOCK SLEW FAIL qee_slice func SS: 203 clock pins over 60 ps

It also fails with a missing parasitics file, rather than passing on an
unannotated netlist. The worst pin is the root buffer's input: the tree
builder placed its root among the registers, about 110 um from the ``clk``
pin, and the port's driver gives that net 96 ps of slew at SS. The next are
write-buffer leaves at 60 to 81 ps. The tree stage now places a BUFx12f
beside the pin before the tree is built (``CLOCK_PORT_BUFFER``), and the
SDC limits clock slew to the specification's 60 ps in sign-off's modes and
to 50 ps in the flow, where the tree builder's clock-net repair and the
later repairs read it. Whether the built tree then meets 60 ps is open. A trial
in the tree stage's session showed the buffer placed legally at the pin,
with the SRAMs' clock pins moved to its output net. The tree itself has not
been rebuilt with it.

Not checked
-----------

The slice has no routed database yet, so the ECO stage, extraction, fill,
the GDS, the routed timing views and a sign-off run have not run on it. The
changes that followed run 14 (synthesis without the AND-OR cells, the clock
port buffer and the clock slew limit) have not been routed. A synthesis of
commit 8d460dd's slice without the AND-OR cells gave 31,490 cells against
31,351 and 26 um2 more area, with none of them left in the netlist. Its
timing after placement, the tree built from the new port buffer, and
whether the detailed router then converges are the next run's to show. The
scripts of the ECO, finish, GDS and abstract stages were changed only where
this record says (a marker count in the ECO summary, a typical-corner view),
and have not been run since.

The new settings were taken through CI's steps once, on the working tree
with the 16-entry write buffer and the grown outline as it stood then
(eight threads, 10.4 minutes to placement). Synthesis kept no AND-OR cell
of the three, placement reached WNS -3.1 ps and TNS -15.6 ps at SS with
40,834 cells at 51.58%, the constraint check and the floorplan and scan
check (33 items) passed, the SS, TT and FF views and the LEF were written,
and sign-off's early run passed sdc, constrained and exceptions with the new
clock slew limit.
