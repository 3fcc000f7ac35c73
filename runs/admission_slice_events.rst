Event lane: events on most references of one slice
===================================================

The bench run ``slice_events``, outside the bench's list, fails on the RTL of
9675d13 (the same RTL as 0aab5d8):

.. code-block:: text

   ERROR cycle 5695: latency: sequence 3 accepted at 5681 taken at 5695, previous event taken at 5692
   BENCH FAIL

It plays five of the admission model's patterns on slice 2, with new rules on
all three of its banks and an event on 15 to 21 of their 22 to 30 references.
The latency bound holds only while every event waits, in the skid queue, its
bank queue and the slice's event lane together, at most four cycles, or
follows the event before it by at most two edges. Two things break it.

Cause
-----

The slice's event queue sends its events in the order in which they
compared. A request that waits in its bank queue compares after younger
requests of the other banks of its slice. When a bank is at V of 3, the
next descriptor's references on the slice's idle banks compare a cycle ahead
of that bank's last request. Without a backlog on the lane, the dispatcher's
hold and its budget cover this. With older events still queued on the lane,
the younger events leave between the older ones and the waiting request's
event, the merger cannot release them, and the output stands idle while the
event waits for all of them. The lane falls behind whenever more than one
event a cycle compares on the slice, which happens in short stretches even
with an event on a quarter of the references.

The second cause is the limit of 16 places. Places of requests without events
come back at the rate at which they were taken, seven cycles after the pop,
but an event's place comes back only when the merger sends it on, one event a
cycle at most. With events on many references a pop is refused for places
two or three cycles running. ``desc_ready`` falls only after the first
refusal, so a second descriptor waits behind the refused one, and when it is
refused once more on V it waits three cycles in the skid queue and two in its
bank queue::

   cycle 15045  head (0, 2e) popped, V 3 1 1, places 14
   cycle 15046  head (2e, 2) refused for places, 16 places
   cycle 15047  refused for places, 15 places
   cycle 15048  popped; the next head (2, 2), accepted at 15046, behind it
   cycle 15049  (2, 2) refused on V of 3
   cycle 15050  (2, 2) popped at V of 2: lane 1 waits 3 + 2 cycles

The trace is the admission model's run on one slice with new rules and slice
places, an event on a quarter of the requests, seed 1.

Model
-----

The admission model now gives every bank-queue entry an issue slot, drain
bubbles included, as ``qee_bank_queue`` does. Before, a drain bubble raised V
but took no place in the model's bank queue, so the requests behind it
compared a cycle early. With the drain bubbles queued, the run on one slice
with new rules and slice places, which the specification listed at a wait
of 4, waits 5 cycles in four of eight seeds with an event on a quarter of the
requests. Every other search and run gives the same figures as before.

Three options show the changes below: ``--place-stop N`` (``desc_ready``
falls while a slice's places after the cycle exceed the limit less N),
``--oldest-first`` (the slice's event queue sends its oldest hit event first)
and ``--pass-rule always|events`` (the top-only rule below). ``--no-hold``
takes away the dispatcher's hold of a slice.

Rules at the top alone
----------------------

Every rule tried in the dispatcher alone either left waits above 4 cycles or
refused pops on the uniform mix:

- Refusing a reference to a bank at V of 1 or less while another bank of its
  slice is at V of 3 (``--pass-rule always``) keeps every younger request
  from comparing ahead of an older one of another descriptor. It refuses 251
  pops a million on the uniform mix over 12 banks with two references,
  against 5 with the rule of the specification, which is about two stalls in
  the workload's window of 8,192 cycles. With the stop on places below it
  keeps the waits within 4 with an event on half of the requests, but loads
  an event 16 edges after acceptance when every request raises one: a
  descriptor's lane 1 on an idle bank compares a cycle ahead of its own lane
  0, and an inactivity event queued between the two costs a second cycle.
- The same refusal only while the merger counts an event place held on the
  slice (``--pass-rule events``) needs the event to be known when the younger
  descriptor pops. The merger sees it with the completion, and a pop decision
  can use it seven cycles after the compare, while the older events that
  matter belong to requests still in flight. With the stop on places it
  loads events 15 and 14 edges after acceptance with an event on half of
  the requests (seeds 1 and 2).
- Keeping V at 2 or less after every pop (V of 2 for a bank named once, 1
  for a bank named twice, no exception for a fresh descriptor) leaves no
  deep bank for younger requests to overtake, but refuses 740 pops a million
  on the uniform mix, and the longer refusals behind it bring a request to
  a wait of 6 with an event on half of the requests. This rule was a trial
  on a working copy of the model and is not among its options.

What the dispatcher can see is the depth of each bank, which tells it that a
request will compare late, and the places of each slice, which bound the
events that can be in flight. Whether the requests ahead of that late one
raise events, and so whether they are still queued on the lane when it
compares, is known only after they compare. No count at the dispatcher or the
merger's ports can therefore tell a harmless overtaking from one that costs
the bound, and refusing every overtaking costs the uniform mix.

Proposal
--------

Two changes close the bound together, and neither does alone:

- In the slice, the event queue sends its oldest hit event first, by
  descriptor and lane, and an inactivity event only in a cycle in which it
  holds no hit event and none arrives. An event then waits on the lane only
  behind older events, which the merger releases first, so it is loaded at
  most two edges after the event before it, or, with nothing older queued,
  it leaves the lane in its compare cycle and the dispatcher's budget of four
  cycles in the skid and bank queues holds on its own.
- At the top, ``desc_ready`` falls while, for some slice, the places after
  the cycle exceed 12, which is 16 less the four references of the two
  descriptors that the input queue can still hold. An accepted descriptor is
  then never refused for places, in the way that the stop on W keeps it from
  being refused for write demand.

With both, the dispatcher's hold of a slice after a pop that leaves a request
two cycles in its bank queue is no longer needed, and the model passes
without it.

In ``qee_slice_events`` the order can be kept with an age matrix over the 15
queue entries and the held events. Events of one compare cycle are already
ordered from the tags in the banks' sum registers. Events that compare in
different cycles are in age order unless the later one waited in its bank
queue, which delays it by at most two cycles, since V is at most 3. A stored
event is therefore marked older than the events stored in the last three
cycles whose ``{tag, lane}`` lies 1 to 15 ahead of its own modulo 32, and
younger than every other stored event, and each cycle sends the stored event
that no other is older than. The compares of a new event are made a cycle
ahead from the sum registers, as the present order is. The queue never holds
more events than before, so the argument for its 15 entries stands. The
change moves the read select of the queue from a pointer to the age matrix,
which the slice's timing must absorb.

The stop at the top compares each slice's count after the pop with 12, next to
the room flags, and joins the stop on W into the input's ready flop. Two
references a cycle on two banks of one slice without events need 14 places,
so that traffic falls from 1,000 to 800 descriptors a kilocycle, and from 898
to 761 with an event on a quarter of the requests.
The interface's list of the causes for ``desc_ready`` to fall would then
name the places of a slice, not its events alone.

Results
-------

The model's run on one slice with new rules, 2% bubble requests and slice
places, eight seeds of 100,000 cycles each. Each cell gives the largest wait
of a request and of an event over the eight seeds, and the seeds that fail:

=======  ===============  ===============  ===============  ===============  ===============
events   9675d13          stop on places   oldest first     both             both, no hold
=======  ===============  ===============  ===============  ===============  ===============
25%      5 / 5, 4 seeds   4 / 5, 2 seeds   5 / 5, 3 seeds   4 / 4            4 / 4
30%      5 / 5, 4 seeds   4 / 5, 4 seeds   5 / 5, 4 seeds   4 / 4            4 / 4
50%      5 / 7, all       4 / 7, all       5 / 5, all       4 / 4            4 / 4
70%      6 / 9, all       4 / 8, all       6 / 5, all       4 / 4            4 / 4
100%     6 / 11, all      4 / 9, all       5 / 1, 7 seeds   4 / 1            4 / 1
=======  ===============  ===============  ===============  ===============  ===============

The stop on places is ``--place-stop 4``, the oldest first is
``--oldest-first`` and the hold is taken away with ``--no-hold``. Both
changes together take 592 descriptors a kilocycle with an event on a quarter
of the requests and 499 with one on every request, against 597 and 485.

Other searches and runs of the model, with an event on a quarter of the
random requests:

==============================================================  ==========================  ==========================
model run                                                       9675d13                     both, no hold
==============================================================  ==========================  ==========================
every pattern, two banks                                        4                           4
every pattern, one slice, after backlogs on one bank            4                           4
one bank, new and hot rules, 2% bubble requests                 4, 74% low                  4, 74% low
one bank, hot rule on both lanes in every other cycle           3, 25% low                  3, 25% low
one slice, new rules, 2% bubble requests                        4, 40% low                  4, 40% low
one slice, backlogs on one bank, then pairs on the other two    4, 23% low                  4, 17% low
three banks, new and hot rules, idle cycles, bubbles            4, 20% low                  4, 20% low
uniform, 12 banks, two references                               3, 16 low (11 for W)        3, 16 low (11 for W)
uniform, 12 banks, two references, 1% bubble requests           3, 35 low (13 for W)        3, 31 low (13 for W)
uniform, 12 banks, two references in 80% of descriptors         3, 8 low (3 for W)          3, 8 low (3 for W)
two banks of one slice, hot rules, slice places                 3, 10% low                  0, 24% low
one slice, new rules, 2% bubble requests, slice places          5, 40% low                  4, 41% low
==============================================================  ==========================  ==========================

A figure is the largest wait, and the cycles with ``desc_ready`` low, as a
share or as cycles a million. The model's whole run passes with both changes
and without the hold::

   exhaustive, 3 descriptors and 2 bubbles over two banks: largest wait 4 cycles (1243037 states, 154 s)
   exhaustive, 0 to 3 descriptors on bank A, then 2 descriptors and 2 idle cycles over the slice's three banks, events: largest wait 4 cycles (724895 states, 96 s)
   one slice, fresh rules, slice places: 100000 cycles, largest wait 4, of an event 4, 903 refused pops, desc_ready low in 40845 cycles (30646 for W), 59155 accepted, 408450.0 low a million, 0 refused for the slice limit (9 s)
   PASS: no request or event waits more than 4 cycles

and with the rule of 9675d13 it fails on its last run::

   one slice, fresh rules, slice places: 100000 cycles, largest wait 5, of an event 4, 5238 refused pops, desc_ready low in 40330 cycles (36412 for W), 59670 accepted, 403300.0 low a million, 3270 refused for the slice limit (15 s)
   FAIL: a request or an event waits more than 4 cycles or a limit is passed

The uniform mix over 12 banks with slice places, which the model does not
run by default, keeps ``desc_ready`` low in 23 cycles a million with the stop
on places, against 16 without it.

On a copy of the RTL, outside the repository, a behavioural model of the
proposed queue in place of ``qee_slice_events`` (the oldest of up to 24
stored and arriving hit events sent in each cycle, with the same ports) and
the stop in ``qee_dispatch`` pass ``tb/run.sh +test=slice_events``::

   slice patterns: 5 in 14647 cycles
   BENCH PASS

and each of the bench's twelve runs with its seed, ``desc_per_kcycle`` 1000
and ``report_latency_max`` 9. That model picks the oldest event in one cycle
over all entries and is not meant for synthesis.

Not run
-------

No RTL of the repository changed, since the slice's RTL is fixed while its
layout is built and the top's stop alone does not close the bound. The bench
run ``slice_events`` therefore still fails and stays out of the bench's list,
and ``signoff/pending`` keeps its row. The sign-off bench check, the control
unit benches, the mutant check and any synthesis were not run for this
record. The age matrix is a sketch, and its timing in the slice is not
estimated. The first table rests on eight seeds of 100,000 cycles for each
cell, and the searches and the other runs on one seed.

RTL trial
---------

Both changes were then written in RTL on 4d1aa95 and not merged. The event
queue kept an age matrix over its 16 entries, above the diagonal, with the
oldest stored event registered a cycle ahead so that the matrix stayed off
the path to the event outputs. The dispatcher cleared the input's ready flop
while a slice's places after the cycle exceeded 12, and its hold of a slice
was removed, since the model's exhaustive searches and every run passed
without it. With the five patterns of ``slice_events`` at the end of the
bench run ``slices``:

==========================================  ==================================================
run on the trial RTL                        result
==========================================  ==================================================
top bench                                   16 of 16, ``desc_per_kcycle`` 1000, latency at most 9
slice bench                                 12 of 12
``tb/run.sh +test=slice_events``            5 patterns in 14,647 cycles, pass
unit benches (slice at 3, 4, 5 banks,       pass
data path, control)
admission model, default run                pass, every wait within 4 cycles
two references a cycle on one slice         791 descriptors a kilocycle (913 before)
slice mutant check                          18 of 30 (60%), control 16 of 20: **fails**
top mutant check                            26 of 30 (87%), control 15 of 20
==========================================  ==================================================

Eleven of the slice's survivors lie in the new queue. Six change entries
that only matter with four or more events queued, which no run reaches, and
seven change only the order of sending, which the merger restores, so that
they show only as latency within the bound. They need a run that fills the
queue with two events a cycle on one slice for about 12 cycles, and an
order check at the slice's ports that every hit event sent is the oldest
held or stored one, in a run that the mutant check counts.

Stand-alone at SS with the flow's synthesis settings (no wires), the queue
grew from 4,877 to 12,299 cells (717.6 to 1,530.4 um2, about 2.7% of the
slice's core) and from 1,250 to 1,541 flops, its longest register path from
678.7 to 800.5 ps and its register path to ``out_word`` from 417.2 to 685.4
ps. The RTL stays as it was until the tests above exist and the slice's
mutant check passes on the change, and the latency miss stays open.

Merged fix
----------

The merged RTL keeps the trial's dispatcher, with ``desc_ready`` low while a
slice's places after the cycle exceed 12 and no hold of a slice, and
replaces its event queue. The trial's age matrix cost 7,400 cells over the
FIFO it replaced. In the merged queue the hit events are written into a ring
of 16 entries in compare order through four columns, as the FIFO wrote them,
and a 4-bit rank per entry, the number of stored and held hit events older
than it, picks the oldest. The comparisons of the entries with the new
events are registered a cycle ahead, and so are the head and the entry after
it. The inactivity event waits in a register of its own, because an
inactivity event that waited in the ring behind a stream of hit events let
the write pointer come round onto it in the slice unit bench. Hit events
leave the ring within five cycles of their compare once they are the
earliest written, which bounds the ring's span (Specification of the quota
enforcement engine, section Slice). The slice's ports are unchanged.

Stand-alone at SS with the flow's synthesis settings and OpenSTA without
wires:

======================================  ========  ========  ========
``qee_slice_events``                    FIFO      trial     merged
======================================  ========  ========  ========
cells                                   4,877     12,299    8,172
cell area (um2)                         717.6     1,530.4   1,100.8
flops                                   1,250     1,541     1,529
register to register (ps)               678.7     800.5     666.9
register to ``out_word`` (ps)           417.2     685.4     626.7
``bank_event`` to ``out_word`` (ps)     252.3     290.7     265.7
inputs to registers (ps)                426.0     707.3     586.5
======================================  ========  ========  ========

The longest register path of the merged queue runs from ``valid`` through
the rank decode into ``second_key``, and that of the trial ran from ``held``
into its placement flops. The path to ``out_word`` ends at the slice's event
register, so it is a register path of the slice as well, 209 ps longer than
with the FIFO.

Mutants of the trial
~~~~~~~~~~~~~~~~~~~~

The slice mutant check of the trial on 6b0fd02, before any test was added,
gave the verdicts of the check on 4d1aa95::

   fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent, 1 set aside)

Survivors 8 and 91 are those of the record before. The other fourteen are
in the trial's queue, and fall in two groups. Mutants 13, 15, 20, 21, 29, 98
and 107 change entries 3 to 13 or their ages (the read of entry 10, the
write of entry 4, entry 11 never free), and the trial placed events in the
lowest free entries while no run keeps more than seven events on a slice,
so those entries were never used. Mutants 1, 10, 19, 24, 25, 26 and 110
change the ages written with an entry, the choice of the first and second
oldest, or the age of a held event against the second. They change only
which event the lane sends, the merger restores descriptor order, and the
later event stays within the latency bound.

The merged queue writes its entries in turn, so the rounds of ``slices``
send from every entry. Three kinds of test were added:

- the slice unit bench checks the event lane at the slice's ports in every
  cycle (the oldest hit event first, an inactivity event only with no hit
  event waiting, no idle cycle while an event waits), and its run
  ``event floods with waiting requests`` keeps events queued while older
  requests compare after younger ones, with probes among them;
- ``slices`` has timed rounds, in which the waiting request's event must be
  loaded at an exact edge, rounds of events on two banks kept queued on
  every slice, and a probe round on every bank of every slice, in which an
  inactivity event arrives behind queued hit events;
- the stock rules of the patterns at the end of ``slices`` take 17 to 48 hits
  of 65,535 bytes before their crossings, so that events from the queue's
  entries carry totals above 2\ :sup:`20`.

Results
~~~~~~~

======================================  ===========  =========================================
run                                     RTL, bench   result
======================================  ===========  =========================================
top bench                               0f0c308      16 of 16, ``desc_per_kcycle`` 1000, latency at most 9
slice bench                             0f0c308      12 of 12
``tb/run.sh +test=slice_events``        0f0c308      5 patterns in 16,461 cycles, pass
unit benches (slice at 3, 4, 5 banks,   ca65871      pass
data path, control)
admission model, default run            ca65871      pass, every wait within 4 cycles
slice mutant check                      ca65871      25 of 30 (83%), control 19 of 20: **fails**
top mutant check                        3310a51      25 of 30 (83%), control 14 of 20: **fails**
top mutant check                        0f0c308      27 of 30 (90%), control 15 of 20: passes
slice mutant check                      2a11c55      27 of 30 (90%), control 19 of 20: passes
======================================  ===========  =========================================

The queue's RTL is the same in all four commits, which differ in the bench.
The admission model's defaults are now the merged rules, so the options of
the runs above are ``--compare-order`` for the earlier queue,
``--no-place-stop`` and ``--hold``. Its default run passes::

   one slice, fresh rules, slice places: 100000 cycles, largest wait 4, of an event 4, 903 refused pops, desc_ready low in 40845 cycles (30646 for W), 59155 accepted, 408450.0 low a million, 0 refused for the slice limit (10 s)
   PASS: no request or event waits more than 4 cycles

The slice check's survivors are 8 and 91, as before, and four in the queue:

- 11 inverts bit 0 of the key registered for the entry after the head. It
  gives a wrong order against a held or new event only while that entry is
  the head, and the events of two queued banks in ``1e1e 0e1e 1e0e 1e0e
  0e0e`` on slice 3 now expose it, as an overdue event.
- 16 holds bit 20 of the word sent from the queue's head, held events or
  inactivity register at zero. No event of the runs carried a total of 2\
  :sup:`20` or more. The prefilled stock rules now give such totals.
- 15 keeps entry 13 from becoming the head through its rank when the cycle
  before sent a new event, which happens only when a new event is older than
  the stored head. No run of either bench reaches that case at entry 13.
- 1 sets the key comparison of an entry and a new event for equal keys. Equal
  keys belong to requests 16 descriptors apart, and an entry that is still
  queued is never that old, so no traffic that the dispatcher admits shows
  it, although the check cannot prove it equivalent at the slice's ports.

The tests for 11 and 16 were checked against a copy of the queue with each
of the two changes made by hand, and ``slices`` fails with both. The slice
check on 2a11c55, with those tests, catches 27 of 30 (90%) and 19 of 20 in
control logic; its survivors are 1, 8 and 15 among all modules and 91 in
control logic.

The top's check draws its changes in one slice instance at a time. On
3310a51 four of its survivors were in the queue of one slice: a rank bit of
entry 6 in ``u_slice1``, the held inactivity event of bank 1 sent past hit
events in ``u_slice2``, bit 59 of the head word and the clearing of the
inactivity register in ``u_slice0``. The queued and probe rounds ran on
slices 2 and 3 only, so 0f0c308 runs the round of queued events twice on
every slice and a probe round on every bank of every slice. The other
survivors are the dispatcher's credits and bubble spacing (25, 27, 99, 104,
110), which only the data-path unit bench judges, the bank's hold at 16
entries (100) and the configuration block's load condition (90), all of the
kinds that the verification manual describes. On 0f0c308 the top's check
passes::

   pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

with survivors 23 (the held inactivity event of bank 1 in ``u_slice2`` sent
past queued hit events, a cycle lost within the bound), 25 and 27 among all
modules and 90, 99, 100, 104 and 110 in control logic.

Not done
~~~~~~~~

Both mutant checks pass: the slice's on 2a11c55 and the top's on 0f0c308,
whose queue and top bench are those of 2a11c55. The slice's RTL changes while its layout is built, and no layout
run has taken the merged queue. The dispatcher's stop on places was not
synthesized on its own, and the top's timing with it is not known. The bench
runs are over 40 s on a loaded machine.
