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

The picture is the finished slice of slice run 34 (commit 8a53b15, RTL of
5f4b85f), after five router passes with 59 markers left, with the supply nets
hidden. It was written from the final database by
flow/scripts/route_picture.tcl and reduced to 16 colours with ImageMagick
(`convert -colors 16`). The placed slice's picture of run 23 stays in
doc/images/qee_slice_place.png.

## Targets and measured results

Each figure names its run in runs/README.rst and the commit or working tree
it ran on. The figures are those of commit fce5de3 and earlier; the commits
after it change documents, a comment and the slice floorplan (d521d24),
which no run has taken yet. The last
signed-off slice layout is run 34, on the RTL of 5f4b85f. Slice run 36 takes
the write buffer's new drain choice (RTL of 55d5603) through global route and
into detailed routing (commit caf7bf4). The top runs 37 to 40 are on the RTL
of caf7bf4, before the slice limit of 16 (0aab5d8).

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS, 5% OCV | routed and extracted, no ECO repair: setup -27.4 ps (TNS -435.2 ps, the write buffer's drain choice), hold -8.7 ps at SS and -2.6 ps at FF on two `scan_in` paths (run 34). With the new drain choice: placed -4.7 ps, after the tree -3.7 ps, at the end of global route -33.1 ps (TNS -532.0 ps, `final_write_back` into `drain_select`) with hold +9.1 ps at FF (run 36) | slice runs 34 and 36 |
| core clock, top | 943 ps at SS | after the tree -116.7 ps (TNS -13.9 ns), hold -45.7 ps, on run 34's routed slice views, placement estimates; global route of that tree stopped in its repair (GRT-0228). Earlier: -275.5 ps after global route on run 31's views | top runs 39, 40 and 24 |
| `report_ready` at 472 ps | closed | +29.2 ps at SS after the tree, placement estimates (RTL of caf7bf4); +12.6 ps at global route on the RTL of fd742b9 | top runs 39 and 12 |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, 0aab5d8 |
| latency | at most 12 cycles | at most 9 over all 12 runs of the bench, with the slice limit of 16 and the model's slice-places patterns at the end of `event_lane`; **missed** in the run `slice_events`, kept out of the bench's list: 14 edges with an event on 50 to 70% of one slice's references (see Status) | bench and `tb/run.sh +test=slice_events`, 0aab5d8 |
| bench run time | under 40 s for all runs | 41 s for the twelve runs (438,081 cycles) with the machine's load at about 14; 33.7 s for 432,575 cycles when first measured on 681d13d | bench check of 0aab5d8 |
| slice utilization | 53% | 51.8% placed, 53.6% finished (run 34, RTL of 5f4b85f); 52.35% placed and 55.05% at global route with the new drain choice, whose hold repair took 4,886 buffers (run 34: 1,728) | slice runs 34 and 36 |
| slice outline | 1.4:1 portrait | 147.744 x 206.82 um (1.400:1) | slice run 28 |
| top outline | 1.6:1 portrait, channels at most 12 um | 332.1 x 531.36 um (1.600:1), spine 11.93 um, row channel 12.00 um, 76.32% of the core | top run 17 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice run 28, top run 17 |
| slice cells | about 26,000 as placed | 44,596 placed and 51,857 at global route, besides 3,907 taps (run 36); 41,590 placed and 45,495 finished (run 34); top 45,531 placed | slice runs 36 and 34, top run 37 |
| mutants | 85% caught | slice 27 of 30 (90%), control 18 of 20 (90%); top 27 of 30 (90%), control 15 of 20 (75%); mutant 9 of the drain choice is now caught | CI of 520cf44 and of c8913a4 |
| coverage | 90% of lines and branches | slice 100% of lines and 98.5% of branches (sign-off run of slice run 34, RTL of 5f4b85f); top 97.9% and 96.5% (bench of 93be23e) | as named |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.46% on VDD and 0.40% on VSS at 23.0 mW (SS, workload run); top not run | sign-off run of slice run 34 |
| sign-off | SIGNOFF PASS at every level | **not reached**. Slice: SIGNOFF FAIL with 20 checks passed (clocks, equiv, gatesim, crossings, power, ir and the rest); open: structure, routing, drc, lvs, slack, electrical. The top has no run | sign-off run of slice run 34 |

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
sign-off run of the slice is that of run 34 (RTL of 5f4b85f, routed without
ECO repair), which ends SIGNOFF FAIL with 20 checks passed; its open items
stand in `signoff/pending` with their figures. Slice run 36 takes the new
drain choice and the fixed scan restitch through placement, the tree and
global route without overflow. Its first detailed route was down to 3 router
markers after seven passes, two of them between abutting SRAMs where no pass
can clear them, and was stopped; a second route limited to six passes was
stopped in its second pass. The floorplan now leaves 0.48 um between
the SRAM rows (d521d24), which no run has taken yet.
The top has a clock tree on run 34's routed slice views (top run 39), and
its global route stopped in the repair (run 40). CI (`bash .ci/run`) on a
clean clone of c8913a4 with an empty HOME ended 9 passed, 0 failed.

Done:
- specification and interface manual (doc/), with the review table;
- the full RTL at its built size, the dispatcher's slice hold for the
  event lane, the write buffer's drain choice worked out for each take of
  the current cycle, and the slice limit of 16 with 16 event places a slice
  in the merger (0aab5d8), with unit benches for the slice, the data path
  and the control units, all passing;
- the reference model and a twelve-run top-level bench, all passing;
- synthesis, floorplan, power grid, scan swap, stitch and restitch with port
  buffers, and placement of both levels;
- the slice's clock tree with its leaf buffers moved to their sinks, global
  route with every repair inside the incremental route, detailed routing,
  and its first sign-off run with `--record` (runs/signoff.csv, run 34);
- the top's clock tree balanced to the slice views' register mean, with the
  feed chains behind the feed buffers (run 39);
- ECO (now with `repair_design` for slew), extraction, finish and GDS stages
  for both levels, the project's checks after sign-off (`make signoff`) and
  their bad-input self-test; the slice's scan shift check passes on run 34's
  final netlist, 12 chains.

Open (the sign-off items stand in `signoff/pending` with their figures):
- the slice's setup: -33.1 ps at the end of run 36's global route, now from
  the bank's `final_write_back` flop into `drain_select`, 24 cells with 48 ps
  of clock skew against it. On run 34 the ECO's sizing reached -5.3 ps on
  estimates (run 35). A useful-skew trial on `drain_select` stopped with
  signal 11 in `insert_buffer`;
- the slice's hold repair grew from 1,728 to 4,886 buffers with the new
  drain choice (55.05% utilization at global route), 959 of them on scan
  hops, since the write buffer's gated groups are clocked about 30 ps after
  the ungated flops at FF;
- the slice's routing hotspot of run 34 (43 sign-off routing markers, 4 DRC
  markers on M5.S.2, 9 LVS shorts) lies where the 16 gated trees of bank 0's
  write buffer entries stack 58 BUFx12f branch buffers in a 12 x 12 um
  window. Run 36's first route left one marker near it after seven passes.
  A trial that split the wide clock gates into copies near their flops did
  not reduce the buffers (runs/slice_drain_route.rst);
- the scan input buffers of run 34 give the `scan_in` ports a second driver
  (structure). The fixed restitch is in run 36, which has no sign-off run
  yet;
- 16 data pins over the 320 ps slew limit at SS in run 34, which the ECO's
  new `repair_design` cleared in a trial on that route;
- the latency bound: `tb/run.sh +test=slice_events` loads an event 14 edges
  after acceptance when an event comes from half or more of one slice's
  references, since the slice's event lane takes one event a cycle. The
  admission model misses from 30% events on one slice, at every slice limit
  from 8 to 20;
- the top's timing: -116.7 ps after the tree (run 39), with the tree's
  registers spread over 273.6 ps at SS by late groups of the merger's event
  input captures in the row channel, ports 81.5 ps off the register mean
  (the port skew limit fails), `done_tag` into the merger's `probe_slot` at
  -78.7 ps, and the global route's repair stopped by GRT-0228 (run 40). Top
  run 41, on the RTL of 0aab5d8 with the repair without buffer removal, was
  placed at -50.6 ps (TNS -685.9 ps, 76.71%, 7,504 um2 of the top's own
  area against 6,869 before the merger's four more places a slice); its
  tree stage was stopped;
- surviving mutants (doc/verification.rst): the top's 23, 25, 30, 90, 99,
  100, 104 and 109, and the slice's 8, 29, 31, 91 and 92;
- the top's detailed route, GDS, power, IR drop, DRC, LVS and sign-off run,
  R10's combined IR drop, flat timing of both levels, and `make signoff` end
  to end have not run;
- the project's clock-slew check fails on run 34 at every corner (138 pins
  over 60 ps at SS, worst 114.6 ps), all inside the tree at buffer, clock
  gate and SRAM tap pins, while sign-off's own clock check passes there;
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
| runs/ | table and records of the flow runs, and signoff.csv, the sign-off figures that `signoff run --record` writes (generated, not edited) |
