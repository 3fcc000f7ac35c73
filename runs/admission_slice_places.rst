Dispatcher: 16 places a slice
=============================

The bench run ``slice_places``, outside the bench's list, failed on the RTL
of caf7bf4 with the bench's default seed:

.. code-block:: text

   ERROR cycle 55440: latency: sequence 432 accepted at 55426 taken at 55440, previous event taken at 55433
   BENCH FAIL

In each of four rounds the run wrote limits on another quarter of slice 2's
rules and then hit every rule of the slice twice in random order, two
references a descriptor, so that a quarter of the requests raised an event. New rules on all three banks
of the slice leave requests waiting in their bank queues, and a request keeps
its place on the slice from its pop until its completion reaches the
dispatcher, or until the merger sends its event on. The limit of 12 places
then refused pops in two or three cycles running. The descriptor behind the
refusals waited in the skid queue, and its event was loaded 13 edges after
acceptance.

Model
-----

The admission model follows the places of a slice in two of its random runs.
With the limit of 12 it found waits of 6 cycles in the run on one slice with
new rules, which was reported and not judged. Over eight seeds of 100,000
cycles each, with an event on a quarter of the requests:

=====  ================================
limit  largest wait, seeds 1 to 8
=====  ================================
12     6, and 7 with seeds 3 and 8
13     5 to 7 (seeds 1 to 3)
14     5
15     4, and 5 with seeds 2 and 5
16     4
=====  ================================

Sixteen is the smallest limit that keeps that run within the budget of 4
cycles. The model now takes 16 by default and judges both runs with slice
places. Its whole run with 16 passes, and with ``--slice-limit 12`` it fails
only on that run:

==============================================================  ==========================  ==========================
model run                                                       limit 12                    limit 16
==============================================================  ==========================  ==========================
every pattern, two banks                                        4                           4
every pattern, one slice, after backlogs on one bank            4                           4
one bank, new and hot rules, 2% bubble requests                 4                           4
one bank, hot rule on both lanes in every other cycle           3                           3
one slice, new rules, 2% bubble requests                        4                           4
one slice, backlogs on one bank, then pairs on the other two    4                           4
three banks, new and hot rules, idle cycles, bubbles            4                           4
uniform, 12 banks, two references, refused pops a million       5                           5
uniform, 1% bubble requests, refused pops a million             22                          22
uniform, 80% two references, refused pops a million             5                           5
two banks of one slice, hot rules, slice places                 4, ``desc_ready`` low 31%   3, ``desc_ready`` low 10%
one slice, new rules, slice places                              6                           4, ``desc_ready`` low 40%
==============================================================  ==========================  ==========================

::

   one slice, fresh rules, slice places: 100000 cycles, largest wait 4, of an event 4, 4983 refused pops, desc_ready low in 40305 cycles (36575 for W), 59695 accepted, 403050.0 low a million, 3017 refused for the slice limit (8 s)
   PASS: no request or event waits more than 4 cycles

With hot rules on two banks of one slice and no events, 16 places refuse no
pop, and the model takes 1,000 descriptors a kilocycle there, against 750
with 12.

With more events the limit does not help. On one slice with new rules, 16
places give waits of 5 cycles with an event on 30% of the requests, 6 with
half of them and 11 when every request raises one (seed 1), and limits of 8,
10, 12, 14, 17 and 20 give 5 to 15. The slice's event lane carries one event
a cycle, so a larger limit builds a longer queue on it, and an event that
compares behind younger ones waits for all of them, while a smaller limit
refuses pops for longer.

Fix
---

``qee_dispatch`` holds each slice at 16 places (``SLICE_LIMIT``), and its
count of places grows to five bits. The room flags still compare the count
after the cycle with a constant, so their depth does not change. ``qee_merger``
has 16 event places for each slice (``BUFFER``) in place of 12. An entry's
load enable, its candidate flags and the select into the event read are made
as before, from registered flags, so the longer lowest-free chain and the
event read over 68 sources in place of 52 stay off the completions' paths
into ``probe_slot`` and ``choose``. The slice is unchanged: its event queue of
15 places and the held events never hold more than 14 events, since events
on their way to the merger keep three of the 16 places once the queue sends
in every cycle (Specification of the quota enforcement engine, section
Slice).

Bench
-----

The sign-off bench may have twelve runs at most, and has twelve, so
``slice_places`` did not go into the list as a run of its own. Its traffic
went into ``event_lane`` instead, in a cheaper form, since the random run
spent about 216,000 of its 222,500 cycles on ring writes of limits. The model
gives, for each wait over 4
cycles with 12 places, the shortest run of descriptors before it that fails
from an idle engine and passes with 16. Five of these, with 4 to 7 events
each, end ``event_lane``, and each fails alone on the RTL of caf7bf4 and
passes on the new RTL:

.. code-block:: text

   ERROR cycle 24446: latency: sequence 158 accepted at 24432 taken at 24446, previous event taken at 24440
   ERROR cycle 24171: latency: sequence 158 accepted at 24157 taken at 24171, previous event taken at 24161
   ERROR cycle 25020: latency: sequence 159 accepted at 25006 taken at 25020, previous event taken at 25014

The random run, before the patterns replaced it, passed on the new RTL
(``BENCH PASS``, 222,500 cycles, 3,072 descriptors, 960 events).

The same twelve runs also take the test for top mutant 9, which held
``occupied_below[7]`` of the no-take case of bank 1's write buffer in slice 2
at 1. The last rounds of ``buffers`` bring that bank to entry 7 alone in use
and touched in a cycle without a drain, followed by a drain (Verification of
the quota enforcement engine, section Runs). The change, held by a force on
that one net and written into ``qee_write_buffer.v`` for every bank, fails
the run both ways and was then taken out:

.. code-block:: text

   ERROR cycle 38606: counter word of rule 1536: total 0 uplink 0 packets 0 tick 0 bits 0000; expected total 1700 uplink 700 packets 2 tick 0 to 0 reported 00
   BENCH FAIL

Results
-------

========================================================  ==========================  ==========================
figure                                                    caf7bf4                     working tree
========================================================  ==========================  ==========================
former random run ``slice_places``, 222,500 cycles        taken 14 edges after        passes
                                                          acceptance
model patterns at the end of ``event_lane``, each alone   5 of 5 fail, 13 edges       5 of 5 pass
``tb/run.sh +test=slice_events``, five patterns           not run                     fails, 13 edges
sign-off bench check of the top                           12 of 12 runs pass          12 of 12 runs pass
``desc_per_kcycle``                                       1000                        1000
``report_latency_max``                                    9                           9
simulated cycles, all runs                                432,575                     438,081
simulation time, all runs, machine load 14                49.4 s                      47.3 s
sign-off bench check of the slice, nine runs              not run                     9 of 9 pass, 21.3 s
``event_lane``, cycles                                    23,910                      28,969
``buffers``, cycles                                       38,385                      39,075
``slices``, cycles for 960 descriptors on two banks       1,298                       1,052
data-path unit bench, one slice, every event, latency     15 edges, 2 events over 13  13 edges, none over 13
control unit benches                                      not run                     6 of 6 pass
merger alone at SS, cells                                 14,891                      19,018
merger alone at SS, cell area                             2,379 um2                   3,020 um2
merger alone, worst path between registers                653.6 ps                    668.5 ps
merger alone, ``done_tag`` to ``probe_slot``              451.3 ps                    477.9 ps
top mutants, all modules                                  26 of 30 (86.7%)            27 of 30 (90%)
top mutants, control logic                                15 of 20 (75%)              15 of 20 (75%)
========================================================  ==========================  ==========================

The figures for caf7bf4 come from the same commands on a clean copy of that
commit, run just after those of the working tree, except two. The former
random run is the failure quoted above, and the mutants are those that the
verification manual records for 55d5603 (Verification of the quota
enforcement engine, section Mutants). The data-path unit bench counts its
latency to the transfer, one edge more than to the load.

The merger was synthesized alone with the flow's synthesis script and timed
in OpenSTA at SS with ideal clocks, no wires and inputs at the clock edge, so
its figures are estimates. The cone from ``done_tag`` into ``probe_slot`` has
the same logic in both, and the mapper builds it with 15 cells in place of
13. The worst register path now runs from ``release_sequence`` into
``probe_slot``, whose head pointer also feeds the window compares of 64
entries in place of 48.

The mutant check of the working tree ran once, after every other change. Its
survivors are those of 55d5603 without mutant 9, which ``buffers`` now
catches, and with that draw's mutant 31 as number 30 (the release stage
never retires two entries without events in one cycle)::

   PASS  mutants      2 of 2 items passed, 726 s
   9,all,caught,"test=buffers,seed=10",rtl/qee_write_buffer.v:146: u_slice2.bank_loop[1].u_bank.u_buffer.case_loop[0].occupied_below[7] stuck at 1
   survivor 30 (all): rtl/qee_merger.v:169: '~next_due0' stuck at 0 in 'next_done & ~next_due0', in the logic of u_merger.next_clear

The draw puts three mutants in the merger's event buffer, on the valid bits
of entries 0, 1 and 5 of three slices, and all three are caught (by
``banks``, ``backpressure`` and ``event_lane``). None falls in the
dispatcher's count of places.

Not run
-------

The top was neither synthesized nor placed with the new RTL, so the timing
of the dispatcher and of the merger in place, and the cells that the merger
adds to the strip, are not measured beyond the merger's own synthesis. The
repository holds no equivalence proof script for the dispatcher, and the
change alters its behaviour on purpose, so no proof was run. Coverage, the
gate-level benches and the slice's mutants were not run, since no slice RTL
changed. The slice's event queue is held within
14 events by the argument of the specification, and the bench cannot see it.
A monitor outside the repository, in the runs ``event_lane``, ``slices``,
``backpressure``, ``workload``, ``banks`` and ``slice_events``, saw at most
7 events in a slice's queue and held registers, 7 in a slice's part of the
merger's buffer, and 16 places taken. The model's runs at higher event rates
used one seed.
