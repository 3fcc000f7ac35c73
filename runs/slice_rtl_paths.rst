Event-queue gate enables and rule matches
=========================================

The slice's clock tree (run 9) showed two paths that repair could not mend.
The clock gates of the event queue's entries are clocked about 135 ps ahead
of their flops, and each gate's enable came from the read and write pointers
through a compare, a subtract and an offset compare, 13 levels and about
890 ps (-204 ps before repair). The bank's compare of its final rule with the
next issue rule fed the write buffer's word select and the counter macro's
write data through about 800 ps of logic (-39 to -51 ps after the tree).

The event queue now keeps a one-hot copy of its write pointer and an empty
flag in flops, and each entry's enable is an AND-OR of that copy and a count
of the held events. The bank registers the final-rule match a cycle early,
and each write-buffer entry keeps a flop with its rule compared against the
next write rule. The slice's ports see the same cycles: the event queue is
proved equivalent to the previous RTL by induction with the one-hot
invariant (BANKS of 3 and 5), and the benches give the results they gave
before (slice unit bench 11 of 15, data-path and control unit benches pass,
slice bench passes, top bench 10 of 11 runs). The bank and the write buffer
have no proof.

Run 11 is the slice's placement from a clean checkout of commit 8d460dd, and
top run 6 the top's placement on its views in the same build.

=====================  ===========  ===========
slice, placed at SS    run 8        run 11
=====================  ===========  ===========
WNS                    -19.4 ps     -6.4 ps
TNS                    -643.6 ps    -18.1 ps
hold at FF (ideal)     -9.9 ps      -9.9 ps
cells                  32,240       32,300
scan flops             7,313        7,354
utilization            52.99%       53.13%
=====================  ===========  ===========

The worst paths of run 11 start at a bank's ``issue_rule`` and end at the
bank queue's head and the new match flop (-6.4 ps).

Run 12 is the clock tree stage of run 11, with the scan reorder, in the same
build. Neither path of this record is among its worst any more. Hold is met
after repair with 2,178 hold cells, against 5,123 in run 10, and utilization
is 54.83% with 39,449 instances. Setup after repair is worse than run 10's:
WNS -54.7 ps and TNS -12,282.7 ps on placement estimates. Its worst paths run
from a bank's ``sum_op`` through the threshold compare into ``event_data``,
and from ``issue_rule`` through the write-buffer lookup into the counter
macro's pins, the two paths that limit the bank at placement too.
Registers are clocked 300.0 to 370.2 ps at SS (mean 333.3 ps) and 171.3 to
213.1 ps at FF (mean 189.9 ps).
