Slice: ECO of run 42's route
============================

Slice run 42 was routed clean and signed off with a pass-through ECO, which
left setup at -11.5 ps at SS and joined the ends of scan chains 1 and 3 to
the ``scan_out`` ports by name (see the run record of the SRAM row gap). Two
ECOs started again from its routed database and its extraction, each alone on
the machine but for the top's tree and global route, on ten threads with at
most twelve router passes.

Both rename the nets that bear a port's name without reaching the port
(60785e7): ``scan_out[1]`` and ``scan_out[3]`` become ``scan_out_1_chain``
and ``scan_out_3_chain``, the names that the output restitch of f0bfd88
gives them. Their wires stay as they are.

Run 47: clock sizing and splits
-------------------------------

Run 47 ran the ECO of 60785e7, which sizes the clock drivers whose loads see
more than 55 ps at SS and then splits the nets that a BUFx16f or ICGx5 still
drives too slowly: a copy of the driver, fed from the same net, takes the
half of the loads farther from it and stands in their middle.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock pins over 55 ps at SS
     - 200
   * - two sizing rounds (35 and 9 drivers)
     - 57 left
   * - 17 splits in two rounds
     - 0 left, with no wires on the changed nets
   * - setup repair (Vt swap, sizing, pin swap)
     - 723 endpoints, 1,698 cells resized (1,391 of them Vt swaps), WNS
       stuck at -99.4 ps at the counter SRAM's ``wd_in``
   * - hold repair
     - 128 buffers
   * - nets rerouted
     - 3,719
   * - router passes
     - 7,225, 1,035, 865, 139, 28, 16, 16, 8 and on to 0 markers, 3 h 5 min

The routed result read on its own extraction (finish stage):

=========================  =================  ==============
                           run 42 (sign-off)  run 47
=========================  =================  ==============
setup at SS                -11.5 ps           -560.5 ps
hold at SS                 +13.2 ps           -205.1 ps
setup at FF                +175.2 ps          -116.2 ps
hold at FF                 +3.7 ps            -234.8 ps
register clock at SS (ps)  292.7 to 385.3     309.0 to 652.7
worst clock slew at SS     127.6 ps           664.4 ps
=========================  =================  ==============

Two faults show in the database. One split took the clock port's buffer and
put its copy at (82.7, 78.3) um, in the middle of the slice, on the port's own
net, which the input's driver then had to carry. And rerouted nets came back
far longer: ``net10925`` (22 loads of a BUFx10) went from 23.8 to 58.5 fF
and from 5.6 to 15.0 kOhm of wire, and its far NOR2 input now takes 638 ps.
The setup repair had already worked on clocks with no wire load on the split
nets, which made the SRAM clocks look early, and its 1,391 Vt swaps each sent
the swapped cell's nets back to the router although a Vt swap keeps the
layout. The run was not taken further.

The ECO now repairs the clock tree only when ``ECO_CLOCK_REPAIR`` is 1
(eb8e0ff, 0dfab56), never splits a driver that is fed from a port, and keeps
the wires and the places of cells that only change Vt flavour (f169b4b). The
global route, the ECO and the finish stage also read the constraints again
once the wires are known (f169b4b), so that the port budgets count from the
register nearest the mean on those wires.

Run 48: setup and hold only
---------------------------

Run 48 ran the ECO of 0dfab56 without clock repair. Read on run 42's
extraction with the constraints read after it, setup stood at -11.5 ps at SS
and hold at +13.7 ps at SS and +2.8 ps at FF. The setup repair resized 12
cells (3 up, 9 Vt swaps) and swapped pins on 5 for +0.1 ps, and the hold
repair added 43 buffers for +10.1 ps at FF, on estimates for the changed
nets. 102 nets went back to the router, whose passes left 714, 521, 14, 4,
4 and 0 markers in 1 h 47 min, the first pass alone taking 40 minutes for the
whole slice. Read on its own extraction, run 48 ends at -8.9 ps of setup at
SS (TNS -17.2 ps) and +13.3 ps of hold at SS, +175.3 ps of setup and +9.7
ps of hold at FF, with 49,009 cells at 54.96%. The resized cells' nets came
back longer than their estimates. The registers' clocks at SS run from 293.3
to 386.2 ps and the worst clock slew is 127.6 ps, as in run 42.

Sign-off of run 48
------------------

Run 48's finished layout went through a whole ``signoff run --record``
(SIGNOFF FAIL, 22 checks passed, open: slack). Structure, equiv, rtl and
gatesim, which failed on run 42 through the joined nets, pass on the renamed
ones, and failed only on their pending rows. With those rows removed, a
second whole run ends SIGNOFF OPEN with 26 checks passed and slack open.

=====  ======  =============  ==========
mode   corner  setup (ps)     hold (ps)
=====  ======  =============  ==========
func   SS      -8.9           +13.5
func   TT      +123.2         +14.2
func   FF      +176.4         +9.3
shift  SS      +4,606.9       +13.5
shift  FF      +4,778.4       +9.3
=====  ======  =============  ==========

The five failing endpoints are bank 0's counter SRAM inputs (``wd_in[36]``
the worst, from ``issue_counter_early``), 17.2 ps in all. The project's scan
shift passes on all 12 chains (257 or 258 bits through each). Its clock slew
check still fails: 115 tree pins over 60 ps at SS, 72 at TT and 32 at FF,
worst 127.6 ps at the counter SRAM tap buffer of bank 0, as in run 42, since
the tree is as routed. Router markers and DRC stay at 0.

Run 49: a second round of Vt swaps
----------------------------------

Run 49 started a second round from run 48's database and extraction (the
stage 5_4_eco of b8ce0d6), with Vt swaps only and a setup margin of 3 ps.
Its first try swapped pins on four cells although the sequence left that
move out, which sent 8 nets to the router, and was stopped; pin swaps are
now skipped unless listed. The second try resized 34 cells (29 Vt swaps,
and 5 counted as sized up) and ended at -5.9 ps on estimates with 12 nets
to reroute. It was stopped as well, since a router pass over the whole slice
and a sign-off run could not end within the time left, and run 48 went to
sign-off as it is.

A third try of the same stage (the eco.tcl of 3a7d037) ran to the end: 34
cells resized, 12 nets rerouted, and the router's passes left 621, 336, 336,
then 1, 1 and 0 markers in about two hours, its first pass taking 40 minutes
again. Read on its own extraction it ends at -5.8 ps of setup at SS (TNS
-6.6 ps), +13.4 ps of hold at SS, +175.7 ps of setup and +9.8 ps of hold at
FF, and finish and GDS followed. No sign-off run was made of it, since the
flow's extraction had read run 48 within 0.1 ps of the sign-off's. Its worst
path runs from bank 0's ``issue_counter_early`` into the counter SRAM's
``wd_in[36]`` over LVT cells only (two OR5x2 gates of 88 and 95 ps at the
end), which no Vt swap can speed up, while the paths out of the same SRAM
keep +10.1 ps over many RVT cells. The SRAM's clock comes from its tap, a
BUFx8 on 25.2 fF of wire. Trials of other cells for that tap on run 49's
database and extraction, read in sta without new wires:

================  =========  =========  ===========  ===============
tap cell          into (ps)  out (ps)   hold FF      clock slew SS
================  =========  =========  ===========  ===============
BUFx8 LVT (run)   -5.8       +10.1      +9.8         38.5
BUFx8 RVT         +15.4      -13.8      -1.0         45.6
BUFx6f LVT        -13.8      +18.9      +16.4        44.7
BUFx6f RVT        +5.8       -3.3       +7.1         53.9
BUFx5 LVT         -0.4       +4.3       +8.6         53.4
BUFx4 LVT         +10.7      -7.9       +2.5         64.9
================  =========  =========  ===========  ===============

Run 50: the SRAM tap trim
-------------------------

The ECO's second round now may give an SRAM's tap another buffer cell
(``ECO_TAP_TRIM=1``, 6375eae and 747eb8a): the cell that raises the lesser of
the setup slack into the SRAM and the slack out of it plus a tenth of the
delay of the RVT cells on the worst path out of it, which the Vt swaps after
it can take, with hold at FF of 5 ps or more and 55 ps of clock slew at
most. Its first try stopped with a segmentation fault in sta, because a
path end was read after the next search had freed it. On run 48's first
round it takes bank 0's counter SRAM tap from BUFx8 LVT to BUFx6f RVT (into
the SRAM -8.9 to +2.8 ps, out of it +9.3 to -4.2 ps with 41.0 ps of Vt room,
hold 7.5 ps at FF, 53.9 ps of slew) and bank 1's counter SRAM tap to BUFx8
RVT (into +2.5 to +15.1 ps, out +33.7 to +19.1 ps, hold 6.1 ps), read in sta
on the extraction before the round. Run 50 is the stage 5_4_eco of 747eb8a
on run 48's round-one database, on eight threads. The Vt swaps after the
trim took setup to +2.8 ps on estimates, with 2 nets to reroute (bank 0's
tap, whose cell changed its footprint; bank 1's changed only its Vt). The
router's passes left 460, 332, 334, 1, 1 and 0 markers in about two hours.
Read on its own extraction, run 50 ends at +2.5 ps of setup at SS, +13.4 ps
of hold at SS, +175.7 ps of setup and +6.2 ps of hold at FF, with 49,009
cells at 54.96%, and finish and GDS followed.

Sign-off of run 50
------------------

The first whole ``signoff run --record`` of run 50 ended SIGNOFF FAIL with 26
checks passed: slack passed at every mode and corner and failed only on its
pending row, which the run asked to remove. With the row removed, the second
whole run (``--record`` as well) ended SIGNOFF PASS with 27 checks passed.

=====  ======  =============  ==========
mode   corner  setup (ps)     hold (ps)
=====  ======  =============  ==========
func   SS      +2.5           +13.3
func   TT      +124.5         +13.1
func   FF      +175.2         +6.2
shift  SS      +4,607.0       +13.3
shift  FF      +4,776.9       +6.2
=====  ======  =============  ==========

Router markers and DRC are 0 (25,342 markers of stock-block rules not
judged), IR drop 0.46% (2.9 mV) at 23.1 mW, coverage 100% of lines and
98.7% of branches, mutants 28 of 30 and 19 of 20. The project's scan shift
passes through all 12 chains. Its clock slew check still fails at the
tree's own pins, on run 42's tree: 116 pins over 60 ps at SS, 71 at TT and
32 at FF, worst 127.4 ps at the input of bank 0's counter SRAM tap buffer.

What was not run
----------------

The clock slew of the tree's own pins (200 over 55 ps at SS before the ECO,
the project's check counts those over 60 ps) is left as routed; the split
needs its copies placed between the driver and the loads and a wire estimate
for the changed nets before the repair, and has not been tried again.
