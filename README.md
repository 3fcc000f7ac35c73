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

The picture is the finished slice of slice run 64 (a rebuild of run 54's
RTL and scripts, with the second ECO round of c802c53), routed clean, with
the supply nets hidden. It is the finish
stage's own picture (6_final.png, 640 pixels wide), reduced to 400 pixels
and 16 colours with ImageMagick (`convert -resize 400x -colors 16`).
The placed slice's picture of run 23 stays in
doc/images/qee_slice_place.png.

## Targets and measured results

Each figure names its run in runs/README.rst and the commit or working tree
it ran on. The RTL at this commit has the oldest-first event lane (merged in
9750aee, with 51bba9a), which closes the latency miss, and the write
buffer's drain choice found for both values of the write (a79d783). Slice
runs 54 and 64 take this RTL to a finished layout with two ECO rounds. Run
54's whole sign-off run ended SIGNOFF PASS before the size limit came from
the specification's lock, and run 64's ends SIGNOFF OPEN on size alone.

The top's RTL at this commit also mends four faults of its own logic. In
4859b68 the dispatcher grants a bank's bubble request within 32 counted
cycles under any traffic, the ring node answers every request for this
engine exactly once, and the merger passes over any run of entries without
events in one cycle; each has a bench sequence that fails on the RTL before
(bd4cf60). In b2ea2c2 `desc_ready` also falls for reorder-buffer entries and
report-queue room early enough that no accepted descriptor is refused a pop
(runs/top_accepted_latency.rst); its sequence `entry_stop` fails on
fedd0b6. The slice's RTL is unchanged.

The last finished top is run 63 (run 59's placement, 4732ac9's global and
detailed route stages, on slice run 54's views), and it holds the RTL
before the four mends: every routed top figure below is of that RTL. The
top's layout of this RTL has got as far as the global route stage of runs
75 and 77 (run 77 repeats run 75 exactly with the flow of cc81f7a, on the
trial slice views in flow/views/qee_slice_trial), which ends without
overflow at -124.8 ps at SS after its repair; its detailed route, ECO,
finish, GDS and sign-off have not run (runs/top_three_faults.rst).

| target | required | measured | run |
|---|---|---|---|
| core clock, slice | 943 ps at SS, 5% OCV | setup +2.5 ps at SS, +124.5 ps at TT, +175.2 ps at FF; hold +13.3 ps at SS and +6.2 ps at FF; shift mode +4,607.0 ps at SS and +4,776.9 ps at FF | sign-off run of slice run 50 |
| core clock, slice at this RTL | 943 ps at SS | setup +4.1 ps at SS, +135.2 ps at TT, +191.9 ps at FF; hold +15.8 ps at SS, +14.6 ps at TT and +8.0 ps at FF; shift mode +4,651.8 ps at SS and +4,788.5 ps at FF (slice run 64, a rebuild of run 54: two ECO rounds, the second with the clock branch step, its Vt swaps and the input port buffers). Run 54 read +2.9 ps at SS and +8.1 ps hold at FF | whole sign-off run of slice run 64; second sign-off run of slice run 54 |
| core clock, top | 943 ps at SS | routed and extracted, with no ECO repair: setup -151.3 ps at SS (528 endpoints, TNS -19.7 ns), the slices' `scan_out` into the top's ports -145.4 ps, hold -27.2 ps at FF; in shift mode `ring_rst_n` to `ring_out_valid` -1,176.9 ps and the core reset synchronizer's removal -76.9 ps (run 63, sign-off command's timing check). At global route -121.3 ps after the repair, hold met (run 63); -126.4 ps from a clean build (run 60) | top runs 63 and 60 |
| `report_ready` at 472 ps | closed | -106.5 ps after the tree of run 43, whose hold repair put an HB4xp67 (156 ps) on the input; +29.2 ps in run 39 without it. Hold repair at the top keeps to the buffers since 1b49e7f | top runs 43 and 39 |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, 9e1c0b4 |
| latency | at most 12 cycles | at most 9 in the workload run (the figure that the sign-off reads). For every hit event of every one of the bench's twelve runs the bench asserts t_out <= max(t_acc + 13, t_prev + 1) while `report_ready` is high from t_acc to t_out, and t_out <= max(t_acc + 13, t_prev + 1, t_low + 4) otherwise (interface manual, Latency); all twelve pass at this RTL, and `backpressure` fails on the RTL before the merger's skip of event-less entries and on fedd0b6, before the dispatcher's entry and room stops | bench at this commit |
| bench run time | under 40 s for all runs | 69 s for the slice's nine and 88 s for the twelve in the sign-off bench checks of CI on a80a790 (623,892 cycles for the twelve), niced beside a layout run (65 s and 85 s on dce5757); 27 s for the twelve four at a time at a load of about 14 at 5a01a12 (581,114 cycles); 55.2 s for the twelve one after another from `tb/run.sh`'s build at 879ccf0 (538,291 cycles). The design's model takes 98% of the time, and most cycles wait for ring accesses; **over** | sign-off bench checks of a80a790 and dce5757, `tb/run.sh` runs of 5a01a12 and 879ccf0 |
| slice utilization | 53% | 54.24% placed at this RTL and 56.54% finished (runs 54 and 64), 52.77% placed and 55.0% finished on the former event queue (runs 42 and 50) | slice runs 54, 42 and 50 |
| slice outline | 1.4:1 portrait | 147.744 x 206.82 um (1.400:1) | slice run 28 |
| top outline | 1.6:1 portrait, channels at most 12 um | 332.1 x 531.36 um (1.600:1), spine 11.93 um, row channel 12.00 um, 76.78% of the core placed | top runs 17 and 52 |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice runs 50 and 51, top run 52 |
| slice cells | about 26,000 (the sign-off size check's bar is 39,000, buffers and ties aside) | **miss**: 44,049 cells buffers and ties aside, 47,814 synthesized, in the size check of the slice at this RTL; 49,882 placed and 54,906 finished (run 54) besides 3,909 taps | size check on slice run 64's synthesis (the netlist of run 54), slice run 54 |
| top cells | about 15,000 of the top's own logic (bar 22,500, buffers and ties aside) | **miss**: 42,819 cells buffers and ties aside, 46,033 synthesized, in the size check of the top at this RTL; 51,445 placed (run 65) | size check on top run 65's synthesis, top run 65 |
| scan chains | at most 1,000 flops | slice 12 chains of 964 to 965, shifted through in the project's scan check; top 8 chains on `clk` of 971 to 972 and one on `ring_clk` of 429 | slice runs 54 and 64, top run 52 |
| mutants | 85% caught | slice 26 of 30 (87%), control 19 of 20 (95%); top 27 of 30 (90%), control 15 of 20 (75%), in the mutant checks of CI on clean clones of cc81f7a, edce237, a80a790, dce5757 and 5a01a12 (the slice's 26 of 30 and 19 of 20 also in the sign-off run of slice run 64) | mutant checks of cc81f7a, edce237, a80a790, dce5757 and 5a01a12, sign-off run of slice run 64 |
| coverage | 90% of lines and branches | slice 100% of lines and 98.9% of branches (run 64's sign-off, and the coverage check of 879ccf0); top 98.1% and 96.6% at 879ccf0 (97.9% and 96.5% on the bench of 93be23e) | sign-off run of slice run 64, coverage checks of 879ccf0 |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.46% on VDD (2.91 mV) and 0.41% on VSS at 23.6 mW (SS, workload run; run 64), supplies ideal at the slice's M6 pins; top 1.11% on VDD (6.96 mV) and 1.37% on VSS (8.62 mV) from the bump points, each level alone; their sum not run | sign-off run of slice run 64, sign-off command's ir check on top run 63 |
| clock slew | 60 ps at every tree pin | slice at this RTL: 24 pins over at SS, 3 at TT and 3 at FF on run 64 (run 54: 24, 5 and 3), worst 86.8 ps at the limits SRAM's tap buffer input, two at write-buffer clock gates and none at a register's clock pin (the sign-off command's own clock check passes); run 50 had 116, 71 and 32, before the tree stage's driver sizing | project check on the sign-off runs of slice runs 64 and 54 |
| sign-off | SIGNOFF PASS at every level | slice at this RTL: **SIGNOFF OPEN** in the whole run on slice run 64 (26 checks passed; size open, the miss above); the second whole run on slice run 54 ended SIGNOFF PASS with 27 checks passed, before the size limit came from the lock. The top has no whole run. On top run 63 (routed, unrepaired) the command's checks by group pass size, equivalence, RTL match, crossings, structure (with the descriptor's ignored bits listed), placement, macros, grid, antennas, power, IR drop, LVS, corners, SDC, constraints, exceptions, parasitics and, with the write buffer's assertions waiting for a reset, the gate-level runs (24 of 24), and fail slack, clocks, electrical and routing (the router's 2 M4 markers); the DRC deck did not finish. The project's scan shift (57 chains) and four-state check pass on run 63's netlist | sign-off runs of slice runs 64 and 54, checks on top run 63 |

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

Neither level is signed off. A level is signed off when the sign-off
command gives SIGNOFF PASS and the project's own sign-off scripts pass. The
slice's latest whole sign-off run, on slice run 64 (a rebuild of run 54 from
committed files, with the second ECO round's clock branch step of c802c53),
ends SIGNOFF OPEN with 26 checks passed and one open: size, 44,049 cells
against the bar of 39,000, which stands as a miss in the pending list.
Setup +4.1 ps at SS and hold +8.0 ps at FF, routing, DRC, LVS, IR drop
(0.46%), power, equivalence with the RTL, gate-level bench, coverage and
mutants pass there. The second whole sign-off run of slice run 54 ended
SIGNOFF PASS with 27 checks passed, before the size limit was copied from
the specification's lock. The project's scan shift passes through all 12
chains of run 64, its clock slew check fails on run 64 at 24 tree pins over
60 ps at SS (3 at TT and 3 at FF), worst 86.8 ps at the limits SRAM's tap
buffer input, two of them at write-buffer clock gates and none at a
register's clock pin, and the finished utilization (56.54%) misses the 53%
target, so the slice is not signed off. The top is not signed off: run 63 is its first
routed and finished layout with GDS, and the sign-off command's checks were
run on it group by group (runs/top_scan_reorder.rst), on the RTL before
the four faults of the top were mended. RTL freeze is not declared. CI (`bash .ci/run`) on a clean clone of
cc81f7a with an empty HOME ended 15 passed, 0 failed, its mutant checks at
slice 26 of 30 and 19 of 20 and top 27 of 30 and 15 of 20, with the same
survivors as before; the commits after it change the records and the
documents.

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
  then the SRAM tap trim and Vt swaps, each routed to zero markers), finish,
  GDS and whole sign-off runs with `--record` (runs/signoff.csv holds run
  64's; runs 48, 50 and 54 before it);
- the tree stage's clock slew repair by driver sizing (run 51: 371 clock
  pins over 50 ps on estimates before it, 65 after);
- the top's clock tree balanced to the slice views' register mean, with the
  late register groups and the registers north of the slice strip on feeds
  of their own, and its global route (runs 46 and 52);
- the top's nine chains of its own under 1,000 flops each (run 52), and a
  probe bank and index register for each slice in the wheel;
- ECO with `repair_design` for slew, setup and hold repair, the SRAM tap
  trim, new routes for the nets beside changed cells, for named cells and
  for every net left without wires, buffers for input ports that meet logic,
  the renaming of nets that bear a port's name, optional clock driver
  sizing and net splits (`ECO_CLOCK_REPAIR=1`, which failed on run 47),
  extraction, finish and GDS stages for both levels, the project's checks
  after sign-off (`make signoff`) and their bad-input self-test.

Open (the sign-off items stand in `signoff/pending` with their figures):
- the top's layout and sign-off on this RTL. The furthest runs are 75 and
  77 (the same flow, the same figures, on the trial slice views): placed
  at -121.3 ps at SS, tree stage -154.3 ps with hold met, global route
  stage without overflow at -124.8 ps after its repair. Their detailed
  route, ECO, finish, GDS and sign-off have not run, so the top's routed
  figures below are run 63's, on the RTL before the mends. The first
  global route of their placed top (no tree, clock nets left out)
  overflows by 1,136 gcells along the south edge over the wheel's macros;
  on the placed slice's views the same flow (run 76) has none, so the
  trial views' timing brings it, but which nets it moves is not traced
  (runs/top_three_faults.rst);
- flow/views/qee_slice holds the finished views of slice run 70 (a
  rebuild of run 64's flow: two ECO rounds and finish, setup and hold met
  at SS and FF in its finish report, registers at 314.0 ps mean at SS),
  which no top run has used yet; flow/views/qee_slice_trial holds the
  trial views (LEF equal to the finished one) that the top's stages
  through detailed route read with `TOP_ROUTE_SLICE_VIEWS`;
- slice run 64's first ECO round stopped three times on DRT-1231, each at an
  untouched flop's SI or SE pin 2 to 11 um from the nearest changed cell
  (runs/top_three_faults.rst); the stage now lists such a cell and runs again
  (`flow/scripts/eco_retry.sh`), and the round routed clean on its fourth
  try. Why the router loses those pins' access is not known;
- the size of both levels: 44,049 cells a slice and 42,819 of the top's own
  logic, buffers and ties aside, against bars of 39,000 and 22,500
  (estimates of about 26,000 and 15,000);
- a probe's event leaves its slice only in a cycle in which the slice holds
  no hit event, so sustained events from one slice delay it, and no bound
  for it is stated or tested; the wheel's slot time in the specification
  leaves that wait out;
- the data-path unit bench never raises the dispatcher's late bubble stop and
  reaches skip offsets of 11 at most (of 16); the top bench's rounds for
  mutants 93 and 98 rest on timing with about two cycles of margin;
- `entry_stop`'s rounds 2 to 4 have run only on the mended RTL, since the
  bench stops at its first error, so whether each alone breaks the bound on
  fedd0b6 is not known. The verification document says every `backlog` rule
  still crosses its threshold and its quota, but the uniform traffic of
  `backpressure` before it has already hit most of those rules, so some
  cross both in one hit and the sequence raises fewer events than it says;
  that text has not been corrected;
- the slice's placed utilization: 54.24% in the outline of run 28 (run 54),
  over the 53% target;
- the slice's clock slew at the tree's own pins on run 64: 24 pins over
  60 ps at SS, 3 at TT and 3 at FF, worst 86.8 ps at the limits SRAM's tap
  buffer input, none at a register (the tree stage's driver sizing took
  run 50's 116 to run 54's 24, 5 and 3); the net splits widen the registers' spread (runs/
  slice_oldest_first.rst) and are off;
- the top's timing on run 63, routed and extracted with no ECO repair:
  setup -151.3 ps at SS, from the input's skid registers into the
  dispatcher's `bank_state` demand registers, which the tree clocks 62.9 ps
  earlier; slice 0's and slice 2's `scan_out` into the top's ports (the
  slice's view gives 742.4 ps from its clock pin on 23.8 fF); hold -27.2 ps
  at FF on a merger scan hop; in shift mode `ring_rst_n` to
  `ring_out_valid` at -1,176.9 ps and the core reset synchronizer's
  removal at -76.9 ps; 55 clock pins over 60 ps at TT, 127 slew misses at
  SS (the upper slices' `scan_mode` at 565.5 ps) and 37 input ports
  without a buffer (runs/top_scan_reorder.rst). The ECO with repair and
  the input port buffers has not run on the top;
- the top's DRC: on run 63's GDS the sign-off command's deck had finished
  66 of 368 windows in an hour, so there is no verdict. Most of their
  markers are in rules that the slice's passing run also shows and that the
  command does not judge, besides V7.M8.AUX.2 and V6.M7.AUX.2 on the top's
  own grid layers. The routing check finds 0 opens, 0 shorts and the
  router's 2 M4 spacing markers at two wheel SRAMs' pins;
- surviving mutants (Verification of the quota enforcement engine, section
  Mutants): the slice's 2, 8, 11, 15 and 91 and the top's 26, 28, 29, 90,
  99, 102, 104 and 109 survive the mutant checks of CI on cc81f7a, edce237 and a80a790 (on
  dce5757 and 5a01a12 the top's draw had 110 in place of 109). The
  top's 102 leaves the late-wait counter without a reset, which the merger's
  copy of the request clears in the second cycle of a reset, and 109 leaves
  the report output's `release_ready` without a reset, which the held sweep
  flag loads low at every edge of a reset, so by the argument in that section
  no port differs. The slice's 11 and 15 and the top's 29 need write-buffer
  entries 14 and 15, which by the argument in that section no legal traffic
  fills. The top's 26 and 28 change the dispatcher's W by one for a few
  cycles in a pop with a bubble grant, which traffic aimed at them showed
  only as a descriptor taken a cycle earlier, and no test of the top bench
  catches them;
- R10's combined IR drop, flat timing of both levels, the four-state check
  and the targets on final databases of both levels, and `make signoff` end
  to end have not run;
- revision B has not started: the I/O ECO on the routed top that moves the
  report event pins to the east edge and meets their revision-B budgets with
  the clock tree frozen, with its own sign-off configuration and a list of
  the instances that it touches;
- the bench's run time is over its 40 s. The design's model takes 98% of
  it, and three quarters of the cycles wait for configuration ring accesses,
  most of them limit writes for the event rounds (Verification of the quota
  enforcement engine, section Run time);
- the models of the ring handshake and the bank pipeline (`make model`) are
  run outside CI.

## Use

    make slice-place          # slice through placement
    make slice-final          # slice through clock tree, routing and finish
    make top-place            # top through placement, on the slice's views
    make top-final            # top through routing and finish
    make slice-views-save SLICE_ABSTRACT_STAGE=final SLICE_VIEW_SOURCE="flow/scripts/abstract.tcl, slice run N (commit)"
                              # the finished slice's views into flow/views/qee_slice
    make check-slice-views SLICE_ABSTRACT_STAGE=final
                              # saved views against a rebuilt slice's
    make top-cts SLICE_ABSTRACT_STAGE=committed
                              # top's tree and later stages on the saved views
    make top-route TOP_ROUTE_SLICE_VIEWS=flow/views/qee_slice_trial
                              # top through detailed route on the trial views
    make top-final TOP_ROUTE_SLICE_VIEWS=flow/views/qee_slice_trial SLICE_ABSTRACT_STAGE=committed
                              # ECO and finish of that top on the saved finished views
    make signoff              # both levels to GDS, sign-off and the project's checks
    make signoff-selftest     # the project's checks on broken copies of the signed-off files
    make model                # protocol models (rumur), outside CI
    tb/run.sh +test=NAME      # one run of the top bench outside sign-off
    bash .ci/run              # the test command: CI's checks

`bash .ci/run` is the project's test command. It installs what it needs,
runs `signoff run --only lock,design,bench` on both levels, both levels'
mutants beside the unit benches and the slice's placement (a level whose
bench fails counts as a failure there), the unit benches of the slice at 3,
4 and 5 banks, the data path and the control units, the comparison of
saved slice views on bad inputs, the slice's flow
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
