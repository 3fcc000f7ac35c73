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
| core clock | 943 ps at SS, 5% OCV | slice placed WNS -19.4 ps | slice placement from a clean checkout of 6abce33 |
| top placed timing | WNS no worse than -47 ps | -225.2 ps, TNS -56.4 ns (worst path a clk to ring_clk crossing timed as synchronous) | top placement on the 3-bank slice views, flow build before 9b5d2b4 |
| throughput | 1000 descriptors a kilocycle | 1000 (8,192 in 8,192 cycles) | bench `test=workload`, 6abce33 |
| latency | at most 12 cycles | 9 on the workload; 24 on every reference to one bank | bench, 6abce33 |
| slice utilization | 53% | 52.99% of a 25,637.5 um2 core | slice placement, 6abce33 |
| slice outline | 1.4:1 portrait | 135.648 x 190.08 um (1.401:1) | slice floorplan, 6abce33 |
| top outline | 1.6:1 portrait, channels at most 12 um | derived by the floorplan script from the slice outline | top floorplan |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only) | slice placement |
| slice cells | about 26,000 as placed | 32,240 placed, 30,979 synthesized | slice synthesis and placement, 6abce33 |
| static IR drop | 2% (0.5% slice, 1.5% top) | not run | |
| sign-off | SIGNOFF PASS at every level | not reached | |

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

Figures come from commit 6abce33 unless a row says otherwise. Nothing is
signed off: no level has a clock tree, routing or GDS yet.

Done:
- specification and interface manual (doc/), with the review table;
- the full RTL at its built size, and unit benches for the slice, the data
  path and the control units;
- the reference model and a nine-run top-level bench;
- synthesis, floorplan, power grid, scan swap and stitch, and placement of the
  slice; synthesis and placement of the top on the slice's abstract;
- the sign-off configurations of both levels, and CI.

Open (each stands in `signoff/pending` with its figure):
- the bench run `test=banks`: with every reference on one bank, the write
  buffer holds new descriptors and an event is taken 24 edges after
  acceptance, over the latency bound;
- placed timing of the top (-225 ps), and the maximum-delay bound on the
  clk to ring_clk crossings in the flow's timing;
- the slice unit bench flags the issue holds of its four heaviest tests, and
  the data-path unit bench's random bubble requests break the latency bound
  since the bank hold was added;
- slice mutants: 22 of 30 caught (73%, against 85%);
- mutants and coverage of the top: the bench does not pass whole yet, and the
  ring node misbehaves when the RTL is simulated as Yosys reads it (a frame
  passes after one ring edge instead of two);
- clock trees, routing, GDS, power, IR drop, DRC and LVS of both levels;
- the models of the ring handshake and the bank pipeline (`make model`) are
  run outside CI.

## Use

    make slice-place          # slice through placement
    make top-place            # top through placement, on the slice's abstract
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
