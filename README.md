# Edenite-QEE: quota enforcement engine

The quota enforcement engine of a mobile-core user-plane router counts the
bytes and packets of every packet descriptor against two usage-reporting
rules, and reports threshold, quota and inactivity crossings to the report
DMA as 96-bit events. It takes one descriptor a cycle at 1.06 GHz on ASAP7.
The design has two levels: `qee_slice`, a hardened partition with three bank
pipelines and their counter and limit SRAMs, placed four times, and
`qee_top`, which holds the descriptor input, dispatcher, timing wheel, merger
with its reorder buffer and report queue, configuration ring node and the four
slices.

![placed slice](doc/images/qee_slice_place.png)

The picture is the placed slice, SRAMs hatched, from commit c3c3008 (slice
run 23). It is written by the placement script (`save_image` in
flow/scripts/place.tcl) and reduced to 400 pixels and 16 colours.

## Targets and measured results

Figures of the slice's placement come from commit c3c3008, those of the
bench and the unit benches from c3c3008 and again from the commit that adds
the stored head decode. The others name their run in runs/README.rst and
the RTL it ran on.

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS, 5% OCV; placed WNS no worse than -47 ps | placed WNS -3.1 ps, TNS -15.6 ps. On the RTL of fd742b9: after the clock tree -54.7 ps on placement estimates, at global route after repair -56.7 ps, hold -16.4 ps at FF | slice runs 23, 12 and 13 |
| core clock, top | placed WNS no worse than -47 ps | **missed**: placed WNS -89.2 ps, TNS -15.6 ns on the dispatcher's write-demand sums, with the head's bank decode stored at the input (run 13, placed without the chain repeaters); -148.0 ps before that change (run 11). On the RTL of fd742b9: placed -30.3 ps, at global route -68.5 ps, hold +0.2 ps at FF | top runs 13, 11, 7 and 12 |
| `report_ready` at 472 ps | closed | +12.6 ps at SS at global route, RTL of fd742b9 | top run 12 |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, c3c3008 |
| latency | at most 12 cycles | at most 9 over all 11 runs, `test=banks` included | bench, c3c3008 |
| slice utilization | 53% | 51.58% placed on a 30,396.9 um2 core, before the clock tree (which added 1.7 points on the earlier RTL) | slice run 23 |
| slice outline | 1.4:1 portrait | 147.744 x 206.82 um (1.400:1) | slice run 23 |
| top outline | 1.6:1 portrait, channels at most 12 um | 332.1 x 531.36 um (1.600:1), spine 11.93 um, row channel 12.00 um, 76.0% of the core | top run 11 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice run 23 |
| slice cells | about 26,000 as placed | 39,413 synthesized, 40,834 placed, 11,302 scan flops (top: 40,421 placed) | slice run 23, top run 11 |
| mutants | 85% caught | slice 26 of 30 (86.7%), control 18 of 20; top 27 of 30 (90%), control 16 of 20 | CI of c3c3008 |
| coverage | 90% of lines and branches | top 97.7% of lines, 96.7% of branches (on the dispatcher before its bubble-request split, proved equivalent); slice not rerun on this RTL | bench of the landing tree |
| static IR drop | 2% (0.5% slice, 1.5% top) | not run | |
| sign-off | SIGNOFF PASS at every level | not reached: no level is routed | |

## Size and the bank count

The slice was first synthesized with 3, 4 and 5 banks (shared synthesis
script, ASAP7 LVT and RVT at SS, 8-entry write buffers):

| banks | cells | flops | cell area (um2) | rules |
|---|---|---|---|---|
| 3 | 30,288 | 7,280 | 4,433 | 3,072 |
| 4 | 38,456 | 9,166 | 5,672 | 4,096 |
| 5 | 47,343 | 11,069 | 7,552 | 5,120 |

Placement and hold repair add about 5 to 15% to these counts, so three banks
came nearest to the planned 26,000 cells a slice as placed. The build uses
`BANKS` = 3: 12 banks of 256 rules, 3,072 rules an engine, 29 SRAM macros.
The latency bound later required 16-entry write buffers and the registered
limit word, which take the three-bank slice to 40,834 placed cells, still
the nearest of the three choices.

## Status

Nothing is signed off: neither level has finished detailed routing, so there
is no GDS and no whole sign-off run.

Done:
- specification and interface manual (doc/), with the review table;
- the full RTL at its built size, with the dispatcher's write-demand
  admission and 16-entry write buffers, and unit benches for the slice, the
  data path and the control units, all passing;
- the reference model and an eleven-run top-level bench, all passing;
- synthesis, floorplan, power grid, scan swap and stitch, and placement of
  both levels;
- clock tree, global route, detailed route, ECO, finish and GDS stages for
  both levels, with the slice's chains restitched in clock-arrival order
  after its tree and the global route's reserve taken off the layers above
  the SRAMs;
- the project's checks after sign-off (`make signoff`), including the clock
  slew at every tree pin, and their bad-input self-test;
- the sign-off configurations of both levels, and CI with both levels'
  mutants.

Open (the sign-off items stand in `signoff/pending` with their figures):
- the top's placed timing: -89.2 ps on the dispatcher's write-demand sums,
  which follow the select between the skid head's and the input register's
  stored decode; the dispatcher's flops also settle west of the hub, which
  fails one item of the top's floorplan check;
- the slice's detailed routing: on the RTL of fd742b9 it fell from 13,467
  to 1,881 router markers over three passes (33 to 58 minutes a pass) and was
  stopped; most of the rest sat inside AND-OR cells, which the slice no
  longer maps to, and that mapping is not routed yet. The top stopped after
  its first pass with 12,760 markers;
- the slice's clock tree on this RTL (run 24) stops in its hold repair at
  the buffer count limit after 9,450 hold buffers, with hold -98.1 ps at the
  counter SRAMs' write data and setup -244.7 ps into the write-buffer drain
  choice; on the earlier RTL the tree and global route came to about -55 ps;
- the slice's clock slew: 203 tree pins over 60 ps at SS on global-route
  parasitics of the earlier tree, which the next tree is built to meet;
- ECO, finish, GDS, extraction, power, IR drop, DRC and LVS have not run on
  either level, and `make signoff` has not run end to end;
- surviving mutants (doc/verification.rst): the top's mutant 6 and the
  slice's mutant 18 need directed tests that are not written yet, and the
  others are explained there;
- the top bench takes 46 s for its eleven runs in CI (c3c3008), over the
  40 s that the runs are meant to take together, since the 16-entry buffers
  and the longer `banks` and `slices` runs;
- the models of the ring handshake and the bank pipeline (`make model`) are
  run outside CI.

## Use

    make slice-place          # slice through placement
    make slice-final          # slice through clock tree, routing and finish
    make top-place            # top through placement, on the slice's views
    make top-final            # top through routing and finish
    make signoff              # both levels to GDS, sign-off and the project's checks
    make signoff-selftest     # the project's checks on broken copies of the signed-off files
    make model                # protocol models (rumur), outside CI
    bash .ci/run              # the test command: CI's checks

`bash .ci/run` is the project's test command. It installs what it needs,
runs `signoff run --only lock,design,bench` on both levels, both levels'
mutants beside the slice's placement (a level whose bench fails counts as a
failure there), the slice's flow through placement, `signoff run
--early` on both levels and the floorplan and scan check, and ends with a
line `N passed, N failed`.

The flow needs Yosys, OpenROAD, Verilator and KLayout, the ORFS ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off tool. The build folder `build/` is a link to a
folder under /var/cache that each machine makes for itself.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog, one module a file |
| tb/ | top-level bench and reference model |
| tests/ | unit benches, the admission model and project test inputs |
| flow/ | Yosys and OpenROAD scripts, one a stage, and the SDC |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/, design.json | design descriptions for sign-off |
| model/ | Murphi models of the ring handshake and the bank pipeline |
| doc/ | specification, interface, verification, review, models |
| runs/ | table and records of the flow runs |
