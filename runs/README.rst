Runs
====

This table lists the runs of the slice (``qee_slice``) flow, oldest first, and
names the record that explains each change. Setup is read at SS and hold at
FF, after placement, with placement parasitics, 5% OCV and ideal clocks. Paths
that start or end at a fakeram rest on its typical-only view with a 10% derate,
so their figures are estimates. Overflow comes from global routing on M2 to
M6, a trial route up to run 8 and the flow's own stage from run 9, and DRC
waits for detailed routing. Area is that of cells and taps, without the macros.

===  ==========================================  =====  ========  ==========  =========  ========  =====  =========  ======  ==========================
run  change                                      stage  WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC    area um2   util.   record
===  ==========================================  =====  ========  ==========  =========  ========  =====  =========  ======  ==========================
1    four banks, first placement                 place  -1775.8   -8,263,018  -9.9       not run   --     6,862      55.0%   slice_scan_enable
2    flow multicycle on ``scan_en``, outline     place  -593.6    -1,010,849  -9.9       not run   --     6,300      51%     slice_scan_enable
3    four banks, later RTL, outline back         place  -472.0    -368,014    -9.8       not run   --     6,244      52.7%   slice_outline
4    three banks, new floorplan and outline      place  -476.6    -286,048    -9.9       not run   --     4,888      53.0%   slice_outline
5    ABC classic mapper at 600 ps                place  -127.1    -36,621     -9.9       not run   --     4,975      53.3%   slice_abc_mapping
6    ``repair_timing`` at placement              place  -7.1      -45.6       -9.9       not run   --     5,166      54.1%   slice_place_repair
7    outline 135.648 x 190.08                    place  --        --          --         not run   --     --         --      slice_checks
8    ``bank_hold`` constrained                   place  -19.4     -643.6      -9.9       0         --     5,158      53.0%   slice_outline
9    clock tree, SRAM taps, global route         grt    -24.2     -1,929.6    -26.7      0         --     6,007      56.3%   slice_clock_tree
10   scan chains restitched after the tree       cts    -25.6     -1,080      0.0        --        --     --         55.5%   slice_scan_reorder
11   gate enables and rule matches registered    place  -6.4      -18.1       -9.9       not run   --     5,193      53.1%   slice_rtl_paths
12   clock tree on run 11's placement            cts    -54.7     -12,282.7   0.0        --        --     --         54.8%   slice_rtl_paths
13   run 12 routed globally, M5 and M6 without   grt    -56.7     -12,225.5   -16.4      0         --     5,678      55.0%   slice_detailed_route
     reserve, repair at global route
14   detailed route of run 13                    route  --        --          --         --        *      --         --      slice_detailed_route
     (stopped in its fourth pass)
15   16-entry buffer, compares registered        place  -44.9     -1,214.4    -9.9       not run   --     7,369      53.2%   write_buffer_depth
16   lowest-entry choices as reductions          place  -68.1     -2,453.1    -9.9       not run   --     7,345      53.1%   write_buffer_depth
17   entry count registered, 12 scan chains      place  -21.8     -263.7      -9.9       not run   --     7,256      52.8%   write_buffer_depth
18   idle time and counter access registered     place  -5.7      -17.6       -9.9       not run   --     7,053      52.1%   write_buffer_depth
19   outline 147.744 x 206.82                    place  -7.3      -37.5       -9.9       not run   --     7,180      51.3%   write_buffer_depth
20   banks in one row along the north edge       place  -2.9      -26.3       -9.9       not run   --     5,169      53.0%   slice_bank_row
21   one row, macros mirrored, tree and global   grt    -117.1    -10,503.8   10.0       stopped   --     --         54.9%   slice_bank_row
     route
22   limit word registered, RTL of fd742b9       place  -2.5      -6.8        -9.9       not run   --     5,097      52.8%   slice_bank_row
23   run 19 with the limit word registered       place  -3.1      -15.6       -9.8       not run   --     7,252      51.6%   slice_bank_row
24   clock tree of run 23                        cts    --        --          --         --        --     --         --      slice_tree_taps
25   port buffer after the tree, measured SRAM   cts    -35.5     -674.5      0.0        --        --     --         53.7%   slice_tree_taps
     taps, on run 23's placement
26   run 25 routed globally                      grt    -129.0    -18,456.7   -74.1      0         --     --         --      slice_tree_taps
27   events stored oldest first, first version   place  -18.1     -90.2       -9.9       not run   --     7,155      51.3%   slice_event_order
28   events stored oldest first                  place  -17.6     -141.7      -9.9       not run   --     7,306      51.8%   slice_event_order
29   detailed route of run 26, three passes      route  --        --          --         --        1,546  --         --      slice_tree_taps
30   ECO repair on run 29, stopped               eco    -72.7     --          -21.3      --        --     --         --      slice_tree_taps
31   run 29 finished without repair, GDS         final  -143.5    -13,412.9   -56.4      --        1,546  --         53.8%   slice_tree_taps
32   repair on run 26's final guides, trial      grt    -80.5     -9,484.8    --         --        --     --         --      slice_route_repair
33   ECO of run 29 on its own extraction, with   eco    -72.7     --          -21.3      --        --     --         --      slice_route_repair
     locked cells, stopped in the route
34   placed again (RTL of 5f4b85f)               place  -36.8     -122.5      -9.8       not run   --     7,310      51.8%   slice_route_repair
34   leaf buffers moved, scan port buffers       cts    -17.8     -143.4      0.0        --        --     --         53.5%   slice_route_repair
34   repair inside the incremental route, and    grt    -31.7     -463.4      10.0       0         --     --         --      slice_route_repair
     on the final guides
34   detailed route, five passes                 route  --        --          --         --        59     --         --      slice_route_repair
34   finished without ECO repair, GDS, whole     final  -27.4     -435.2      -8.7       --        59     --         53.6%   slice_route_repair
     sign-off run (hold at SS, scan_in[0])
35   ECO of run 34: Vt swap, sizing, pin swap,   eco    -5.3      -26.6       10.0       --        --     --         --      slice_route_repair
     hold buffers (repair estimates)
36   drain choice for each take (RTL of          place  -4.7      -18.0       -9.8       not run   --     7,487      52.4%   slice_drain_route
     55d5603), scan ports kept on their nets
36   clock tree                                  cts    -3.7      -15.7       0.0        --        --     --         54.3%   slice_drain_route
36   global route                                grt    -33.1     -532.0      9.1        0         --     --         55.1%   slice_drain_route
36   detailed route, stopped after seven         route  --        --          --         --        3      --         --      slice_drain_route
     passes of 64
42   SRAM rows 0.48 um apart, HB cells for hold  place  -29.8     -122.1      -9.9       not run   --     7,614      52.8%   slice_row_gap
     repair (RTL of 316bef2)
42   clock tree                                  cts    -10.4     -53.9       0.0        --        --     --         54.8%   slice_row_gap
42   global route                                grt    -12.9     -124.1      9.9        0         --     --         54.9%   slice_row_gap
42   detailed route, five passes                 route  --        --          --         --        0      --         --      slice_row_gap
42   pass-through ECO, finish (sign-off run)     final  -11.5     -78.8       3.7        --        0      8,274      54.9%   slice_row_gap
47   ECO of run 42 with clock sizing and net     final  -560.5    -76,936.1   -234.8     --        0      --         55.1%   slice_route_eco
     splits (60785e7), discarded
48   ECO of run 42, setup and hold only          final  -8.9      -17.2       9.7        --        0      --         55.0%   slice_route_eco
     (0dfab56), finish, sign-off run
49   second round of Vt swaps on run 48          final  -5.8      -6.6        9.8        --        0      --         55.0%   slice_route_eco
     (3a7d037), routed, finish, no sign-off
50   second round on run 48's first round with   final  +2.5      0.0         6.2        --        0      --         55.0%   slice_route_eco
     the SRAM tap trim (747eb8a), sign-off run
51   oldest-first event lane, 75-bit ring        place  -5.4      -110.2      -9.9       not run   --     8,047      54.2%   slice_oldest_first
     entries, tree slew sizing (51bba9a)
51   clock tree                                  cts    -14.7     -34.5       0.0        --        --     --         56.1%   slice_oldest_first
51   global route                                grt    -29.9     -466.1      0.0        0         --     --         --      slice_oldest_first
54   drain choice for both write values, OR      place  -5.2      -15.7       -9.9       not run   --     8,059      54.2%   slice_write_choice
     trees for the selects (a79d783)
54   clock tree                                  cts    -1.5      -8.1        0.0        --        --     --         56.0%   slice_write_choice
54   global route, every net routed again after  grt    -15.3     -600.0      10.1       0         --     --         --      slice_write_choice
     the last repair (840b137)
54   detailed route, seven passes, extracted     route  -22.0     --          4.1        --        0      --         --      slice_write_choice
54   first ECO round, stopped in its route       eco    --        --          --         --        --     --         --      slice_write_choice
     (DRT-1231)
54   first ECO round, the flop's nets routed     eco    -18.0     --          8.4        --        0      --         --      slice_write_choice
     anew (16c589c), extracted
54   second round, Vt swaps and tap trims, 101   final  -26.1     -1,580.5    8.4        --        --     --         56.5%   slice_write_choice
     nets left without wires
54   second round, those nets routed (6e913e2),  final  +2.9      0.0         7.7        --        0      8,645      56.5%   slice_write_choice
     sign-off run (SIGNOFF FAIL, one port)
54   second round with input port buffers        final  +2.9      0.0         8.1        --        0      8,646      56.5%   slice_write_choice
     (6a98ec9), sign-off run (SIGNOFF PASS)
64   clean build of run 54's RTL and scripts     place  -5.2      -15.7       -9.9       not run   --     --         54.24%  top_three_faults
     on another machine (bd4cf60)
64   clock tree                                  cts    -1.5      -8.1        0.0        --        --     --         55.98%  top_three_faults
64   global route                                grt    -15.3     -233.4      10.1       0         --     --         --      top_three_faults
64   detailed route, seven passes                route  --        --          --         --        0      --         --      top_three_faults
64   first ECO round, stopped in its route       eco    --        --          --         --        --     --         --      top_three_faults
     three times (DRT-1231 at other flops)
64   first ECO round, fourth try (6a5e1db),      eco    -21.8     --          9.9        --        0      --         --      top_three_faults
     extracted
64   second round, Vt swaps only, stopped in     eco    -3.1      --          7.5        --        --     --         --      top_three_faults
     its route (estimates)
64   second round with the clock branch step     final  +4.1      0.0         7.1        --        0      --         56.54%  top_three_faults
     (c802c53), finish and GDS
69   clean build of run 64's flow (ac71bc5) on   place  -5.2      -15.7       -9.9       not run   --     --         54.24%  top_three_faults
     another machine
69   clock tree                                  cts    -1.5      -8.1        0.0        --        --     --         --      top_three_faults
69   global route                                grt    -15.3     -600.0      10.1       0         --     --         --      top_three_faults
69   detailed route, seven passes, extracted     route  -22.0     --          4.1        --        0      --         --      top_three_faults
70   clean build of run 64's flow (ac71bc5) on   place  -5.2      -15.7       -9.9       not run   --     --         54.24%  top_three_faults
     a third machine, eight threads
70   clock tree                                  cts    -1.5      -8.1        0.0        --        --     --         --      top_three_faults
70   global route                                grt    -15.3     -600.0      10.1       0         --     --         --      top_three_faults
70   detailed route, seven passes, extracted     route  -22.0     --          4.1        --        0      --         --      top_three_faults
===  ==========================================  =====  ========  ==========  =========  ========  =====  =========  ======  ==========================

Run 7 stopped at the constraint check after placement, on three unconstrained
outputs (``bank_hold``). Run 8 repeats exactly from a clean build of the same
RTL, with every figure the same. Its 25 failing endpoints at SS run from a
limits macro through the threshold compare into ``event_data``.

Runs 15 to 19 are placements of the working tree with the dispatcher's
write-demand rule and 16-entry write buffers, each with the RTL change of its
row, at an outline of 146.016 x 204.39 um up to run 18.

Runs 20 to 22 are the RTL of fd742b9 in a build folder of their own on four
threads (run 21's tree and global route on six and four). Run 20's figures
are those after placement, run 21's those after the repair at global route,
stopped before its final route. Run 23 is the working tree that this table's
commit holds, on four threads.

Run 24 stopped at the SRAM tap search of the clock tree stage: in the grown
slice no tree buffer lay within 100 um of bank 0's limit macro, whose clock
pin sits at the macro's north end. The search now reaches 160 um. With that,
all six SRAMs were tapped in a rerun of the stage, on six threads, which then
stopped in the hold repair with RSZ-0060 (the buffer count limit) after
9,450 hold buffers. Before it, setup after the tree's repair read -244.7 ps
at SS into bank 0's write-buffer drain choice (-334.4 ps before repair), and
hold still missed by 98.1 ps at the counter macros' ``wd_in``. Both came from
the tree stage itself, a port buffer put in before the tree and SRAM taps
chosen on a poor estimate, and not from the RTL (run 25).

Run 29 is the detailed route of run 26, stopped after its third pass by
``ROUTE_ITERATIONS=2`` (16,699, 2,075 and 1,546 router markers, 30, 40 and
31 minutes on ten threads, 23.9 GB at its peak), so that the ECO, finish and
sign-off stages could follow in the same session. Its DRC column counts
router markers, not a DRC deck's results.

Run 30 is the ECO stage on run 29's extracted database. Its repair took
setup from -143.5 to -72.7 ps at SS and hold from -56.4 to -21.3 ps at FF
(resizing, seven hold buffers), but a first attempt crashed in the resizer's
buffer-removal move and a second stopped in the incremental global route
(GRT-0116). With both fixed, the router's pass over the repaired database
grew past a million markers, since legalization had moved cells under routed
wires, and was stopped. Run 31 passes run 29 through the ECO stage unrepaired
(``ECO_REPAIR=0``), then fill, extraction and GDS, for the first sign-off run.
Its figures are extracted: clock slew reaches 272.3 ps at a write-buffer
flop, and the registers' clock arrives 289.2 to 422.3 ps after the pin at SS.
The first whole sign-off run of the slice read run 31 (the worktree of
93be23e with the ECO script of this table's commit): IR drop 0.46% on VDD
and 0.41% on VSS at 23.0 mW, equivalence of all 11,302 registers and 161
outputs to the synthesized netlist, gate-level simulation passing, and
misses in structure (constant ``event_data[72]``), routing, DRC, LVS (63
shorts), slack, clocks (slew 268.2 ps, port skew 53.1 ps) and electrical.

Runs 25 and 26 are the RTL of commit e9263f0 with the tree stage's two fixes,
on six threads for the tree and eight for the global route. Run 26's figures
come from the final global route, after the repair that ran on the first
route (-39.3 ps of setup there, hold closed); its hold figure is the FF
corner's.

Run 10 stops after the clock tree stage and was not routed. Run 11 is placement only, and run 12 its clock tree stage with the reorder. Run 9 stopped in detailed routing, with 14,606 router markers after the first
pass. Its setup and hold are read on placement estimates with the built tree,
after the tree's repair, since global-route parasitics read several hundred ps
worse (see its record). Its area and utilization are those of the globally
routed database. Extraction, IR drop and DRC have not run yet, and the timing
views of the slice still come from the placed database with ideal clocks, so
the top reads estimates from them.

The first detailed-routing pass of run 9's globally routed database, repeated
alone on eight threads (32 min, 15.9 GB), left the same 14,606 markers. Two
thirds are on M2: 4,587 end-of-line keep-outs, 1,595 rechecks, 1,163 shorts
and 707 end-of-line spacings. M3 has 996 spacing markers and 631 shorts, and
the upper layers fewer than 1,000 each. The wire is 385,891 um (M3 154,034 um,
M2 55,459 um) with 257,049 vias from M2 to M3, so the markers sit where the
cells' pins are reached, not in the long wires. The report of their places
was not written, since the run was stopped in its second pass.

Runs 13 and 14 take run 12's tree database through the new global-route
settings and detailed routing, on the working tree after fd742b9 with eight
threads. Run 13's figures are read after its repair, on global-route
parasitics, and its hold figure is the FF corner's (SS -3.3 ps). Run 14 was
stopped in its fourth pass, with 13,467, 2,427 and 1,881 router markers after
the first three (*), most of the rest between the access stubs of AND-OR
cells' own pins.

Stage times of run 8 on six threads: synthesis 51 s, floorplan 15 s, power
grid 55 s, placement with scan and repair 5 min 21 s, constraint check 25 s,
abstract 25 s. Run 9: clock tree with repair 27 min, global route with pin
access and repair 12 min, detailed route stopped in its second pass after
51 min.

Top
---

The top (``qee_top``) is built on the slice's views. Its figures are read the
same way, over the whole core (slices and macros included) for utilization,
and its area column counts its own cells and taps without the slices and the
five fakerams.

===  ==========================================  =====  ========  ==========  =========  ========  ======  =========  ======  ==========================
run  change                                      stage  WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC     area um2   util.   record
===  ==========================================  =====  ========  ==========  =========  ========  ======  =========  ======  ==========================
1    first placement on the slice's views        place  -222.5    -52,855     -9.8       not run   --      4,735      73.5%   top_place_constraints
2    constraints after the scan swap, chains     place  -1.5      -8.8        -9.8       not run   --      4,639      73.4%   top_place_constraints
     out and back, upper scan ports west,
     merger window compare
3    clock tree on the placed slice's views      cts    --        --          --         not run   --      --         --      top_clock_tree
4    slice views after its tree, stock tree      cts    -205.4    -19,867     -172.6     not run   --      --         --      top_clock_tree
5    slices fed apart, delay chains              grt    -184.2    -3,368      -101.9     0         --      --         73.9%   top_clock_tree
6    slice run 11's views, commit 8d460dd        place  -2.3      -2.3        -9.8       not run   --      4,725      73.5%   slice_rtl_paths
7    slice run 12's views after its tree, chain  place  -30.3     -64.0       -9.8       not run   --      4,723      73.5%   top_chain_and_tree
     repeaters in the spine
8    tick flops fed apart from the tree, M7      route  -96.4     -2,409      0.0        0         12,760  5,298      73.9%   top_chain_and_tree
     reserve 10%
9    write-demand count W, slice run 19's views  place  -339.4    -130,977.7  -9.4       not run   --      5,860      75.8%   write_buffer_depth
10   next state of each bank with and without    place  -213.8    -17,770.0   -9.2       not run   --      5,877      75.8%   write_buffer_depth
     a pop
11   also with and without a bubble request      place  -148.0    -56,779.1   -9.2       not run   --      6,300      76.0%   write_buffer_depth
12   constraints read again after the chains     grt    -68.5     -1,469      0.0        0         --      5,296      73.9%   top_chain_and_tree
13   head's bank decode stored with each         place  -89.2     -15,631.4   -9.2       not run   --      --         76.0%   write_buffer_depth
     descriptor, no chain repeaters
14   fence region for the dispatcher during      place  --        --          --         not run   --      --         --      top_dispatch_terms
     global placement
15   dispatcher terms for both head candidates,  place  -138.2    -1,041.2    -9.2       not run   --      6,759      76.3%   top_dispatch_terms
     its registers held at the hub
16   input registers held west of the wheel      place  -74.3     -4,048.1    -9.2       not run   --      6,982      76.4%   top_dispatch_terms
17   fit flags from either bound on W            place  -34.3     -235.8      -9.3       not run   --      6,822      76.3%   top_dispatch_terms
18   run 17 from a clean build                   place  -34.3     -235.8      -9.3       not run   --      6,822      76.3%   top_dispatch_terms
19   both boxes narrowed toward the wheel        place  -45.1     -1,123.7    -9.2       not run   --      6,834      76.3%   top_dispatch_terms
20   clock tree of run 17                        cts    --        --          --         --        --      --         --      top_tree_route
21   slice run 31's routed views, RTL of         place  -46.3     -361.1      -44.6      not run   --      6,816      76.3%   top_tree_route
     37450e3
22   clock tree of run 21, balanced to the       cts    -132.5    -8,257.4    -45.4      --        --      --         76.7%   top_tree_route
     slice registers' mean
23   run 22 with a second hold repair            cts    -132.5    -8,281.0    -35.9      --        --      --         76.7%   top_tree_route
24   run 23 routed globally                      grt    -275.5    -18,031.4   -35.8      0         --      --         --      top_tree_route
37   slice run 34's routed views, RTL of         place  -46.1     -1,593.3    -45.3      not run   --      6,869      76.4%   top_route_final_guides
     caf7bf4
38   clock tree, group search to 100 um and      cts    -237.8    -76,211.2   -161.0     --        --      --         --      top_route_final_guides
     six rounds (stopped in repair)
39   clock tree, feed chains behind the feed     cts    -116.7    -13,902.8   -45.7      --        --      7,668      76.8%   top_route_final_guides
     buffers
40   run 39 routed globally (stopped in repair,  grt    -381.9    -117,040.0  -165.8     0         --      --         --      top_route_final_guides
     GRT-0228)
41   RTL of 0aab5d8 (16 places a slice), slice   place  -50.6     -685.9      -30.9      not run   --      7,504      76.7%   top_route_final_guides
     run 34's views
43   run 41's placement, late groups on feeds    cts    -112.3    -17,738.3   -21.3      --        --      --         77.2%   top_late_groups
     of their own, HB cells in hold repair
44   run 43 routed globally, hold repair on      grt    -148.9    -24,387.3   -41.3      0         --      --         --      top_late_groups
     buffers only
45   RTL of aebb823 (merger), slice run 42's     place  -63.1     -5,105.5    -49.6      not run   --      --         76.7%   top_input_dispatch
     views (pass-through ECO)
46   run 45's placement, registers north of the  cts    -83.2     -25,440.0   0.0        --        --      --         77.2%   top_input_dispatch
     strip on feeds, 515 hold buffers
46   global route                                grt    -139.9    -13,026.2   -25.1      0         --      --         --      top_input_dispatch
52   RTL of 1de39d3 (nine chains, a probe        place  -55.8     -3,544.6    -36.7      not run   --      --         76.8%   top_chains_probe
     register a slice), slice run 42's views
52   clock tree, driver sizing                   cts    -83.6     -14,394.4   0.0        --        --      --         77.2%   top_chains_probe
52   global route                                grt    -598.1    -46,499.0   0.0        0         --      --         --      top_chains_probe
53   detailed route of run 46, stopped in its    route  --        --          --         --        --      --         --      top_chains_probe
     first pass (memory)
55   upper slices' probe registers in the row    place  -151.2    -70,074.6   -38.2      not run   --      --         76.8%   top_route_layers
     channel (not kept)
55   clock tree                                  cts    -181.7    -36,512.7   0.0        --        --      --         77.3%   top_route_layers
55   first global route, stopped in repair       grt    -253.0    -122,734.1  --         0         --      --         --      top_route_layers
56   run 52's tree, full routes that weigh each  grt    -103.4    -7,145.9    -5.1       0         --      --         --      top_route_layers
     layer's resistance (3613949)
57   320 ps on every net, a tie cell for each    place  -80.5     -25,761.6   -37.5      not run   --      --         76.8%   top_slew_limits
     constant pin, port buffers (fadc231)
57   clock tree                                  cts    -134.8    -56,645.0   -82.4      --        --      --         77.3%   top_slew_limits
57   first global route, stopped                 grt    --        --          --         --        --      --         --      top_slew_limits
58   run 57's tree without the SDC's limit       cts    --        --          --         --        --      --         --      top_slew_limits
     (stopped after the balancing)
59   ties and port buffers without the limit     place  -58.1     -6,524.9    -36.7      not run   --      --         --      top_slew_limits
60   clean build of 4732ac9 on slice run 54's    place  -100.0    -5,846.9    -20.7      not run   --      --         76.80%  top_scan_reorder
     views
60   clock tree, chains restitched               cts    -133.4    -9,110.1    -2.3       --        --      --         77.09%  top_scan_reorder
60   global route                                grt    -126.4    -10,211.9   0.0        0         --      --         --      top_scan_reorder
61   run 59's placement, slice run 54's views    cts    -114.7    -23,142.3   0.0        --        --      --         77.25%  top_scan_reorder
63   run 61 with the chains restitched           cts    -114.7    -23,336.9   0.0        --        --      --         77.04%  top_scan_reorder
63   global route                                grt    -121.3    -11,355.7   0.0        0         --      --         --      top_scan_reorder
63   detailed route, 20 passes, unrepaired ECO   final  -151.3    -21,559.1   -27.2      0         2       --         77.09%  top_scan_reorder
     (``ECO_REPAIR=0``), finish and GDS
65   the three faults of the top mended          place  -71.2     -15,413.8   -9.2       not run   --      --         76.97%  top_three_faults
     (RTL of 4859b68), slice run 64's placed
     views
66   RTL of 4859b68 on slice run 64's            place  -94.5     -19,488.9   -32.4      not run   --      --         77.00%  top_three_faults
     finished views
66   clock tree, chains restitched               cts    -106.9    -20,370.0   0.0        --        --      --         77.29%  top_three_faults
66   global route, stopped on GRT-0116           grt    --        --          --         839       --      --         --      top_three_faults
     (overflow where the spine meets the row
     channel)
67   RTL of b2ea2c2 (entry and room stops) on    place  -122.7    -42,654.7   -26.7      not run   --      --         76.96%  top_three_faults
     slice run 64's finished views
67   clock tree, chains restitched               cts    -229.8    -87,466.6   0.0        --        --      --         77.24%  top_three_faults
67   global route, M8 guard without capacity     grt    --        --          --         905       --      --         --      top_three_faults
     (d4be60a), stopped on GRT-0116
68   long-wire limit from M7, the global         place  -272.6    -185,485.1  -34.6      not run   --      --         76.91%  top_three_faults
     placer's repair virtual (not kept)        
70   flow of ac71bc5, RTL of b2ea2c2, placed     place  -121.1    -24,041.8   -9.2       0 *       --      --         76.96%  top_three_faults
     slice views (slice run 69)
71   vertical wires estimated on M7              place  -95.0     -24,171.4   -9.2       0 *       --      --         76.93%  top_three_faults
72   run 71 with the long-wire limit from M7,    place  -1,243.4  --          --         not run   --      --         --      top_three_faults
     the global placer's repair virtual,
     stopped in the setup repair
73   chain repeaters beside the slices' pins,    place  -123.3    -16,764.4   -9.2       0 *       --      --         76.92%  top_three_faults
     two repeaters for each ring net
74   three repeaters for each ring net           place  -47.3     -5,679.9    -9.2       0 *       --      --         76.91%  top_three_faults
     (2617db7)
75   a column for each ring run (934cde1), on    place  -121.3    -21,814.5   -15.2      1,136 *   --      --         76.92%  top_three_faults
     the saved trial slice views
75   clock tree                                  cts    -154.3    -4,642.1    0.0        --        --      --         --      top_three_faults
75   global route, M8 guard                      grt    -124.8    -3,970.9    10.2       0         --      --         --      top_three_faults
76   flow of cc81f7a (the scripts of 934cde1)    place  -80.6     -7,575.2    -9.2       0 *       --      --         76.91%  top_three_faults
     on slice run 70's placed views
77   run 75 again: flow of cc81f7a on the        place  -121.3    -21,814.5   -15.2      1,136 *   --      --         76.92%  top_three_faults
     trial views, four threads
77   clock tree                                  cts    -154.3    -4,642.1    0.0        --        --      --         --      top_three_faults
77   global route, M8 guard                      grt    -124.8    -3,970.9    10.2       0         --      --         --      top_three_faults
===  ==========================================  =====  ========  ==========  =========  ========  ======  =========  ======  ==========================

Runs 70 to 74 are placements on the placed slice's views of slice run 69,
and run 75 on the trial views saved from its global route stage, on three
or four threads beside the slice's route. Their overflow (*) is
that of a first global route of the placed top with the clock nets left out
(runs/probes/top_placed_route.tcl), and run 72's WNS is where its setup
repair began.

Run 1 is working tree a2da752 with the top's floorplan edits, and run 2 the
same tree with the changes of its record. Run 2 repeats exactly from a fresh
synthesis. Runs 3 to 5 are the working tree with the later changes of the
clock tree record. Runs 3 and 4 were stopped in the clock tree stage, run 3
at the tree itself and run 4 in its hold repair, so their figures are those of
the tree as built. Run 5 reached global route, and its figures are read there
after repair, with global-route parasitics. Its utilization is that after the
clock tree stage. Run 6 is placement only, on a clean checkout of commit
8d460dd with the views of slice run 11.

Runs 7, 8 and 12 are the working tree of fd742b9 with the changes of their
record, on views written from slice run 12's database after its clock tree,
in a build folder of their own on four threads. Run 8 carries run 7's
placement on. Its timing is read at global route after repair, with
global-route parasitics, and its router markers after the first pass of
detailed routing, where it was stopped. Its area and utilization are those of
the globally routed database. Run 12 repeats run 8 from the same placement
through global route.

Runs 9 to 11 are placements of the working tree of slice runs 15 to 19, on
the views of slice run 19, in a build folder of their own on four threads. Run 13 is the same with the
input's decode of the head descriptor, on views of the slice rebuilt from
that tree.

Run 20 is the clock tree stage on run 17's placement (commit e4f4398, the
slice's placed views, four threads). It put the top's registers at 2,275 to
2,476 ps at SS, against 525 to 594 ps in run 8, with the slices' clock pins
near 2,060 ps. Setup read -505 ps before repair and -461 ps after it, and
the run was stopped in hold repair with 4,860 endpoints missing. It had read
the placed slice's views, whose clock pin carries the slice's unbuffered
clock net (record "Top: clock tree on the routed slice's views").

Runs 21 to 24 are the working tree of 37450e3 with the changes of their
record, on views written from slice run 31's routed database, in a build
folder of their own on four threads. Run 22 stopped in its report after the
repair, before writing its database, so its figures are those of the log.
Run 23 repeats it. Their timing is read on placement estimates after the
stage's repair, and run 24's at global route after its repair, with the hold
figures over both corners.

Runs 14 to 19 are the working tree of e9263f0 with the changes of their
record, on the views of the landed slice's placement, in a build folder of
their own on four threads. Run 14 stopped in global placement (GPL-0307).
Run 18 repeats run 17 from a clean build of the top, and run 19 was not
kept.

Runs 37 to 40 are the working tree of caf7bf4 with the changes of their
record, on views written from slice run 34's routed database, in a build
folder of their own on four threads. Run 38 was stopped in its repair, so its
figures are those of the tree as built. Run 39's are read on placement
estimates after the stage's repair. Run 40 stopped in the repair after its
first global route, and its figures are those of that route before repair,
with global-route parasitics. Their hold figures are over both corners.
Run 41 is commit fce5de3 (RTL of 0aab5d8) on the same views, four threads.
Its 1,268 more scan flops and 635 um2 more of the top's own area than run 37
are the merger's four more event places for each slice. Its worst paths are
a slice's scan arc into ``scan_out[28]`` (-50.6 ps), ``u_slice2``'s
completion into ``probe_slot`` (-44.0 ps) and the merger's event-input
capture into the report output (-44.0 ps). Its tree stage was stopped.

Run 43 is commit 9e9db24 (RTL of 0aab5d8) on run 41's placement and slice
run 34's routed views, four threads. Its hold repair freed the HB delay
cells, as the slice's did at the time. Run 44 routes run 43's tree globally
on the scripts of 1b49e7f, in which hold repair at the top keeps to the
buffers.

Run 36 is commit caf7bf4 (RTL of 55d5603) in a build folder of its own on
ten threads. Its first detailed route asked for 64 passes and was stopped
after seven (18,468, 2,466, 2,036, 147, 18, 3 and 3 markers), since two of
the last three markers lie between the abutting bank 0 and bank 2 SRAMs,
where no pass can clear them, and the remaining passes would not have ended
in time. It was started again with ``ROUTE_ITERATIONS=5`` and stopped in
its second pass. The placed
area of 7,487 um2 is 7,372.7 um2 of cells and 113.9 um2 of taps.

Run 42 is commit 9675d13 (slice RTL of 316bef2) in a build folder of its
own on ten threads, with ``ROUTE_ITERATIONS=12``, through detailed route.
Its routed database then went two ways. A copy ran extraction, a
pass-through ECO (``ECO_REPAIR=0``), finish and GDS on four threads on the
scripts of 1b49e7f, and its sign-off run is the slice's in
runs/signoff.csv. The first folder went on into the ECO with repair on the
same scripts. The placed area of 7,614 um2 is 7,499.9 um2 of cells and 114.0
um2 of taps.


Runs 60, 61 and 63 are on the views of slice run 54's finished database
(slice RTL of a79d783), in build folders of their own on four threads.
Run 60 is a clean top build of 4732ac9 from synthesis through global route.
Runs 61 and 63 start from run 59's placement, made on slice run 42's views,
whose abstract LEF is byte for byte that of run 54. Run 61 is the tree stage
of 0994f82 and was stopped in its global route. Run 63 is the tree stage
with the chains restitched and the global route of 4732ac9.

Runs 65 to 68 are on slice run 64's views, in build folders of their own on
eight threads up to global route. Run 67 is the RTL of b2ea2c2 from
synthesis through its tree stage, and its global route ran on the scripts of
d4be60a, for which its earlier stages' stamps were written again (record
top_three_faults). Run 68 is the RTL of b2ea2c2 placed with the scripts of
208a387, which were then reverted.
