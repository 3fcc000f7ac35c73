Slice: the oldest-first event lane and the tree's clock slew repair
===================================================================

Run 51 is the first slice run on the RTL with the oldest-first event lane
(merge commit 9750aee of the branch ``event-lane-oldest-first``), which
closes the latency miss of the bench run ``slice_events``. It also takes the
tree stage's clock slew repair. It ran on eight threads, from synthesis to
global route, in a build folder of its own.

Unconstrained ring entries
--------------------------

Its first placement stopped at the constraint check after placement::

    unconstrained endpoints: {u_events.entry_loop[0].entry[75]$_DFF_P_/D} ...
    Error: check_constraints.tcl, 49 16 endpoints are unconstrained

Bit 75 of an event word is its kind. The ring entries take only hit events,
whose kind bit is 0 (inactivity events wait in a register of their own), so
each entry's bit 75 was a flop with a constant input, and synthesis kept it
as a scan flop. The entries now store bits 74 to 0 and read bit 75 as 0
(51bba9a). The slice unit benches at 3, 4 and 5 banks pass on it.

Tree stage clock slew repair
----------------------------

Slice run 48's sign-off left 115 clock tree pins over the specification's
60 ps at SS. On run 42's tree, read on placement estimates, 328 clock pins
were over the flow's 50 ps: the first buffers of the gated trees, BUFx8
cells that drive 16 buffers each (80 to 96 ps at their outputs), the SRAM tap
of bank 0's counter SRAM on a 151 um wire (117.4 ps at its input), the port
buffer's net and some long branch nets. The tree stage now sizes the driver
of every net with a pin over 50 ps to the next cell of its kind, in up to
three rounds, and takes an SRAM tap whose buffer input is over the limit only
if every candidate is (51bba9a, flow/scripts/clock_repair.tcl, shared with
the ECO). Trials on run 42's tree, before timing repair:

=============================  =============  =================  ===========  ==========
repair                         pins > 50 ps   registers at SS    setup (ps)   hold (ps)
=============================  =============  =================  ===========  ==========
none (run 42)                  328            307.6 to 402.6     -10.4        +9.8
sizing                         84             287.5 to 390.7     -23.0        +6.1
sizing and four split rounds   51             288.5 to 422.5     -55.7        -34.3
=============================  =============  =================  ===========  ==========

The splits move the long wire onto the net above the split driver, whose
pins then go over, and they widen the registers' spread, so the slice takes
the sizing alone (``CLOCK_SPLIT_ROUNDS`` stays 0).

Run 51
------

==============================  =============================================
stage                           figures
==============================  =============================================
synthesis and placement         48,238 cells, 11,570 scan flops, 54.20%;
                                setup -5.4 ps (TNS -110.2 ps) at SS on ideal
                                clocks; run 42: 44,771 cells, -29.8 ps
clock tree                      371 pins over 50 ps before the repair, 82
                                after one round of sizing and 65 after the
                                second; registers 309.0 to 373.4 ps at SS
                                (spread 64.5 ps, run 42: 92.3 ps) and 195.5
                                to 236.1 ps at FF; 1,858 clock buffers,
                                55,820 instances, 56.14%; after repair setup
                                -14.7 ps (TNS -34.5 ps), hold met
global route                    no overflow, 560,708 um; setup -29.9 ps (TNS
                                -466.1 ps) at SS after the repair, hold met
==============================  =============================================

Placed areas: cells 7,932.8 um2 (48,238), taps 114.0 um2 (3,909), the six
SRAMs 8,426.9 um2, core 30,396.9 um2, so 54.20% of the core. At 53% the core
would be 31,082.5 um2. The event lane's 3,300 more cells take the slice
over 53% in the outline of run 28.

At global route 32 of the 34 failing endpoints are the write buffer's
``drain_select`` flops of banks 0 and 1, from the bank's
``final_write_back``: 23 cells of the drain choice (merge or first free
entry, the quiet and occupied prefix chains, the compare with the next
issue rule), with the launching flop's clock 42 ps after the capturing one
(378.7 against 336.3 ps at SS). The same path had -2.6 ps in run 42 with
51 ps of skew, so the logic itself came out about 35 ps slower in this
placement. The repair at global route ended on it twice (``RSZ-0062``).

Run 51's detailed route was started late, on fourteen threads with
``ROUTE_ITERATIONS=12``, from the global route above (the slice.mk of
6375eae differs from the one that built the earlier stages only in the ECO's
second round, so those stages were kept with make's ``-o``). Its first two
passes left 16,342 and 2,356 markers in about 85 minutes (run 42: 16,703 and
2,236), and it could not end before the machine stopped. Not run: the rest
of the route, the ECO, finish and sign-off of run 51. The ECO rounds have
moved setup by a few picoseconds each (runs 48 to 50), short of the 29.9 ps
missing here.
