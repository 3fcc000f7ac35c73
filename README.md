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

The picture is the placed slice, SRAMs hatched, from commit 6abce33. It is
written by the placement script (`save_image` in flow/scripts/place.tcl) and
reduced to 400 pixels wide.

## Targets and measured results

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS, 5% OCV | placed WNS -6.4 ps, TNS -18.1 ps; after the clock tree and its repair -54.7 ps, TNS -12.3 ns on placement estimates, hold 0.0 ps | slice runs 11 and 12 (runs/README.rst), 8d460dd |
| core clock, top | WNS no worse than -47 ps placed | placed WNS -2.3 ps, TNS -2.3 ps; at global route on trial slice views -184.2 ps, hold -101.9 ps | top runs 6 and 5, 8d460dd and 6bbe0bb |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, 8d460dd |
| latency | at most 12 cycles | 9 on the workload; 25 edges on every reference to one bank | bench, 8d460dd |
| slice utilization | 53% | 53.13% of a 25,637.5 um2 core placed, 54.83% after the clock tree | slice runs 11 and 12 |
| slice outline | 1.4:1 portrait | 135.648 x 190.08 um (1.401:1) | slice floorplan, 6abce33 |
| top outline | 1.6:1 portrait, channels at most 12 um | 310.5 x 496.8 um (1.600:1), spine 11.93 um, row channel 12.00 um, 73.5% of the core | top run 6, 8d460dd |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice and top placement |
| slice cells | about 26,000 as placed | 32,300 placed (top: 26,508), 39,449 after the slice's clock tree and hold repair | slice runs 11 and 12, top run 6 |
| mutants | 85% caught | slice 28 of 30 (93%); top 29 of 30 with `test=banks` left out, not yet run by the check | bench of 3a41897 |
| coverage | 90% of lines and branches | top 97.4% of lines, 96.4% of branches with `test=banks` left out; slice 100% and 99.1% | bench of 3a41897 |
| static IR drop | 2% (0.5% slice, 1.5% top) | not run | |
| sign-off | SIGNOFF PASS at every level | not reached: no level is routed | |

## Size and the bank count

The slice was synthesized with 3, 4 and 5 banks (shared synthesis script,
ASAP7 LVT and RVT at SS):

| banks | cells | flops | cell area (um2) | rules |
|---|---|---|---|---|
| 3 | 30,288 | 7,280 | 4,433 | 3,072 |
| 4 | 38,456 | 9,166 | 5,672 | 4,096 |
| 5 | 47,343 | 11,069 | 7,552 | 5,120 |

Placement and hold repair add about 5 to 15% to these counts, so three banks
come nearest to the planned 26,000 cells a slice as placed. The build uses
`BANKS` = 3: 12 banks of 256 rules, 3,072 rules an engine, 29 SRAM macros.

## Status

Figures come from the commits named in the table above. Nothing is signed
off: neither level has finished detailed routing, so there is no GDS and no
whole sign-off run.

Done:
- specification and interface manual (doc/), with the review table;
- the full RTL at its built size, and unit benches for the slice, the data
  path and the control units;
- the reference model and an eleven-run top-level bench;
- synthesis, floorplan, power grid, scan swap and stitch, and placement of
  both levels, each within its placed timing target;
- clock tree, global route, detailed route, ECO, finish and GDS stages for
  both levels, with the slice's chains restitched in clock-arrival order
  after its tree;
- the project's checks after sign-off (`make signoff`) and their bad-input
  self-test;
- the sign-off configurations of both levels, and CI.

Open (the sign-off items stand in `signoff/pending` with their figures):
- the bench run `test=banks`: with every reference on one bank, the write
  buffer holds new descriptors and an event is taken 25 edges after
  acceptance. A dispatcher-side count of write demand with 16-entry buffers
  passes every run, but costs the slice 12,000 cells and 140 ps of placed
  timing (runs/write_buffer_depth.rst, branch
  `experiment/write-buffer-16`);
- the slice's detailed routing did not converge (14,606 router markers after
  the first pass); the slice has no routed views, so the top was built on
  views from the slice's unrouted tree and stopped at global route with
  setup -184 ps and hold -102 ps;
- setup after the slice's clock tree: -54.7 ps on the bank's threshold
  compare into the event register and the write-buffer lookup into the
  counter macros; the bank and write-buffer halves of commit 8d460dd have no
  equivalence proof;
- the top's mutants and coverage checks wait for `test=banks`; the slice
  unit bench flags issue holds in its four heaviest tests and the data-path
  unit bench sees latency 14 in a phase it does not check, both from the same
  admission rule;
- ECO, finish, GDS, extraction, power, IR drop, DRC and LVS have not run on
  either level, and `make signoff` has not run end to end;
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
runs `signoff run --only lock,design,bench` on both levels, mutants where a
level's bench passes, the slice's flow through placement, `signoff run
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
