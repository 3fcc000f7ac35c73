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

The picture is the finished slice of slice run 42 (commit 9675d13, slice RTL
of 316bef2), routed clean in five router passes, with the supply nets
hidden. It was written from the final database by
flow/scripts/route_picture.tcl and reduced to 16 colours with ImageMagick
(`convert -colors 16`). The placed slice's picture of run 23 stays in
doc/images/qee_slice_place.png.

## Targets and measured results

Each figure names its run in runs/README.rst and the commit or working tree
it ran on. The last slice layout with a whole sign-off run is run 42 (slice
RTL of 316bef2), routed and finished without ECO repair. The top's latest
runs, 43 and 44, are on the RTL of 0aab5d8 and slice run 34's routed views.
The merger's change of aebb823 and the scan output restitch of f0bfd88 have
not been taken by a layout run.

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS, 5% OCV | routed and extracted, no ECO repair: setup -11.5 ps at SS (TNS -78.8 ps, 19 endpoints, bank 0's write buffer into the counter SRAM's `wd_in`), hold +3.7 ps at FF and +13.2 ps at SS, setup +175.2 ps at FF, shift mode +4,607 ps at SS. The ECO with repair reached +0.1 ps before its reroute, which ran out of memory | sign-off run of slice run 42 |
| core clock, top | 943 ps at SS | at global route -148.9 ps (TNS -24.4 ns), hold -41.3 ps at FF, on run 34's routed slice views; after the tree -112.3 ps (run 43) | top runs 43 and 44 |
| `report_ready` at 472 ps | closed | -106.5 ps after the tree of run 43, whose hold repair put an HB4xp67 (156 ps) on the input; +29.2 ps in run 39 without it. Hold repair at the top keeps to the buffers since 1b49e7f | top runs 43 and 39 |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, aebb823 |
| latency | at most 12 cycles | at most 9 over all 12 runs of the bench; **missed** in the run `slice_events`, kept out of the bench's list: 14 edges with an event on 50 to 70% of one slice's references. The admission model, with drain bubbles in the bank queues, misses from a quarter (see Status) | bench and `tb/run.sh +test=slice_events` |
| bench run time | under 40 s for all runs | 49.3 s for the twelve runs (445,768 cycles) at a load of about 10; **over** | bench check of e1bb0b9 |
| slice utilization | 53% | 52.77% placed, 54.94% finished (run 42) | slice run 42 |
| slice outline | 1.4:1 portrait | 147.744 x 206.82 um (1.400:1) | slice run 28 |
| top outline | 1.6:1 portrait, channels at most 12 um | 332.1 x 531.36 um (1.600:1), spine 11.93 um, row channel 12.00 um, 76.32% of the core | top run 17 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice run 42, top run 17 |
| slice cells | about 26,000 as placed | 44,771 placed and 48,966 finished, besides 3,909 taps (run 42); top 47,796 placed (run 41) | slice run 42, top run 41 |
| mutants | 85% caught | slice 28 of 30 (93%), control 19 of 20; top 28 of 30 (93%), control 15 of 20 (75%) | CI of d115895 |
| coverage | 90% of lines and branches | slice 100% of lines and 98.7% of branches; top 97.9% and 96.5% (bench of 93be23e) | sign-off run of slice run 42 |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.46% (2.9 mV) at 23.1 mW (SS, workload run), supplies ideal at the slice's M6 pins; top not run | sign-off run of slice run 42 |
| clock slew | 60 ps at every tree pin | slice: 116 pins over at SS, worst 127.6 ps at an SRAM tap buffer's input (no ECO); the ECO's clock driver sizing took run 34's pins over 60 ps from 138 to 20 in a trial without routing | project check on slice run 42 |
| sign-off | SIGNOFF PASS at every level | **not reached**. Slice: SIGNOFF FAIL with 18 checks passed (routing, DRC, LVS, electrical, clocks, IR drop, power, coverage, mutants and the rest); failed: gatesim, equiv and rtl, all on the two scan chain ends that the netlist joins to `scan_out` ports by name, and the pending rows of routing, DRC, LVS and electrical that no longer fail (removed since); open: structure, slack. The top has no run | sign-off run of slice run 42 |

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
sign-off run is that of slice run 42 (pass-through ECO), which ends SIGNOFF FAIL with 18 checks passed;
its open items stand in `signoff/pending` with their figures. The slice now
routes clean: its router markers, the sign-off routing rules, DRC and LVS
pass, as do hold at every corner, the electrical limits, IR drop, power and
the clock checks of the sign-off command. The top has a clock tree and a
global route without overflow on run 34's routed slice views (runs 43 and
44), and has never been routed in detail. CI (`bash .ci/run`) on a clean
clone of d115895 with an empty HOME ended 14 passed, 0 failed; the commits
after it change documents, the pending list and runs/signoff.csv only.

Done:
- specification and interface manual (doc/), with the review table;
- the full RTL at its built size, with unit benches for the slice, the data
  path and the control units, all passing and run by CI;
- the reference model and a twelve-run top-level bench, all passing;
- synthesis, floorplan with 0.48 um between the SRAM rows, power grid, scan
  swap, stitch and restitch with port buffers, and placement of both levels;
- the slice's clock tree, global route, hold repair with the HB delay cells,
  detailed routing to zero markers, finish, GDS and a whole sign-off run
  with `--record` (runs/signoff.csv, run 42);
- the top's clock tree balanced to the slice views' register mean, with the
  late register groups on feeds of their own (481.1 to 583.2 ps at SS), and
  its global route (runs 43 and 44);
- the merger's completion inputs meet only a short compare before a
  register (aebb823), which cut the stand-alone depth from the `done_*`
  inputs from 483.1 to 237.5 ps;
- ECO with clock driver sizing, `repair_design` for slew, setup and hold
  repair, extraction, finish and GDS stages for both levels, the project's
  checks after sign-off (`make signoff`) and their bad-input self-test.

Open (the sign-off items stand in `signoff/pending` with their figures):
- the slice's setup: -11.5 ps at SS on run 42's extracted wires without ECO
  repair. Its ECO reached +0.1 ps before the reroute, which the machine
  stopped for lack of memory while a sign-off run and the top's global route
  ran beside it; the ECO must run alone;
- the slice's netlist joins the chain ends of scan chains 1 and 3 to the
  `scan_out` ports by name, which fails structure (a second driver),
  equivalence (two points behind those nets) and the project's scan shift
  check on those two chains (the other ten pass). The layout's connectivity
  passes LVS. The restitch of f0bfd88 keeps the ports on their own nets. A
  trial of the tree stage with it on run 42's placement wrote a netlist in
  which each `scan_out` port has only its buffer as driver and the chain ends
  sit on nets of their own; no whole run has taken it;
- the slice's clock slew: 116 pins over 60 ps at SS in run 42 without the
  ECO's clock driver sizing, worst 127.6 ps at an SRAM tap buffer's input;
  the remaining pins after sizing are long branch nets above leaf buffers
  moved to their sinks, which need the tree stage's wire repair;
- the latency bound: `tb/run.sh +test=slice_events` loads an event 14 edges
  after acceptance when an event comes from half or more of one slice's
  references. An RTL trial of the fix in runs/admission_slice_events.rst
  (oldest hit event first in the slice's event queue, and `desc_ready` low
  on slice places) passed every bench and closed the run, but its slice
  mutant check caught only 18 of 30, with 11 survivors in the new queue, so
  it was not merged. It needs a run that fills the queue and an order check
  at the slice's ports;
- the top's timing: -148.9 ps at global route (run 44), from the
  descriptor's capture flops into the dispatcher's demand flops and from
  `desc_data`, which hold buffers for FF slow at SS, a slice's scan arc into
  `scan_out[28]`, and `report_ready` behind a delay cell of the tree stage;
  the merger's change of aebb823 has not run in a layout;
- surviving mutants (doc/verification.rst): the top's 23, 25, 90, 99, 100,
  104 and 109 and the slice's 8, 31 and 91 survive the sign-off check; all
  of them but 90, 91 and 100 fail the unit benches, which the mutant check
  does not run;
- the top's detailed route, GDS, power, IR drop, DRC, LVS and sign-off run,
  R10's combined IR drop, flat timing of both levels, and `make signoff` end
  to end have not run;
- the bench's run time is over its 40 s at the machine's present load;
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
