Slice: drain choice of the write buffer
=======================================

Run 34 missed the slice's clock at SS after global route by 31.7 ps (TNS
-463.4 ps). Nearly all of the failing paths started at a bank's
``issue_counter_early`` and ran through 24 cells: the bank's lookup and drain
decision, the buffer's read select, the next valid bits, the compares with
the rules about to be used, the quiet set, the candidates and the lowest-entry
reduction into ``drain_select``. The others ended at the counter macro's
address::

    bank_loop[0].u_bank.issue_counter_early$_SDFF_PN0_/CLK       360.1 ps
    ...
    bank_loop[0].u_bank.u_buffer.drain_select[8]$_SDFF_PN0_/D   1259.9 ps   slack -31.7 ps
    bank_loop[2].u_bank.u_counters.u_macro/addr_in[1]           1189.8 ps   slack -21.5 ps

The drain choice of the next cycle waited for two late results of the issue
cycle, whether the cycle drains and whether the forwarded entry is the one
taken, and for the issue hold, which depends on the drain. The repair at
global route could only size and buffer along that chain.

Change
------

The next drain choice is now worked out for each of the three cases (no
entry taken, the drain entry taken, the forwarded entry taken), each with the
next lookup that the issue hold gives without a drain or with one, and the
drain and the forward take select one case at the register. The valid bits
and the count of entries in use are selected the same way. Within a case the
late compare with the next rule of I no longer passes through the reduction.
It only decides between the lowest and the second-lowest quiet entry, which
are found beforehand. The rule for the macro address is selected from the
drain choice and from the matching entry separately, and the forward take
picks one. The reasoning is given in the specification (Specification of the
quota enforcement engine, section Bank). A new assertion checks that the
valid entries hold distinct rules, on which the second-lowest choice rests.

The second placement below has the final RTL. The first lacked the shared
quiet set of the forwarded case and still took the valid bits and the count
from the read select.

Checks
------

The old and the new bank were run side by side in the slice unit bench, the
new one driving the slice, with every output, the valid bits and
``drain_select`` compared in every cycle. They matched in all 31,626, 32,700
and 33,830 cycles of each bank at ``BANKS`` of 3, 4 and 5. A copy without
the second-lowest correction and a copy that ignores the forward take both
fail it within 8,000 cycles. The comparison is not part of the repository.

The slice unit bench passes 16 of 16 at ``BANKS`` of 3, 4 and 5, with its new
check of the drain rule and the run ``counter reads of buffered rules``
(Verification of the quota enforcement engine, section Slice unit bench).
The slice's and the top's benches pass (``desc_per_kcycle`` 1000,
``report_latency_max`` 9). The slice's mutants catch 27 of 30 (90%) and 18
of 20 control mutants (90%).

Results
-------

Placed at SS with ideal clocks, four threads, on run 34's flow and outline.
The worst-slack rows come from OpenSTA on each placed database, so they are
read after the placement's own repair, which brings most drain-choice paths
close to zero slack. The figures before that repair are those of its first
line in the placement log.

=========================================  ============  ============  ============
slice                                      run 34        first         second
=========================================  ============  ============  ============
synthesized cells                          39,776        42,447        42,191
synthesized area                           14,266.8 um2  14,516.2 um2  14,483.2 um2
placed cells                               41,590        44,861        44,596
utilization                                51.77%        52.77%        52.35%
WNS before the placement's repair          -179.8 ps     -164.6 ps     -196.4 ps
TNS before the placement's repair          -31,296.7 ps  -23,330.0 ps  -37,572.5 ps
placed WNS                                 -36.8 ps      -11.2 ps      -4.7 ps
placed TNS                                 -122.5 ps     -39.0 ps      -18.0 ps
``issue_counter_early`` to drain choice    +1.3 ps       +60.4 ps      +152.2 ps
worst from ``issue_counter_early``         +0.2 ps       -1.8 ps       +1.6 ps
queue head to drain choice                 -2.3 ps       -1.8 ps       +2.4 ps
worst into the drain choice                -2.9 ps       -1.8 ps       -2.4 ps
worst into a counter macro                 +1.3 ps       -0.5 ps       +1.6 ps
=========================================  ============  ============  ============

The worst placed paths of the second placement end at ``probe_rearm_tick``
(-4.7 ps, as in run 34) and at the drain choice from ``final_write_back``
(-2.4 ps), through the merge compare, the new entry and the quiet set.
The worst path from ``issue_counter_early`` now ends at the counter macro's
write data, through the forward take and the 128-bit read select::

    bank_loop[0].u_bank.issue_counter_early$_SDFF_PN0_/CLK        0.0 ps
    ...
    bank_loop[0].u_bank.u_counters.u_macro/wd_in[114]           863.4 ps   slack 1.6 ps

The figures before the placement's repair are set by ``event_data`` and
``probe_rearm_tick`` paths and move with the placement by more than the
change.

Not checked
-----------

Neither placement went through the clock tree or global route, so the
routed slack that the change was made for is not measured. At placement the
write-data path of the counter macro from ``issue_counter_early`` and the
drain choice from ``final_write_back`` are now the closest paths of this
logic to zero, and both may limit the routed slice as the drain choice did.
The utilization grows by 0.58 points, and with the 1.7 points that the clock
tree stage adds the finished slice would come near 54%. The distinct rules
and the correctness of the registered compares rest on the induction proof
of the registered buffer and on the assertion, and the new buffer has no
proof of its own. The top's mutants and the top placement with views of the
new slice were not run.
