Top: the three faults of the top mended
=======================================

The top's RTL of 4859b68 mends three faults of its own logic, each with a
bench sequence that fails on the RTL before it (bd4cf60) and passes on it:
the dispatcher bounds the wait of a bank's bubble request, the ring node
queues its refusals, and the merger retires any run of entries without
events behind an event. The slice's RTL is unchanged. This record holds
slice run 64, the slice's views for the new top, and the top's runs on that
RTL.

Slice run 64
------------

Slice run 64 is a clean build of slice run 54's RTL and scripts (bd4cf60,
slice RTL of a79d783) on another machine, since the build folders of runs 54
and 63 were gone, on eight threads through global route and twelve in
detailed routing. Placement, the tree and global route gave run 54's figures
to the tenth of a picosecond: -5.2 ps at SS after placement, -1.5 ps after
the tree, registers at 292.9 to 375.2 ps at SS, and -15.3 ps at global route
after its repair. The detailed route did not repeat run 54's: seven passes
with 12,059, 1,698, 1,281, 23, 2, 2 and 0 markers after them and
449,136 um of wire (run 54: 17,215 to 0, 451,211 um), in 2 h 6 min.

Its first ECO round repaired 93 setup endpoints from -22.8 ps and 14 hold
endpoints, and its detailed route stopped in the first pass::

    [ERROR DRT-1231] Pin u_events.entry_loop\[12\].entry[50]$_DFF_P_/SE does not have access point

as run 54's did at another flop's SI pin. The cells whose nets the round
routes anew are now listed in a file of their own, which the ECO stage alone
reads, and the list names that flop as well. The round was started again
from the same routed database, and stopped in its third pass at the SE pin
of ``bank_loop[2].u_bank.issue_length[9]``. With that flop listed too, and
the stage now run by ``eco_retry.sh``, which lists the cell of such a pin
and runs the stage again, the third try stopped in its third pass at the SI
pin of ``bank_loop[0].u_bank.sum_word[104]`` (1,722 and 651 markers after
the first two passes). The fourth, with that flop listed, routed to 0
markers in five passes (1,741, 651, 636, 8 and 0) in 1 h 28 min on twelve
threads, beside a CI run at a lower priority. On its extracted wires it
read -21.8 ps at SS and hold +22.3 ps, +179.9 ps and +9.9 ps at FF (run 54's
first round: -18.0 ps and +8.4 ps). The second round started from it.

The second round's Vt swaps (82 cells) and the three counter SRAMs' tap
trims left -3.1 ps at SS on estimates, at ``event_data[10]`` (run 54's second
round: +2.7 ps on estimates, +2.9 ps extracted), with 251 signal nets to
route. Its detailed route was running on eight threads when this record was
written, so the finished slice, its sign-off run and the views for the top
are not here.

The fallback to a full reroute after a second stop (8cd83f0) came after the
first round had ended with one stop under ``eco_retry.sh``, the path that
the fallback leaves as it was, so the build folder's ECO stamp was written
anew for the merged scripts by hand rather than running the rounds again.
The second round ran on the script before it.

A copy of the stage stopped before its detailed route shows what the router
started from: 44 cells changed by the repair and legalization, 270 signal
nets without wires, and the listed flops' nets among them. The flops at
which the router stopped lie 2.3, 7.9 and 11.1 um from the nearest changed
cell, and the last one's nets still had their wires, so neither the 0.5 um
reach of the neighbour rule nor the repair explains them. Each stop came in
the router's repair passes, on a pin of an untouched net that a pass had
ripped up.

Top run 65
----------

Run 65 is the top's synthesis and placement of the RTL of 4859b68 on the
views of slice run 64's placed database, four threads, to judge the new
logic before the slice was finished. It placed 51,445 cells at 76.97% of the
core. Setup read -71.2 ps at SS (TNS -15,413.8 ps), hold -9.2 ps, against
-100.0 ps for run 60's clean build of the RTL before. The worst paths are
the ones of run 60, from the input's skid and capture registers into the
dispatcher's ``bank_state`` and ``next_sequence``, and, new, from the
merger's ``due_arrived`` into the report output's ``out_event`` (-66.0 ps).
The sign-off command's size check read 42,819 cells of the top's own logic,
buffers and ties aside (46,033 synthesized), against a bar of 22,500.
