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

![routed slice](doc/images/qee_slice_route.png)

The picture is the finished slice of slice run 48 (run 42's route, commit
9675d13 with the slice RTL of 316bef2, after the ECO of 0dfab56), routed
clean, with the supply nets hidden. It was written from the final database by
flow/scripts/route_picture.tcl and reduced to 16 colours with ImageMagick
(`convert -colors 16`). The placed slice's picture of run 23 stays in
doc/images/qee_slice_place.png.

## Targets and measured results

Each figure names its run in runs/README.rst and the commit or working tree
it ran on. The last slice layout with a whole sign-off run is run 48, the
ECO of run 42's route (slice RTL of 316bef2) with setup and hold repair and
the two scan nets renamed. Run 47, an ECO of the same route with clock
repair, was discarded, and a second round of Vt swaps on run 48 (run 49) was
stopped before its reroute. The top's latest runs are 45 (placement, RTL of
aebb823 with the merger's change, on slice run 42's views) and 46 (clock
tree with the spine's registers on feeds of their own, and global route).
The scan output restitch of f0bfd88 has not been taken by a whole slice
run; runs 47 and 48 rename the two joined nets instead.

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS, 5% OCV | setup -8.9 ps at SS (TNS -17.2 ps, 5 endpoints, bank 0's `issue_counter_early` into the counter SRAM's `wd_in`), +123.2 ps at TT, +176.4 ps at FF; hold +13.5 ps at SS and +9.3 ps at FF; shift mode +4,606.9 ps at SS | sign-off run of slice run 48 |
| core clock, top | 943 ps at SS | at global route -139.9 ps (TNS -13.0 ns), hold +16.4 ps at SS and -25.1 ps at FF, no overflow, on slice run 42's views; after the tree -83.2 ps (placement estimates, 515 hold buffers) | top run 46 |
| `report_ready` at 472 ps | closed | -106.5 ps after the tree of run 43, whose hold repair put an HB4xp67 (156 ps) on the input; +29.2 ps in run 39 without it. Hold repair at the top keeps to the buffers since 1b49e7f | top runs 43 and 39 |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, aebb823 |
| latency | at most 12 cycles | at most 9 over all 12 runs of the bench; **missed** in the run `slice_events`, kept out of the bench's list: 14 edges with an event on 50 to 70% of one slice's references. The admission model, with drain bubbles in the bank queues, misses from a quarter (see Status) | bench and `tb/run.sh +test=slice_events` |
| bench run time | under 40 s for all runs | 44 s for the twelve runs; **over** | CI of 0dfab56 |
| slice utilization | 53% | 52.77% placed (run 42), 54.96% finished (run 48) | slice runs 42 and 48 |
| slice outline | 1.4:1 portrait | 147.744 x 206.82 um (1.400:1) | slice run 28 |
| top outline | 1.6:1 portrait, channels at most 12 um | 332.1 x 531.36 um (1.600:1), spine 11.93 um, row channel 12.00 um, 76.32% of the core | top run 17 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice run 42, top run 17 |
| slice cells | about 26,000 as placed | 44,771 placed (run 42) and 49,009 finished (run 48), besides 3,909 taps; top 48,990 placed (run 45) | slice runs 42 and 48, top run 45 |
| mutants | 85% caught | slice 28 of 30 (93%), control 19 of 20; top 28 of 30 (93%), control 15 of 20 (75%) | CI of 0dfab56, sign-off run of slice run 48 |
| coverage | 90% of lines and branches | slice 100% of lines and 98.7% of branches; top 97.9% and 96.5% (bench of 93be23e) | sign-off run of slice run 48 |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.46% (2.9 mV) at 23.1 mW (SS, workload run), supplies ideal at the slice's M6 pins; top not run | sign-off run of slice run 48 |
| clock slew | 60 ps at every tree pin | slice: 115 pins over at SS, 72 at TT and 32 at FF, worst 127.6 ps at an SRAM tap buffer's input, none at a register's clock pin (the sign-off command's own clock check passes); the ECO's clock sizing and splits of run 47 broke timing and are off | project check on slice run 48 |
| sign-off | SIGNOFF PASS at every level | **not reached**. Slice: SIGNOFF OPEN with 26 checks passed (structure, equiv, rtl, gatesim, routing, DRC, LVS, electrical, clocks, IR drop, power, coverage, mutants, bench, crossings and the rest); open: slack (-8.9 ps). The top has no run | second sign-off run of slice run 48 |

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
limit word, which take the three-bank slice to 41,543 placed cells (slice run
28), still the nearest of the three choices.

## Status

Nothing is signed off, and RTL freeze is not declared. The last whole
sign-off run is that of slice run 48 (the ECO of run 42's route), which ends
SIGNOFF OPEN with 26 checks passed and slack open; its open items stand in
`signoff/pending` with their figures. Everything the sign-off command checks on the slice
passes but setup, which misses by 8.9 ps at SS on 5 endpoints: routing, DRC,
LVS, structure, equivalence with the synthesized netlist and the RTL, the
gate-level bench, hold at every corner, the electrical limits, IR drop,
power and the clock checks. The project's scan shift passes on all 12
chains; its clock slew check fails at the tree's own pins. The top has a
clock tree and a global route on slice run 42's views (run 46) and has never
been routed in detail. CI (`bash .ci/run`) on a clean clone of 0dfab56 with
an empty HOME ended 14 passed, 0 failed; the commits after it change the
ECO and finish stages, documents, the pending list and runs/signoff.csv.

Done:
- specification and interface manual (doc/), with the review table;
- the full RTL at its built size, with unit benches for the slice, the data
  path and the control units, all passing and run by CI;
- the reference model and a twelve-run top-level bench, all passing;
- synthesis, floorplan with 0.48 um between the SRAM rows, power grid, scan
  swap, stitch and restitch with port buffers, and placement of both levels;
- the slice's clock tree, global route, hold repair with the HB delay cells,
  detailed routing to zero markers, an ECO, finish, GDS and a whole
  sign-off run with `--record` (runs/signoff.csv, run 48);
- the top's clock tree balanced to the slice views' register mean, with the
  late register groups and the registers placed north of the slice strip on
  feeds of their own (502.0 to 604.2 ps at SS), and its global route (run
  46);
- the merger's completion inputs meet only a short compare before a
  register (aebb823), which cut the stand-alone depth from the `done_*`
  inputs from 483.1 to 237.5 ps;
- ECO with `repair_design` for slew, setup and hold repair, the renaming of
  nets that bear a port's name, optional clock driver sizing and net splits
  (`ECO_CLOCK_REPAIR=1`, which failed on run 47), extraction, finish and GDS
  stages for both levels, the project's checks after sign-off (`make
  signoff`) and their bad-input self-test.

Open (the sign-off items stand in `signoff/pending` with their figures):
- the slice's setup, -8.9 ps at SS in run 48's sign-off. Its ECO's setup
  repair reached +0.1 ps on estimates, and the resized cells' nets came back
  longer once routed and extracted (runs/slice_route_eco.rst). A second
  round needs the router's sweep over the whole slice (40 minutes a pass)
  for every changed net. Run 48 renames the two scan nets that run 42's
  netlist joined to `scan_out[1]` and `scan_out[3]`, and structure,
  equivalence, gatesim and the project's scan shift check pass on it;
- the slice's clock slew at the tree's own pins: 116 pins over 60 ps at SS
  in run 42, worst 127.6 ps at an SRAM tap buffer's input, none at a
  register. The ECO's clock sizing and net splits (run 47) routed clean but
  broke timing (-560.5 ps), with a copy of the clock port's buffer on the
  port's net and long detours on rerouted nets, so run 48 leaves the tree as
  routed;
- a whole slice run with the output restitch of f0bfd88, and a `make
  signoff` from a clean checkout, which would redo the slice from placement;
- the latency bound: `tb/run.sh +test=slice_events` loads an event 14 edges
  after acceptance when an event comes from half or more of one slice's
  references. The fix (oldest hit event first from a 16-entry ring, and
  `desc_ready` low on slice places) stands on the branch
  `event-lane-oldest-first`: every bench passes with the run's traffic in
  it, the queue takes 8,172 cells against 4,877 stand-alone, and its slice
  mutant check caught 25 of 30 (83%), under the 85% bar, so it is not
  merged. The slice's layout is built on the old queue;
- the top's timing: -139.9 ps at global route (run 46), from the wheel's
  `probe_rule` into the upper slices' `probe_bank` (one BUFx16f on 88.9 fF,
  which needs a driver a slice), `desc_data` into the capture flops, a
  slice's chain end into `scan_out[33]` (the slice's chain order or the
  chain pins' edge must shorten it) and the capture flops into the
  dispatcher's demand flops; hold -25.1 ps at FF;
- the top's seven chains on `clk` hold 1,104 to 1,105 flops each since the
  top's flops grew (runs 41 to 46), over the 1,000 of the specification; the
  top needs more chain ports. The top's floorplan check, which CI does not
  run, fails chains 48 to 54 on run 45's placement;
- surviving mutants (doc/verification.rst): the top's 23, 25, 90, 99, 100,
  104 and 109 and the slice's 8, 31 and 91 survive the sign-off check; all
  of them but 90, 91 and 100 fail the unit benches, which the mutant check
  does not run;
- the top's detailed route, GDS, power, IR drop, DRC, LVS and sign-off run,
  R10's combined IR drop, flat timing of both levels, and `make signoff` end
  to end have not run;
- the bench's run time is over its 40 s;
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
    tb/run.sh +test=NAME      # one run of the top bench outside sign-off
    bash .ci/run              # the test command: CI's checks

`bash .ci/run` is the project's test command. It installs what it needs,
runs `signoff run --only lock,design,bench` on both levels, both levels'
mutants beside the unit benches and the slice's placement (a level whose
bench fails counts as a failure there), the unit benches of the slice at 3,
4 and 5 banks, the data path and the control units, the slice's flow
through placement, `signoff run --early` on both levels and the floorplan
and scan check, and ends with a line `N passed, N failed`.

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
| runs/ | table and records of the flow runs, and signoff.csv, the sign-off figures that `signoff run --record` writes (generated, not edited) |
