Slice: the drain choice through the whole flow
==============================================

Run 36 takes the RTL of 55d5603, with the write buffer's drain choice worked
out for each take of the current cycle, and the scan restitch that keeps each
scan input port on its own net, through the whole slice flow (commit caf7bf4,
ten threads). Placement repeats the trial of the drain choice exactly: -4.7
ps of setup at SS with 44,596 cells at 52.35%. Of the placed area, 7,372.7
um2 are logic and flops, 113.9 um2 are the 3,907 taps and 8,426.9 um2 the six
SRAMs, in a core of 30,396.9 um2.

The gain of the placement did not last through the tree and global route.
After the tree's repair setup read -3.7 ps, and at the end of global route
-33.1 ps (TNS -532.0 ps), 1.4 ps worse than run 34. The worst path now starts
at the bank's ``final_write_back`` flop, clocked 393.2 ps after the pin at
SS, and ends at ``drain_select`` 24 cells later, clocked at 345.6 ps. The
tree costs the path 48 ps of skew, less 27 ps of common path::

                      393.2  393.2   clock network delay (propagated)
       4    6.5   90.2   97.9  491.1 ^ bank_loop[1].u_bank.final_write_back$_SDFF_PN0_/QN
       ...
                44.1    0.1 1289.2 ^ bank_loop[1].u_bank.u_buffer.drain_select[10]$_SDFF_PN0_/D
                      345.6 1288.6   clock network delay (propagated)
                             -33.1   slack (VIOLATED)

Of the 42 failing endpoints at global route, 28 are ``drain_select`` of
banks 0 and 1, 11 are counter SRAM ``wd_in`` pins behind hold buffers, and
the rest ``event_data`` and ``used``.

Hold took 4,886 buffers by the end of global route, against 1,728 in run 34:
2,489 at the tree, 1,946 after the first global route and 464 after the
final one. Of the nets that the hold buffers drive, 959 end at scan inputs,
1,220 at further hold buffers and most of the rest at logic inputs ahead of
the write buffer's entries and the counter SRAM's ``wd_in``. The registers'
clock spread from 307.8 to 407.1 ps at SS (run 34: 310.8 to 390.8 ps), and
the write buffer's gated groups arrive about 30 ps after the ungated flops
at FF, so paths from ungated flops into the entries and their scan hops need
the delay. Utilization rose to 55.05% at global route (run 34: 53.61%).

Routing hotspot
---------------

Run 34's last router markers lay at x 43 to 48 um, y 123 to 130 um. That
12 x 12 um window of run 34's global route holds 699 cells on 70% of its
area, among them 58 BUFx12f clock buffers. They belong to the trees of bank
0's 16 write buffer entries. Each entry's 136 flops sit beside the SRAM pins
they feed, over about 60 x 110 um on both sides of the counter SRAM's
column, and the tree builder gives each of the 16 gated nets a three-level
tree of its own. Since the entries spread alike, their branch points
coincide, and the legalizer packs the branch buffers around one point.

A trial on run 34's placement split every gate whose sinks spread over more
than 40 um into copies of at most 32 sinks each, placed at the middle of
their group (flow/scripts/clock_gate_split.tcl in a scratch copy, not in the
flow). It gave 369 clock nets in place of 107, but the builder still put
about three buffers on each copy's net, 1,738 buffers against 1,774, and the
registers' mean at the SRAM tap step rose from 341.0 to 360.3 ps at SS. Its
repair had not ended after 3 h 20 min on three threads and was stopped.

Three shorter trials then built only the tree on run 34's placement, with the
SRAMs' clock pins left off and no repair, and read the result on placement
estimates (four threads each): the stock tree, the split gates with a tree
below each copy, and the split gates as ICGx4 copies that drive their groups
directly (``clock_tree_synthesis -clk_nets`` without the copies' nets).

=====================================  ================  ================  ================
figure                                 stock             split, trees      split, direct
=====================================  ================  ================  ================
clock buffers                          1,791             1,757             415
registers at SS                        324.0 to 391.5    339.6 to 411.7    284.6 to 395.7
registers at FF                        186.7 to 233.0    196.7 to 240.3    165.6 to 241.5
setup at SS before repair              -88.8 ps          -167.3 ps         -173.6 ps
hold at FF before repair (TNS)         -40.1 (-22,966)   -50.4 (-14,475)   -58.3 (-14,718)
hotspot window: cell area, clock bufs  100.6 um2, 75     86.8 um2, 26      83.1 um2, 4
=====================================  ================  ================  ================

Driven directly, the copies remove three quarters of the clock buffers and
empty the hotspot window of them, and the hold misses to be repaired fall by
a third. The builder, however, puts the 367 gate copies on the tree it keeps
for macros, apart from the register tree, so the registers spread over 111
ps at SS and setup before repair is worse. A flow change needs the copies'
clock pins balanced with the registers before it can be judged at the tree
stage's repair.

Useful skew on ``drain_select``
-------------------------------

On run 36's global route, the ``drain_select`` flops of banks 0 and 1 have
-16.6 and -33.1 ps of setup at their D pins and those of bank 2 +0.7 ps. A
trial that delays their clock by a buffer on each leaf net (``insert_buffer
-load_pins``) stopped the session with signal 11 in the first insertion, on
the globally routed database. It was not tried on the placed tree.

ECO
---

The ECO stage now also runs ``repair_design`` on the extracted wires when
pins exceed their slew limit, ahead of the setup and hold repair. On run
34's routed database (trial, repair only, two threads) it took the 16 pins
over 320 ps at SS to none, without a crash, and 323 nets lost their wires for
the router.

Detailed route
--------------

The first detailed route of run 36 asked for 64 passes. After seven it held
3 markers (18,468, 2,466, 2,036, 147, 18, 3 and 3), against 59 after five in
run 34, and one of them lay near run 34's hotspot (M3 at 54.2, 136.1 um). Two are
M4 spacing between the first read data pin at the south end of a bank 0 SRAM
and the bank 2 SRAM that abuts it from below::

    violation type: Metal Spacing
        srcs: net:bank_loop\[0\].u_bank.limit_read_data\[0\] inst:bank_loop\[2\].u_bank.u_limits.u_macro
        bbox = (16.6960, 122.2560) - (16.7200, 122.3040) on Layer M4

Both shapes are fixed, so no pass can clear them, and the floorplan now
leaves 0.48 um between the SRAM rows (d521d24). Placed on run 36's netlist
with that gap (trial, two threads), the slice read -29.8 ps (TNS -122.1 ps)
at 52.77%, worst from bank 0's ``sum_op`` into ``probe_rearm_tick``, and the
floorplan and scan check passed 33 of 33. That placement has not been taken
further. Since every later pass of the run took four to
five minutes for the same markers, the route was stopped and started again
with ``ROUTE_ITERATIONS=5`` from the same global route, whose first pass
repeated the 18,468 markers.

Not run
-------

The ECO with repair, finish, GDS and a sign-off run of run 36 have not run:
its second route, limited to six passes, was stopped in its second pass
to free the cores for the tree trials above. The split clock gates and the useful-skew
trial are not in the flow.
