Slice: banks in one row, and the limit word registered
======================================================

In the slice's floorplan the banks fill two columns from the north edge down,
so the counter macros of banks 0 and 2 and the limit macro of bank 1 form a
wall from 21 um above the south edge to the north edge. The macros block M1 to
M4, so a net that crosses the wall sideways can only use M6 or go round its
south end. Placement estimates cross the wall freely. Global routing of run 12
showed guides of 3 to 15 times the half perimeter on such nets (bank 2's
``read_word[42]``, 30 um of half perimeter, had 377 um of guides), with the
flow's uniform 25% reserve on every layer.

Banks in one row
----------------

The experiment placed the three banks side by side along the north edge, each
as its limit macro and its counter macro facing across a channel of 11.8 um,
so that every channel opens to the south and no macro stands between a bank
and the shared logic. The RTL was that of commit fd742b9, on the same outline.
One global route of each placed database, with the uniform reserve and no
repair (ideal clocks), compared the two:

=============================  ===============  ==================
figure                         two columns      one row (R0, MY)
=============================  ===============  ==================
placed WNS at SS               -6.4 ps          -2.9 ps
global-route WNS at SS         -173.9 ps        -41.2 ps
global-route TNS at SS         -51,438.6 ps     -8,080.4 ps
nets with guides over 3x HPWL  843              704
=============================  ===============  ==================

The clock tree stage then stopped on the one-row floorplan, because a fakeram's
clock pin sits at the north end of its pin edge and no tree buffer lay within
the 100 um that the SRAM tap search allows. The macros were therefore mirrored
about the x axis (limits R180, counters MX), which brings the clock, enable and
address pins to the south end, but also takes the read data pins to the north
half, 47 to 84 um from the channel's opening. That variant went through the
tree and the global route with no reserve on M5 and M6, and is compared with
the two-column run on the same RTL and layer reserves:

====================================  ===============  ==================
figure                                two columns      one row (R180, MX)
====================================  ===============  ==================
placed WNS at SS                      -6.4 ps          -67.6 ps
after the tree (estimates), setup     -54.7 ps         -101.1 ps
after the tree, hold buffers          2,178            1,511
global route before repair, setup     -75.2 ps         -176.0 ps
global route after repair, setup      -49.2 ps         -117.1 ps
global route after repair, TNS        -7.9 ns          -10.5 ns
====================================  ===============  ==================

The mirrored variant loses on the path from bank 0's limit macro, whose read
data now leave from the far end of the macro, through the threshold compare
to the slice's ``event_data`` register in the south-east. With the reserve
taken off M5 and M6 the wall costs the two-column floorplan much less than in
the first comparison. The two-column floorplan stays, and the one-row scripts
were not kept. The unmirrored one-row floorplan with a longer tap search was
not run through the tree, so the question is open.

The limit word registered
-------------------------

The path that decides the slice's timing after the tree runs from a bank's
compare stage through the 48-bit threshold compare, the event choice among the
banks and the event queue's bypass into ``event_data``. Its limits came from
the limit macro's output, 240 ps after the clock at SS, through the select
between the macro's data and a configuration write. Two changes were placed on
the two-column floorplan (four threads, against six for run 11):

==========================================  ===========  ===========  ======
RTL                                         WNS at SS    TNS at SS    cells
==========================================  ===========  ===========  ======
commit fd742b9 (run 11)                     -6.4 ps      -18.1 ps     32,300
compares take the macro's data directly     -3.9 ps      --           --
limit macro read in the issue cycle         -2.5 ps      -6.8 ps      31,256
==========================================  ===========  ===========  ======

A hit or a probe never writes the limits, so its compares can skip the select.
That alone was proved equivalent for the bank (yosys ``equiv_simple`` and
``equiv_induct`` with the bank's submodules as black boxes, 2,364 cells, and a
copy with the quota enable in place of the threshold enable was shown to
fail), but it still starts the compare at the macro's output.

The second change reads the limit macro in the issue cycle, as the counter
macro is, and registers its word at the end of the access cycle under a clock
gate, so the compare starts from a flop. Limit writes move to the issue cycle
with the reads, so every limit access keeps its order, and the configuration
data are held from the request to the response. It is not a combinational
equivalent, and was checked by simulation. On the RTL of fd742b9 the slice's
bench passed 11 of 11, the top's bench 10 of 11 runs as before (``test=banks``
failed on the 8-entry write buffer, unchanged), the data-path unit bench
passed, and the slice unit bench passed 12 of 15, with the three one-bank
latency cases failing as on that RTL. It costs 128 flops a bank. The worst
placed path then started at ``sum_tick`` and ran through the inactivity
compare. The change landed on top of the 16-entry write buffer, where the
slice's bench (12 runs), the top's bench (11 runs) and the slice, data-path
and control unit benches all pass.

Not checked: neither floorplan variant was routed in detail. The mirrored
variant's global route was stopped while the incremental route removed the
overflow that the repair had left, so its overflow is unknown. The two-column
figures after the global route come from a run with other script changes of
that stage in progress. The registered limit word was not taken through the
tree or the global route.
