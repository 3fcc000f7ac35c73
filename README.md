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

The picture is the finished slice of slice run 50 (run 42's route, commit
9675d13 with the slice RTL of 316bef2, after the ECO rounds of 0dfab56 and
747eb8a), routed clean, with the supply nets hidden. It is the finish
stage's own picture (6_final.png, 640 pixels wide), reduced to 400 pixels
and 16 colours with ImageMagick (`convert -resize 400x -colors 16`);
flow/scripts/route_picture.tcl stopped without writing it on this machine.
The placed slice's picture of run 23 stays in
doc/images/qee_slice_place.png.

## Targets and measured results

Each figure names its run in runs/README.rst and the commit or working tree
it ran on. The last slice layout with a whole sign-off run is run 50: the
ECO of run 42's route with setup and hold repair (run 48) and a second round
with the SRAM tap trim and Vt swaps (747eb8a), on the slice RTL of 316bef2,
which has the former event queue. The RTL at this commit has the
oldest-first event lane (merged in 9750aee, with 51bba9a), which closes the
latency miss, and the write buffer's drain choice found for both values of
the write (a79d783). Slice run 54 takes this RTL through detailed routing
(0 router markers) and into its ECO rounds. The top's latest runs are 52 (RTL of 1de39d3: nine
chains of its own and a probe register for each slice, through the tree on
slice run 42's views) and 56 (run 52's tree through the global route stage
that weighs each layer's resistance, 3613949).

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS, 5% OCV | setup +2.5 ps at SS, +124.5 ps at TT, +175.2 ps at FF; hold +13.3 ps at SS and +6.2 ps at FF; shift mode +4,607.0 ps at SS and +4,776.9 ps at FF | sign-off run of slice run 50 |
| core clock, slice at this RTL | 943 ps at SS | at global route -15.3 ps (TNS -600.0 ps), hold +25.2 ps at SS and +10.1 ps at FF, no overflow; the failing paths run into the counter SRAMs of banks 1 and 2. Run 51, before a79d783, read -29.9 ps there, on the drain choice | slice runs 54 and 51 |
| core clock, top | 943 ps at SS | at global route -103.4 ps (TNS -7.1 ns) after the repair, hold -5.1 ps at FF, no overflow, with the layers' resistance weighed (run 56; run 52 without it: -598.1 ps). The worst net is the dispatcher's `req_tag[6]` into the upper slices (1.6 ns of slew), then the input's skid registers into the dispatcher (-73.2 ps). All on slice run 42's views | top runs 56 and 52 |
| `report_ready` at 472 ps | closed | -106.5 ps after the tree of run 43, whose hold repair put an HB4xp67 (156 ps) on the input; +29.2 ps in run 39 without it. Hold repair at the top keeps to the buffers since 1b49e7f | top runs 43 and 39 |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, 9e1c0b4 |
| latency | at most 12 cycles | at most 9 in the workload run; every run of the bench holds the 12-cycle bound as an assertion, `slices` with the traffic of `slice_events` in it, and `tb/run.sh +test=slice_events` passes | bench and `tb/run.sh +test=slice_events`, 9e1c0b4 |
| bench run time | under 40 s for all runs | 76 s for the twelve runs one after another at fe4e87f (538,291 cycles), 80 s at e97a2f3 (536,562 cycles) at a load of about 4 to 6; 47 s for the twelve runs in the slice's mutant check of 424b77c, at a load of about 16; **over** | `tb/run.sh` runs of fe4e87f and e97a2f3, slice mutant check of 424b77c |
| slice utilization | 53% | 54.24% placed at this RTL and 55.98% after the tree (run 54), 54.20% placed in run 51, 52.77% placed and 55.0% finished on the former event queue (runs 42 and 50) | slice runs 54, 51, 42 and 50 |
| slice outline | 1.4:1 portrait | 147.744 x 206.82 um (1.400:1) | slice run 28 |
| top outline | 1.6:1 portrait, channels at most 12 um | 332.1 x 531.36 um (1.600:1), spine 11.93 um, row channel 12.00 um, 76.78% of the core placed | top runs 17 and 52 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice runs 50 and 51, top run 52 |
| slice cells | about 26,000 as placed | 49,882 placed at this RTL (run 54), 48,238 in run 51, 44,771 placed (run 42) and 49,009 finished (run 50) on the former queue, besides 3,909 taps; top 48,800 placed (run 52) | slice runs 54, 51, 42 and 50, top run 52 |
| scan chains | at most 1,000 flops | slice 12 chains of 964 to 965; top 8 chains on `clk` of 971 to 972 and one on `ring_clk` of 429 | slice run 54, top run 52 |
| mutants | 85% caught | slice 26 of 30 (87%), control 19 of 20 (95%) at 424b77c; top 27 of 30 (90%), control 15 of 20 (75%) at fe4e87f (24 of 30 at 5b34fee). Run 50's sign-off (former queue): slice 28 of 30 (93%), control 19 of 20 | slice mutant check of 424b77c, top mutant check of fe4e87f, sign-off run of slice run 50 |
| coverage | 90% of lines and branches | slice 100% of lines and 98.7% of branches (run 50's sign-off, former queue); top 97.9% and 96.5% (bench of 93be23e) | sign-off run of slice run 50 |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.46% (2.9 mV) at 23.1 mW (SS, workload run), supplies ideal at the slice's M6 pins; top not run | sign-off run of slice run 50 |
| clock slew | 60 ps at every tree pin | slice: 116 pins over at SS, 71 at TT and 32 at FF on run 50 (run 42's tree as routed), worst 127.4 ps at an SRAM tap buffer's input, none at a register's clock pin (the sign-off command's own clock check passes). The tree stage now sizes the drivers: 371 pins over 50 ps on estimates before and 65 after in run 51, not yet routed | project check on slice run 50, slice run 51 |
| sign-off | SIGNOFF PASS at every level | slice: **SIGNOFF PASS** in the second whole run of slice run 50 (slice RTL of 316bef2, the former event queue); its first run ended SIGNOFF FAIL with 26 checks passed, on the stale pending row of its slack alone. The slice at this RTL and the top have no sign-off run | sign-off run of slice run 50 |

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

The slice is signed off on the former event queue: the second whole sign-off
run of slice run 50 (run 48's ECO with a second round that trims an SRAM's
clock tap and swaps Vt) ends SIGNOFF PASS, with setup +2.5 ps at SS and hold
+6.2 ps at FF, routing and DRC clean, LVS, IR drop, power, equivalence with
the RTL, gate-level bench, coverage and mutants passing. The project's scan
shift passes through all 12 chains; its clock slew check fails at the tree's
own pins (116 over 60 ps at SS, worst 127.4 ps at an SRAM tap buffer's
input). The top is not signed off, and RTL freeze is not declared. The RTL
at this commit differs from the signed-off layout's in the slice's event
queue (the oldest-first event lane, which the latency bound needed), in the
write buffer's drain choice (restructured in a79d783, proven equal to the
former module) and, at the top, in the scan ports and the wheel's probe
registers. Its slice has been routed in detail (run 54, in its ECO rounds)
and its top globally (run 56). On this RTL the sign-off command's mutant check
catches 26 of 30 at the slice (424b77c) and 27 of 30 at the top (fe4e87f),
which both meet the 85%. CI (`bash .ci/run`) on a
clean clone of 9e1c0b4 with an empty HOME ended 14 passed, 0 failed. Since
then the RTL change above, the global route stage, the top bench and
documents have changed, and CI has not run on them here; the slice unit
bench at three banks and the bench keys of both levels pass on a79d783.

Done:
- specification and interface manual (doc/), with the review table;
- the full RTL at its built size, with unit benches for the slice, the data
  path and the control units, all passing and run by CI;
- the reference model and a twelve-run top-level bench, all passing on this
  RTL, the latency bound included (the traffic of `slice_events` runs
  inside the bench run `slices`);
- synthesis, floorplan with 0.48 um between the SRAM rows, power grid, scan
  swap, stitch and restitch with port buffers, and placement of both levels;
- the slice's clock tree, global route, hold repair with the HB delay cells,
  detailed routing to zero markers, two ECO rounds (setup and hold repair,
  then the SRAM tap trim and Vt swaps), finish, GDS and whole sign-off runs
  with `--record` (runs/signoff.csv, runs 48 and 50);
- the tree stage's clock slew repair by driver sizing (run 51: 371 clock
  pins over 50 ps on estimates before it, 65 after);
- the top's clock tree balanced to the slice views' register mean, with the
  late register groups and the registers north of the slice strip on feeds
  of their own, and its global route (runs 46 and 52);
- the top's nine chains of its own under 1,000 flops each (run 52), and a
  probe bank and index register for each slice in the wheel;
- ECO with `repair_design` for slew, setup and hold repair, the SRAM tap
  trim, the renaming of nets that bear a port's name, optional clock driver
  sizing and net splits (`ECO_CLOCK_REPAIR=1`, which failed on run 47),
  extraction, finish and GDS stages for both levels, the project's checks
  after sign-off (`make signoff`) and their bad-input self-test.

Open (the sign-off items stand in `signoff/pending` with their figures):
- the signed-off slice is on the former event queue, on which the bench run
  `slice_events` misses the latency bound; the slice must be routed and
  signed off again at this RTL;
- the slice at this RTL: run 54 read -15.3 ps at global route and -22.0 ps
  once routed in detail (0 router markers) and extracted. Its first ECO
  round repaired to +0.1 ps on estimates, but its detailed route stopped on
  a pin without access point (DRT-1231); the round was started again with
  the neighbouring nets rerouted (1bcb7de). The second round, finish, GDS
  and the sign-off run are still to come. Its placed utilization is 54.24%
  in the outline of run 28, over the 53% target;
- the slice's clock slew at the tree's own pins on the signed-off layout:
  116 pins over 60 ps at SS, worst 127.4 ps at an SRAM tap buffer's input,
  none at a register. The tree stage's sizing leaves 65 pins over 50 ps on
  run 51's estimates; the net splits widen the registers' spread (runs/
  slice_oldest_first.rst) and are off;
- the top's timing: the global route that weighs each layer's resistance
  ends at -103.4 ps after its repair (run 56, run 52's tree), where run 52
  ended at -598.1 ps from detours round the full spine. The worst net is the
  dispatcher's `req_tag[6]` into the upper slices, a BUFx24 on 98.3 fF with
  1.6 ns of slew that the repair left; behind it the input's skid registers
  into the dispatcher (-73.2 ps, -83.6 ps after the tree), whose registers
  have room on their other sides for useful skew (runs/top_route_layers.rst). Putting
  the upper slices' probe registers in the row channel (run 55) made the
  placement and the tree worse and was not kept;
- the top's detailed route: run 53 (run 46's global route) was stopped in
  the router's first pass after about an hour, at 18 GB and growing, beside
  the slice's ECO, which needs 25 GB; no top GDS, power, IR drop, DRC, LVS
  or sign-off run yet;
- surviving mutants (Verification of the quota enforcement engine, section
  Mutants): on the RTL of a79d783 the slice's 2, 8, 11, 15 and 91 survive
  the sign-off command's mutant check of 424b77c (26 of 30, at the bar), and
  the top's 26, 28, 29, 90, 99, 100, 104 and 110 that of fe4e87f (27 of 30,
  over the bar). The slice's 11 and 15 and the top's 29 need write-buffer
  entries 14 and 15, which by the argument in that section no legal traffic
  fills. The top's 26 and 28 change the dispatcher's W by one for a few
  cycles in a pop with a bubble grant, which traffic aimed at them showed
  only as a descriptor taken a cycle earlier, and no test of the top bench
  catches them;
- R10's combined IR drop, flat timing of both levels, the four-state check
  and the targets on final databases of both levels, and `make signoff` end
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
