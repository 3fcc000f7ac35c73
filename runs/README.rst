Runs
====

This table lists the runs of the slice (``qee_slice``) flow, oldest first, and
names the record that explains each change. Setup is read at SS and hold at
FF, after placement, with placement parasitics, 5% OCV and ideal clocks. Paths
that start or end at a fakeram rest on its typical-only view with a 10% derate,
so their figures are estimates. Overflow comes from a trial global route on M2
to M6, which is not yet a stage of the flow, and DRC waits for detailed
routing. Area is that of cells and taps, without the macros.

===  ==========================================  =====  ========  ==========  =========  ========  ===  =========  ======  ==========================
run  change                                      stage  WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC  area um2   util.   record
===  ==========================================  =====  ========  ==========  =========  ========  ===  =========  ======  ==========================
1    four banks, first placement                 place  -1775.8   -8,263,018  -9.9       not run   --   6,862      55.0%   slice_scan_enable
2    flow multicycle on ``scan_en``, outline     place  -593.6    -1,010,849  -9.9       not run   --   6,300      51%     slice_scan_enable
3    four banks, later RTL, outline back         place  -472.0    -368,014    -9.8       not run   --   6,244      52.7%   slice_outline
4    three banks, new floorplan and outline      place  -476.6    -286,048    -9.9       not run   --   4,888      53.0%   slice_outline
5    ABC classic mapper at 600 ps                place  -127.1    -36,621     -9.9       not run   --   4,975      53.3%   slice_abc_mapping
6    ``repair_timing`` at placement              place  -7.1      -45.6       -9.9       not run   --   5,166      54.1%   slice_place_repair
7    outline 135.648 x 190.08                    place  --        --          --         not run   --   --         --      slice_checks
8    ``bank_hold`` constrained                   place  -19.4     -643.6      -9.9       0         --   5,158      53.0%   slice_outline
===  ==========================================  =====  ========  ==========  =========  ========  ===  =========  ======  ==========================

Run 7 stopped at the constraint check after placement, on three unconstrained
outputs (``bank_hold``). Run 8 repeats exactly from a clean build of the same
RTL, with every figure the same. Its 25 failing endpoints at SS run from a
limits macro through the threshold compare into ``event_data``.

Nothing past placement has run yet: no clock tree, hold repair, routing,
extraction, IR drop or DRC. The timing views of the slice are written from the
placed database with ideal clocks, so the top reads estimates from them.

Stage times of run 8 on six threads: synthesis 51 s, floorplan 15 s, power
grid 55 s, placement with scan and repair 5 min 21 s, constraint check 25 s,
abstract 25 s.
