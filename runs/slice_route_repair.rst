Slice: repair on routed wires
=============================

Run 26 repaired the slice at global route to -39.3 ps, and the full route
from the access points that followed read -129.0 ps (TNS -18.5 ns). The
worst paths crossed the SRAM columns on nets that the repair had made::

     2   28.1   37.0   31.2 1014.4 v place7900/Y (BUFx6f_ASAP7_75t_L)
                186.5   61.5 1075.9 v place7899/A (BUFx12f_ASAP7_75t_L)

Each repair in grt.tcl ran before ``global_route -start_incremental``. The
incremental router reroutes only nets changed after that call, so the nets
of the repair's new buffers were never routed, and the repair judged them on
placement estimates. The global route stage now opens the incremental route
before each repair and closes it after legalization. The full route from the
access points is followed by one more repair round, limited to five passes,
since the access points make each trial move slower. On run 26's database
that round alone took 269 s for three passes and reached -80.5 ps (run 32).

The write buffer's gated clocks spread over both sides of an SRAM column.
The tree builder set their branch points on the macros, and the legalizer
put the leaf buffers beside the column, 60 to 100 um from their flops, where
the extracted tree of run 31 reached 268 ps of clock slew. After the tree is
built, every buffer that drives only registers and clock gates now moves to
the middle of its sinks when it stands more than 15 um away. In run 34 that
moved 114 buffers, on average 30 um.

The scan restitch joined the end flops of the chains to the port nets, past
the port buffers, and sign-off found four scan ports meeting logic with no
buffer. The restitch now gives each such port a buffer beside its pin (24 in
run 34). The last flop's output also feeds its own logic, so the buffer
takes the port alone.

The flow left ``scan_mode`` free with half the period as input delay, and
its paths to the clock gates' test enables held the repair at -87 ps in run
32. The port is static in both sign-off modes, which hold it by case
analysis, so the flow SDC gives it the same ten periods as ``scan_en``.

The ECO of run 30 extracted the routed database in the session that later
wrote it, which dropped the router's patches (13,130 minimum-area markers on
M2 in run 31's sign-off). A stage of its own now writes the routed SPEF, the
ECO reads it, and the ECO writes its database before extracting again.
Unchanged cells are locked while the new and resized cells are legalized. On
run 29's routed database (run 33) the repair reached -72.7 ps of setup, by
resizing only, and hold stopped at -21.3 ps with 7 buffers at the counter
SRAM's ``wd_in``. The router's first pass over the result stood at 2,456
markers halfway, where run 30's had passed a million, and was stopped to
free the cores.

=========================================  ===================  ===================
figure                                     run 25/26            run 34
=========================================  ===================  ===================
setup after the tree (SS, estimates)       -35.5 ps             -17.8 ps
hold buffers at the tree                   2,896                1,617
registers' clock at SS                     306.3 to 400.9 ps    310.8 to 390.8 ps
registers' clock at FF                     186.1 to 247.1 ps    188.7 to 237.2 ps
setup after the first repair at GRT        -39.3 ps             -31.9 ps
setup after the full route                 -129.0 ps            -34.5 ps
setup at the end of the stage              -129.0 ps            -31.7 ps (TNS -463)
hold at FF at the end of the stage         -74.1 ps             +10.0 ps
overflow                                   0                    0
=========================================  ===================  ===================

Run 34 is commit 8a53b15 with the RTL of 5f4b85f, on eight threads to global
route. Its worst path at global route runs from ``issue_counter_early``
through 25 levels of the write buffer's drain choice into ``drain_select``,
a path of the RTL that repair does not shorten.

Routed and signed off without repair
------------------------------------

The detailed router left 15,768, 2,401, 2,037, 240 and 59 markers after its
five passes (29, 39, 34, 20 and 7 minutes on ten threads, 2 h 8 min in all with its post-processing, 24.0 GB at its peak), and
no antenna violation. The 59 lie in one spot, x 43 to 48 um and y 123 to
130 um, where the channel between bank 0's SRAM columns meets the columns
of bank 2. The route went to fill, extraction and GDS without ECO repair
(``ECO_REPAIR=0``). The first sign-off figures of run 31 are set beside it:

=========================================  ===================  ===================
figure (sign-off run of the final layout)  run 31               run 34
=========================================  ===================  ===================
setup at SS                                -143.5 ps            -27.4 ps (TNS -435)
hold                                       -56.4 ps at FF       -8.7 ps at SS
clock slew, worst register pin             268.2 ps             33.2 ps
port skew at SS                            53.1 ps              42.0 ps (limit 47.15)
router markers                             1,546                59
sign-off routing markers                   20,000 and more      43
judged DRC markers (63 of 315 windows)     1,500 and more       4 (M5.S.2)
LVS shorts                                 63, VDD to VSS       9, no supply
data slew over 320 ps at SS                43 pins, 406 ps      16 pins, 354 ps
IR drop VDD / VSS                          0.46% / 0.41%        0.46% / 0.40%
cells, utilization                         46,219, 53.8%        45,495, 53.6%
=========================================  ===================  ===================

The run ends SIGNOFF FAIL with 20 checks passed (clocks, equivalence, gate
simulation, crossings, IR drop and power among them) and open items in
structure, routing, DRC, LVS, slack and electrical, each in
``signoff/pending``. Its figures are in ``runs/signoff.csv``, which
``signoff run --record`` wrote.

The structure check found a fault of the new scan port buffers. For an
input, the restitch moved the port to a new net and left the buffer driving
the old net, which still carries the port's name, so the written netlist
gives the 12 ``scan_in`` ports a second driver and leaves 12 buffer inputs
undriven. The restitch now keeps the port on its net and moves the loads
behind the buffer. A netlist written from run 34's placed database after
that change connects ``scan_in[0]`` to the buffer's input only. No flow run
has taken it yet.

The two hold misses are the scan path from ``scan_in[0]`` through its new
port buffer into a write-buffer flop. Setup misses on 44 endpoints, all
through the write buffer's drain choice.

The ECO (run 35) on run 34's route first stopped in the resizer with
RSZ-0074, when a new buffer's net had a global route that reached one of its
two pins. The ECO now repairs setup by Vt swap, sizing and pin swap only,
which took the estimate from -27.4 to -5.3 ps (54 cells resized, 24 pin
swaps), and its hold repair closed hold with 99 buffers on the same
estimates. Its detailed route had not ended when this record was written.
