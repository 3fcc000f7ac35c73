Verification of the quota enforcement engine
============================================

The top-level testbench ``qee_tb`` drives ``qee_top`` at its ports only and
checks every output against the reference model ``qee_model``. Both are
written from the interface manual (Interface of the quota enforcement engine)
and do not look inside the design. The model keeps the counter and limit
words of every rule and applies each accepted descriptor at once, in
descriptor order, so it predicts every hit event with its content and its
place in the report stream. Inactivity events may take any free slot, so they
are matched as a set: each must belong to an idle period of its rule that no
earlier event has reported, must not be early, and must arrive within the
bound of the interface manual.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 10 ns
with a phase drawn from the seed. Inputs change at falling edges, and outputs
are sampled 1 ps before rising edges, so that the order in which a model of
the design updates its flops cannot matter. Reset edges keep 20 ps away from
clock edges. Stimulus comes from the bench's own generator,
seeded by ``+seed``, so a run repeats under any simulator seed. A run starts
with both resets held low for 100 ns, waits for ``desc_ready`` and for a
STATUS read that reports the core ready, and ends with a drain in which
``report_ready`` is held high, ticks stop and STATUS must read ready and not
behind. The last line is ``BENCH PASS``, or ``BENCH FAIL`` after the first
error. A watchdog of 400 us of simulated time, a limit of 6,000 cycles on a
waiting descriptor and on an overdue hit event, and a response time-out on
every ring access keep a stuck design from passing.

The following checks apply in every run:

- every hit event equals the predicted one in rule, lane, kind, total and
  sequence number, and arrives in order;
- its tick lies between the tick count 12 cycles before acceptance and the
  count at its release, and the bench keeps the exact tick for later checks;
- it is taken at least 9 edges after acceptance, and no later than
  max(t_acc + 13, t_prev + 1) while ``report_ready`` has been high since
  acceptance, or max(t_acc + 13, t_prev + 1, t_low + 4) otherwise, where
  t_prev is the edge at which the event before it was taken and t_low the
  last edge at which ``report_ready`` was low;
- an inactivity event has kind 4, lane 0 and sequence 0, the total of the
  idle period that it reports, a tick at least the last hit tick plus the
  inactivity time, and a tick above that of the rule's previous event;
- with ticks at least 1,024 cycles apart and ``report_ready`` high, an idle
  rule is reported within 1,088 cycles of the tick at which it became due,
  plus the slots that a run allows for displacement, and by the end of the
  run in any case;
- counter reads match the word after some prefix of the hits in descriptor
  order that the access could have seen, including the reported, armed and
  inactivity-reported bits wherever their value is certain;
- ``desc_ready`` and ``report_valid`` are low 1 ps after ``rst_n`` falls and
  at every edge while it is low, and ``desc_ready`` rises 256 to 301 edges
  after the release;
- ``ring_out_valid`` is low 1 ps after ``ring_rst_n`` falls and while it is
  low;
- every frame for another engine leaves whole, in order, with its hop count
  lowered by one (a response frame unchanged), two ring edges after it
  arrived, or later only while the output is busy;
- every request to this engine that the bench sees whole on ``ring_in``
  gets exactly one response with its opcode and address, whose header leaves
  within 500 cycles of the request's last beat, and no other frame appears;
- a limit write or counter clear answered with refused status while the core
  is ready is followed by a read of its word, which must be unchanged.

The bench reads the interface manual as follows where it leaves room:

======================================  ===============================================
question                                reading
======================================  ===============================================
delay from ``tick`` to the tick count   at most 12 cycles
second request before a response        sent only in ``refusals``; elsewhere the bench waits for each response
wait of a ring response under traffic   at most 500 cycles, from the request's last beat to the response's header
wait of a probe on a busy bank          within the 1,088 cycles after its tick, in ``bubbles``
disabled reference out of range         not counted in ``RANGE_ERRORS``
sequence number after a core reset      starts at zero
request before the core is ready        refused, STATUS included
refusal during a core reset             sent before the release, as soon as the output is free
core reset release with ``scan_mode``   two edges sooner than without, the synchronizer's stages
======================================  ===============================================

Runs
----

Each run is one entry of the bench's plusargs. The sign-off command takes
twelve at most, from the bench entry of ``design.json``, which lists the
first twelve runs of the table below. The last four rows, ``bubbles``,
``refusals``, ``backlog`` and ``entry_stop``, are sequences that end the runs
``hotspot``, ``ring`` and ``backpressure`` after a drain (``backpressure``
with ``backlog`` and then ``entry_stop``), and that ``tb/run.sh`` also runs
alone from a reset (``+test=bubbles``). The twelve runs simulate 623,892
``clk`` cycles in all and the nine of the slice's bench key 464,356. The
table of section Run time gives the runs before these sequences were
added (538,291 cycles). The workload run
prints ``FIGURE desc_per_kcycle``, the descriptors accepted in each 1,000
cycles of its measured window, and ``FIGURE report_latency_max``, the largest
number of edges from acceptance to the load of the output register over its
hit events, one less than to their transfer. The last column of the table
names the rows of the design review that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 40 40 8

   * - run
     - drives
     - checks
     - findings
   * - workload
     - uniform references over all rules, 20% of descriptors with one reference, 16 rules with limits and inactivity written during traffic, ticks every 1,100 cycles
     - ``FIGURE desc_per_kcycle`` over an 8,192-cycle window with ``desc_valid`` and ``report_ready`` high, ``FIGURE report_latency_max``, events and counters
     - R3
   * - hotspot
     - 1,200 hits on one rule, 1,000 hits on two rules of one bank in turn, 1,000 hits on one rule while the wheel probes it, the same rule beside uniform references, a counter read of a busy rule during each of the first two bursts, then counter reads of a bank kept busy, one timed to its late stop and three granted 8 to 6 cycles before it
     - no stall in the first three bursts, crossings inside the runs, counters, each read answered within 40 cycles of the slowest of four reads on a quiet bank, ``desc_ready`` high after a read served before its late stop
     - R2, R4
   * - banks
     - both references on one rule with a threshold crossing on lane 0 and a quota crossing on lane 1, one hit past both limits, both references on one bank, every reference to one bank of 16 rules with limits, then the same on each other bank with 8 rules with limits
     - one event per crossing, an event with both kind bits, latency of every event
     - R2, R3
   * - crossings
     - threshold, quota and inactivity crossings, an idle rule hit and idle again, a rewrite of an armed rule, a disable, one idle rule in each bank hit 0 to 65 cycles after a tick, a clear of an armed and reported rule, hits 0 to 71 cycles after 36 ticks on 12 rules of one slot
     - each crossing once, one wheel entry and the same ``INACTIVE_RULES`` after the rewrite, the disabled rule disarmed, the idle period after each swept hit reported at the next tick, the last-hit tick, armed and inactivity-reported bits kept by the clear, racing rules still armed and each idle period reported once
     - R2, R8, R13, R16
   * - wheel
     - 36 rules armed on one tick with inactivity time 255 and hit on one tick, ticks every 24 cycles with double ticks, then every 1,100 cycles, and 20 rules with time 3 under fast ticks
     - ``WHEEL_DISPLACED`` of 20 before and after two rewrites, the slot contents, no report early, repeated or late by more than two slots, all 20 rules with time 3 reported, ``TICK``
     - R8
   * - ring
     - register reads and writes, error statuses, limit round trips, frames for other engines, reads and clears racing hits on 8 rules, limit writes during traffic, out-of-range references, then 12 ticks swept over the cycle in which bank 1 of slice 1 is granted the bubble of a waiting counter read, with two rules of the bank expiring at each tick
     - register values and windows, ``RANGE_ERRORS`` counting and saturation, prefix reads, clears that remove exactly the hits before them, frames passed, both expiring rules reported at each swept tick
     - R6
   * - backpressure
     - 60 descriptors raising 120 events with ``report_ready`` low for 4,000 cycles while 16 idle rules are hit and expire at ticks every 150 cycles, then ``report_ready`` random, in single-cycle high pulses and in single-cycle low pulses, and a rise swept over the cycles in which the queue empties as new events arrive
     - descriptors held back while the queue is full, no event lost, repeated or out of order, held probes reported after the release, every idle period reported once
     - R1, R5, R7
   * - reset_core
     - ``rst_n`` for 50 ns at 0 to 13 cycles after a descriptor with events, at four phases of the clock and once inside the clearing sweep, then in each ring cycle of a limit write, then held low across a STATUS read, then released once with ``scan_mode`` low and once with it high
     - outputs low at once and during reset, start time, a request in the first ring cycle after the release refused or ignored, limits and counters cleared, no replayed write, traffic after the reset counted, the read during the reset refused before the release, ``desc_ready`` rising exactly two edges sooner with ``scan_mode`` high
     - R6, R9
   * - reset_ring
     - ``ring_rst_n`` for 50 ns in each ring cycle of a counter clear with traffic running and hits at the release, then both resets in every third ring cycle of a limit write
     - output low at once, descriptor and report traffic undisturbed, a cut clear not applied, a taken clear applied once, a limit write in the first ring cycle after the release served whole or not at all, no replayed write
     - R6
   * - buffers
     - hits on rules 0, 1, 2 of one bank in the patterns 012, 0120 and 001122, one descriptor a cycle, with a threshold or quota crossing in another bank on lane 1 of every twelfth descriptor, descriptors whose two references cross on two banks of one slice, then on each of the 12 banks 12 rounds of eight new rules and three pairs of descriptors with both references on one rule, then 12 rules of each of the 12 banks in a random mix of single hits, double hits on one rule and double hits on two rules, then 6 rounds on bank 1 of slice 2 of 5 to 10 new rules, a run of 15 hits on one rule with two new rules behind its first hit, and one new rule, then on each bank of slice 1 ten rounds of eight descriptors, one a cycle, with both references on 16 new rules, in both orders, alone, with one idle cycle or with six hits on two of the rules behind, then a core reset with ``scan_mode`` high and four new rules on bank 2 of slice 1 followed by two hits on one rule three slots apart, then 16 rounds on slice 3 of a pair on bank 0 ahead of a descriptor whose lane 0 waits two cycles behind it while lane 1 raises an event on bank 1 at once
     - no stall and every event loaded exactly 8 edges after acceptance in the patterns, the second event of a descriptor loaded one edge after the first, no stall in the rounds, a third of the counters after the mix, the counter of index 0 of bank 1 of slice 2 after the rounds on that bank, the 48 counters of the rounds on slice 1, the counter of index 250 of bank 2 of slice 1 left at zero after the reset, every event of the rounds on slice 3 within the latency bound
     - R4
   * - slices
     - in each slice in turn, 240 descriptors with both references on two of its banks, three rules with limits in each bank, one descriptor offered every cycle, then 16 rounds in which all three banks of one slice raise events in one cycle behind queued events, 3 rounds in which they do so from an empty event queue, 6 descriptors with 12 events on slice 2 followed by 8 without events and one with an event on slice 0, 2 timed rounds on slice 3, 2 rounds of events on two banks kept queued on every slice, 12 ticks that each probe an idle rule of one bank while 8 descriptors raise 16 events on the other two banks of its slice, then 5 patterns of the admission model of 11 to 15 descriptors, one a cycle, on new rules of slice 2 with an event on 15 to 21 of their references, each rule first taking 17 to 48 hits of 65,535 bytes
     - latency of every event while the stop on places and the limit of 16 outstanding requests on the slice hold the descriptors, every event of the rounds with its total and in order, the event on slice 0 within 12 edges of acceptance, the exact load edge of every event of the timed rounds, each inactivity event once, the events of the patterns within 12 edges of acceptance or at the edge after the event before, counters
     - R12
   * - event_lane
     - in slice 2, 24 rounds of two or three descriptors with both references on bank 2 and no events, one with an event on lane 1 of bank 2 (lane 0 on the same rule, on another rule of the bank or disabled), and one or two descriptors with events on banks 0 and 1, one or two cycles later; then 8 rounds of a descriptor on bank 2 without events, one with an event on lane 1 or on both lanes of bank 2, a fresh one with events on bank 2 and on bank 0 or 1, and one with events on banks 0 and 1, one or two cycles later; then 5 patterns of the admission model of 7 to 10 descriptors, one a cycle, with both references on new rules of slice 2 and an event on 4 to 7 of them
     - latency of every event, the lane-1 event behind a full skid and bank queue wait, the lane-0 event of the fresh descriptor at V of 3, and the events of the patterns while the limit of places on slice 2 refuses pops, among them
     - R3
   * - bubbles
     - one descriptor offered every cycle: both references on rules 2561 and 2562 while a limit read of rule 2563 waits, two descriptors on rules 777 and 778 and then lane 0 alone on 777 while a counter read of 779 waits, two new rules of bank 1 of slice 1 in every descriptor while an idle rule of that bank is probed, and both references on rules 2817 and 2818 while rule 2819 (inactivity time 1) and rule 7 (time 2) fall due at two ticks 1,100 cycles apart
     - each access answered within 500 cycles of its request's last beat and each idle rule reported within 1,088 cycles of its tick while the traffic runs
     - R15
   * - refusals
     - four times, three requests back to back on 15 ring cycles (a ``BUILD`` read, a ``TICK`` read and a limit write), then four trains of frames for other engines after a limit read, each with three pairs of requests back to back and three single requests, 1 to 4 frames apart
     - the first of three served and the other two refused, the refused limit word unchanged, every request of a train answered once, a refused write without effect and a served one applied, frames passed
     - none
   * - backlog
     - 41 rules with threshold 0, then one descriptor a cycle: 20 with events on both references, 6 without events and one with an event on lane 0, then four bursts of 6 to 24 such descriptors with 0 to 14 without events and one with an event, two with ``report_ready`` high, one with single-cycle low pulses and one with it random
     - every event within max(t_acc + 13, t_prev + 1), or max(t_acc + 13, t_prev + 1, t_low + 4) behind a low ``report_ready``
     - R3
   * - entry_stop
     - four rounds of 17 to 24 descriptors with events on both references taken while ``report_ready`` is low, 40 idle cycles, then from the rise one descriptor a cycle: one with an event, 15 to 20 without events and two with an event, the last round after 224 inactivity events from 16 rules hit between 14 ticks
     - every event within max(t_acc + 13, t_prev + 1) from the rise, ``desc_ready`` falling after the rise in every round and before it in the last, when the report queue is close to full
     - R3

In the patterns of ``buffers`` the bank's write buffer never holds more than
three entries, one for each rule, so the bank asks for no bubble and no
request waits in a queue. Every event then follows the pipeline without
waiting, and is loaded exactly 8 edges after acceptance.

A round of new rules and pairs sends eight descriptors with one reference
each on new rules of the bank, one a cycle, and then three pairs of
descriptors with both references on one rule of the bank, each pair followed
by two idle cycles. Lane 1 of every pair hits the rule that lane 0 sent in the
same slot, so the bank forwards it and the slot drains a buffered word, which
W must credit. The admission model, which counts W without the bank's report,
refuses 13 pops in the 12 rounds and holds ``desc_ready`` low for 54 offered
descriptors, so the run rests on the report bound as well as on that credit.
On the working tree the rounds pass with no stall on every bank. Some
descriptors are still refused and popped from the skid queue, and since those
pops fall in the idle cycles they cost no stall. A W taken as the larger of
its two bounds after such a pop, or a lost credit for lane 1, stalls the input
within the first rounds.

A round of ``slices`` sends, one a cycle, two descriptors with references on
banks 0 and 1 of the slice, one with both references on one rule of bank 0,
and one with references on banks 1 and 2. Every reference raises an event.
Lane 1 of the third descriptor waits a cycle behind lane 0 in the bank's
queue and reaches its compare together with both lanes of the fourth, so the
three banks raise events in one cycle while earlier events are still queued.
The round stores five events in the slice's event queue, the three of one
cycle among them, and the next round starts after 20 cycles from an empty
queue. Because five and the queue's 16 entries have no common factor,
sixteen rounds store the three events at every place of the queue. The older
of them is on bank 0, so the queue's bank order is also descriptor order.

The next three rounds of ``slices`` raise three events in one cycle from an
empty queue, so that all three are held and the event stage picks the oldest
of them to send. The first descriptor of a round names one bank twice, the
second names another bank twice and the third names the first bank and the
third one. Lane 1 of the first descriptor compares beside lane 0 of the
second, so one of them is sent and the other held. That one leaves alone in
the next cycle, while lane 1 of the second descriptor and both lanes of the
third compare on all three banks behind it and are all held. The youngest of
the three is on bank 0, 1 and 2 in turn.

The run ends with six descriptors, one a cycle, each with events on two
banks of slice 2, so the slice's event lane sends its twelve events over
twelve cycles and the last leaves six cycles after its compare. Eight
descriptors without events on slices 1 and 3 follow, one a cycle, and then
one with an event on slice 0. The reorder buffer must retire two entries
without events in a cycle to catch up behind the late events. A buffer that
retires one a cycle keeps the backlog while descriptors arrive one a cycle,
and that event is then taken 14 edges after acceptance and 8 edges after the
event before it.

The timed rounds of ``slices`` check the slice's event order where the
merger cannot hide it. In each, one descriptor a cycle from an idle engine,
a request waits in bank 0's queue behind quiet requests of the descriptors
before it, so the events of the next descriptor compare first, and one of them
is still held when the waiting request compares. That request's event is the
oldest on the slice and must leave the lane in its compare cycle, and the
bench checks the load edge of every event of the round: 10, 11, 11, 12, 12
and 13 edges after acceptance in the first round (the waiting event is lane
0 of the third descriptor, two cycles in its bank queue) and 12, 11, 12, 11
and 12 in the second (lane 1 of the fourth descriptor, which also waits in the
input queue). A queue that lets the held event go first loads the waiting
event one edge later and shifts the events behind it, which the first round
sees and which in the second passes the latency bound.

A further round of ``slices``, run twice on each slice, sends five
descriptors with an event on both references on banks 0 and 1, so that
events stay queued while the head is sent in every cycle and the entry after
the head decides most sends. It is left to the latency bound.

In the probe rounds of ``slices`` an idle rule is hit once and probed at the
next tick, while the other two banks of its slice take eight descriptors,
one a cycle, with an event on both references. The inactivity event arrives
while hit events are queued, waits in the queue's register until none is
left, and must be reported exactly once. Each bank of each slice takes the
idle rule once, since the top's mutant check draws its changes in one slice
instance at a time.

The stock rules of the patterns at the end of ``slices`` first take 17 to 48
hits of 65,535 bytes, without crossings, so that the events of the patterns,
most of which leave the slice's queue from its entries, carry totals with
bits 20 and 21 set.

The last rounds of ``ring`` hold a counter read of bank 1 of slice 1 back
behind descriptors with both references on one rule of that bank, which keep
its V at 2 or 3, until its request turns late, and send a tick 84 to 95
cycles after the read's header.
Two rules of the bank with an inactivity time of 1 are hit before each tick,
so both are probed and reported at every tick, the probe of one right after
that of the other. In one of the twelve trials the probe request reaches the
bank one cycle before the bubble that was granted for the read, and the probe
takes that bubble. Its rule must then already be the one of the new request.

The patterns at the end of ``event_lane`` come from the admission model's run
on one slice with new rules and an event on a quarter of the requests. Each
is the shortest run of descriptors before a wait of more than 4 cycles with a
limit of 12 places that starts from an idle engine and stays within 4 cycles
with 16. Every reference is on a rule of slice 2 that no request of the last
rounds has used, and a reference with an event is on a rule whose limits
(threshold 1, quota 1,500) give a crossing at a hit of 1,000 bytes. With the
limit of 12, each of the five patterns alone loads an event 13 edges after
acceptance.

The drain fallback rounds of ``buffers`` reach the one state in which the write
buffer's drain choice falls back on an entry in use while no entry is quiet.
In bank 1 of slice 2, seven new rules fill entries 0 to 6, and a run of hits
on one rule follows. A descriptor with two more new rules comes after the
run's first hit, so the macro is read until that hit is written into entry
7, and the second hit forwards from C instead of taking the entry. The run
drains every other entry, while its own entry stays in use. A new rule then
reads the macro, so the cycle does not drain, and the choice made in it for
the next, idle cycle can only be entry 7. The rounds with 5, 6, 8, 9 and 10
new rules put the run's rule in other entries, and are kept because drain
bubbles move the count. A choice of no entry there drains an empty select,
which writes zero into index 0 of the bank, and the counter read of that
rule at the end fails.

In ``bubbles`` one descriptor is offered in every cycle, and the engine sets
the rate with ``desc_ready``. Both references on one bank keep its V
alternating between 2 and 3. Lane 0 alone on one rule, after two descriptors
on two rules of the bank, also keeps the bank busy in every cycle, and new
rules in every descriptor keep its W high. The access or probe must be
served while the descriptors still arrive, so a bubble that waits for the
traffic to stop fails the run at the bound. The bench holds a response to
the interface manual's 500 cycles from the last beat of its request
(``RESPONSE_BOUND``) and an idle rule on a busy bank to the 1,088 cycles of
a quiet one (``PROBE_BOUND``), both in ``tb/qee_model.sv``. Rule
7 falls due one tick after rule 2819, whose bank is busy, and the wheel
reaches it only after the probe of rule 2819.

The trains of ``refusals`` put pairs of requests for this engine back to back
and single ones between frames for other engines, so that a refusal waits
for an output kept busy by passed frames while the next request arrives. A
copy of the RTL outside the repository, whose ring node also takes a new
refusal in the cycle in which the waiting one starts, answers the three
requests back to back and loses a request of the first train.

The rules of ``backlog`` lie apart from those of ``backpressure``, so that
each of them still crosses its threshold and its quota when the sequence
ends that run. The first burst queues 40 events in the merger, which leave
one an edge. Six descriptors without events follow, one a cycle, and the
event of the last descriptor must leave at the edge after the last of the
40. The later bursts vary the lengths and, with ``report_ready`` toggling,
check the t_low + 4 form as well. On the RTL of bd4cf60, seeds 15 to 27 of
the run take events up to 4 edges past max(t_acc + 13, t_prev + 1) with
``report_ready`` high (seed 20, an event taken at t_prev + 5). In the bursts
with ``report_ready`` toggling, events leave 1 edge past the bound, at every
other edge while they pass through the report queue.

On the RTL of bd4cf60, before the mends of the dispatcher's bubbles, the
ring node's refusals and the merger's release stage, nine runs of the
sign-off list pass with the checks above, and the three that end with the
new sequences fail, as do those sequences run alone:

============  ==============================================================================
run           first error
============  ==============================================================================
hotspot       no response to opcode 4 address 2563 within 500 cycles of the end of its request
ring          no response to opcode 5 address 60 within 500 cycles of the end of its request
backpressure  latency: sequence 3156 lane 0 accepted at 52982 taken at 53005, 2 edges past max(t_acc + 13, t_prev + 1, t_low + 4)
bubbles       no response to opcode 4 address 2563 within 500 cycles of the end of its request
refusals      no response to opcode 5 address 60 within 500 cycles of the end of its request
backlog       latency: sequence 26 lane 0 accepted at 12378 taken at 12401, 2 edges past max(t_acc + 13, t_prev + 1, t_low + 4)
============  ==============================================================================

A round of ``entry_stop`` takes 17 to 24 descriptors with an event on each
reference while ``report_ready`` is low, and leaves the input idle for 40
cycles. From the edge R at which ``report_ready`` rises, one descriptor is
offered in every cycle: E with an event on lane 0, 15 to 20 descriptors on
rules without limits, D with an event on lane 0 and one more like D. E's
event leaves behind the queued ones, and the input stops near D, whose event
must still leave by max(t_acc + 13, t_prev + 1) with E's event as the one
before. The first round is the case of 17 descriptors and 16 without events,
and the other three draw their lengths from the seed. In the last round the
report queue first takes 224 inactivity events. Sixteen rules with an
inactivity time of 1 and no other limits are hit once before each of 14
ticks, and the next hits wait 320 cycles after the tick, since the wheel
probes the rules one at a time. Of the 20 to 24 descriptors with events that
follow, 14 are taken before the queue's room stops the input and the rest
after R. A round fails the run unless ``desc_ready`` falls after R, and the
last one also unless it falls before R. Each round prints D's acceptance and
the edges at which ``desc_ready`` was low after R. The uniform traffic of
``backpressure`` has hit most rules, so the limits of the rules with events
start from the total that the model holds for each, and every hit gives its
event. The idle rules are those of ``backpressure``, written only when the
sequence runs alone.

On the RTL of fedd0b6, before the mend of the dispatcher's stop, D of the
first round is taken 27 edges after its acceptance and 10 edges after E's
event, and the output is idle for the 9 edges between. ``backpressure``
fails there, as does the sequence alone:

============  ==================================================================================================================
run           first error
============  ==================================================================================================================
backpressure  latency: sequence 3266 lane 0 accepted at 71142 taken at 71169, 9 edges past max(t_acc + 13, t_prev + 1, t_low + 4)
entry_stop    latency: sequence 34 lane 0 accepted at 11365 taken at 11392, 9 edges past max(t_acc + 13, t_prev + 1, t_low + 4)
============  ==================================================================================================================

With the mend, ``desc_ready`` falls 15 edges after R in the first three
rounds, before D, and D is taken 39 to 57 edges after R once it rises again.
In the last round it is low from R on, for about 250 edges while the queue
drains. The twelve runs pass.

Run time
~~~~~~~~

The run time follows the cycle count, since the model of the design takes
nearly all of it. A callgrind count of ``hotspot`` (8,120 cycles, built at -O1
as ``tb/run.sh`` builds it, in a copy of the bench that also counts ring
accesses) gives 2.91 G instructions, about 358,000 a cycle. The design's own
functions and Verilator's scheduling take 97.6% of them. The bench's processes
and coroutines, the reference model, queues and string formatting take 2.2%
together. The design alone, idle, with the bench's clocks and no checks, takes
2.63 G instructions over the same cycles, and 2.38 G without the time step
1 ps before each rising edge. That step costs about a tenth, because Verilator
evaluates the combinational logic of the clock again in every time step in
which a delay ends. The bench keeps it, so that no model of the design or of a
netlist cell can change an output under the monitors.

Most cycles wait for the configuration ring: 397,818 of the 538,291 pass with
a ring access outstanding (counted in the same copy). An access takes 230 to
280 cycles, of which the bench adds the wait for the next falling ``ring_clk``
edge and one or two idle ring cycles before the header. A rule crosses its
threshold and its quota once each until a clear, so the event rounds need a
limit write for every two hit events, and the runs make 867 limit writes in
all.

============  =======  ================  ============  ========
run           cycles   ring outstanding  limit writes  run time
============  =======  ================  ============  ========
workload       16,445       6,854               16      1.4 s
hotspot         8,120       3,988                3      1.1 s
banks          26,540      14,842               36      2.4 s
crossings      52,267      13,130               22      5.2 s
wheel          37,420      21,369               58      3.2 s
ring           27,176      26,379               15      2.5 s
backpressure   41,333      31,214               88      4.0 s
reset_core     64,165      49,453               58      5.8 s
reset_ring     64,600      53,726               65      6.1 s
buffers        64,547      52,301               78      8.5 s
slices        104,907      97,399              334     10.8 s
event_lane     30,771      27,163               94      4.3 s
total         538,291     397,818              867     55.2 s
============  =======  ================  ============  ========

The run times were taken one run after another from one build of ``tb/run.sh``
at 879ccf0, at a load of about 5. The same runs took 70.5 s and 85.7 s when
compiled at Verilator's default of -Os. The sign-off bench check builds at -O1
and runs three at a time. On the bench of 879ccf0 it took 55 s for the twelve
runs and 43 s for the slice's nine at a load of about 2. At 4732ac9, with the
same bench, it took 77 s for the twelve at a load of about 5. The check itself
takes about 400 s, most of it in compiling the model, and most of that in the
generated code of the bench module. The runs are over the limit of 40 s. Under
40 s in the sign-off check would take fewer than about 280,000 cycles at the
higher load. With the 140,473 cycles outside ring accesses unchanged, that
leaves room for about a third of today's ring accesses.

The checks of t_prev + 1, t_low + 4 and the ring responses leave the cycles of
the twelve runs unchanged. From one build of ``tb/run.sh`` at a load of about
7, four runs at a time, the twelve took 52.9 s of processor time and 17.0 s
of wall time. The three new runs stop at their first error on the RTL of
bd4cf60, after 3,388, 5,255 and 12,401 cycles (0.4, 0.5 and 1.1 s). Run to
their end in copies outside the repository in which they do not stop,
``bubbles`` takes about 5,300 cycles, ``refusals`` about 15,900 and
``backlog`` about 26,600, most of them in limit writes and reads. That adds
about 48,000 cycles, 5 to 7 s of processor time, to the twelve.

``entry_stop`` adds 33,712 cycles to ``backpressure``, which takes 103,433
cycles against 69,721 without it. Most of them wait for 96 limit writes. The
run took 14.0 s at a load of about 6, four runs at a time, so the sequence
costs about 4.6 s of processor time. Alone from a reset it takes 38,523
cycles (4.6 s), with 112 limit writes.
On the RTL of fedd0b6 ``backpressure`` stops at its first error after 71,169
cycles (9.7 s) and the sequence alone after 11,392 (1.8 s).

Slice unit bench
----------------

The slice unit bench (``tests/unit/slice/run.sh``, with ``BANKS`` of 3 to 5)
drives ``qee_slice`` alone, with a dispatcher of its own and a reference model
of the rule records. Besides the slice's outputs it watches each bank for an
issue hold, a write-buffer overflow and a bank-queue overflow, and it checks
the write buffer's drain rule in every cycle. From the valid entries, their
rules and the operations in I, A, S and C that use a counter word, the bench
works out the lowest entry whose rule none of them holds, or the lowest valid
entry when there is none, and compares it with the buffer's drain choice.

The run ``counter reads of buffered rules`` sends 24 rounds on bank 1, each
with hits on twelve new rules, a counter read of one of the first four and
hits on eight more, so that the read issues while its rule waits quiet in a
low entry. A bank whose next lookup leaves out counter reads from the
configuration path fails this run on the drain check, and the earlier
buffer's mutant 1 (below) fails five runs.

Each time the bench waits for the slice to fall idle, every bank's
``write_demand`` must then read zero, since no entry is in use and no
operation is in flight.

The bench gives every request its place in descriptor order and checks the
event lane in every cycle: while an event waits, the lane sends one, the
oldest hit event first, and an inactivity event only when no hit event waits.
Its own probes follow the wheel's rule and wait for the inactivity event of
the last one to leave. It also checks that the queue writes only free entries
and has one for every held event. The run ``event floods with waiting
requests`` sends, in six rounds, descriptors with both references on new
rules of random banks, a quarter of them with both on one bank, so that
older requests compare after younger ones while events are queued, and
probes six idle rules meanwhile. The bench's limit of places is raised to 14
for it, and every entry of the queue must be written. The queue holds up to
six events in it with three banks and seven with four or five.

The run ``volumes near saturation`` writes the counter words of 32 rules of
every bank straight into the counter macro models, with every bit of the
total and uplink volumes set but one (bit 16 to 47 of the total, bit 16 to
38 of the uplink volume) and the packet count 0 to 2 below its limit. A first
uplink hit of 65,504 to 65,535 bytes carries into the clear bit without
saturating, and a second hit of random length saturates only where the first
left less room than its length. The counter reads at the end compare every
word with the model. Hits from the top cannot reach these words, since a
counter word can be cleared but not written.

The run ``issue hold past the write buffer`` admits hits without regard to
the bench's own write demand, as the dispatcher never does, and grants probe
and configuration bubbles at any demand. Each bank gets six rounds of 28 hits,
one a cycle, first on 12 new rules and then on new rules and on rules of the
last few hits, with counter clears of recent rules among them. The bank must hold
issue (the bench counts the hold cycles and fails when there are none), its
write buffer and queue must not overflow, and the counter reads of the 240
rules of each bank at the end must match the model. The write buffer reaches
15 entries and the bank queue 7.

Data-path unit bench
--------------------

The data-path unit bench (``tests/unit/datapath/run.sh``) drives the
descriptor input, the dispatcher, the merger and the report output, with the
slices and their bank queues modelled in C++. It checks the requests, tags,
bubbles, release order and latency of every descriptor over a list of
traffic mixes, and throughput on a uniform mix. Each modelled slice sends
its oldest hit event first, by descriptor and lane, and an inactivity event
only when it holds no hit event, as the slice's event queue does.

The bench also counts V and W of each of the 12 banks from the slots that the
dispatch register shows, by the rules of the specification (section
Dispatcher), and compares both with the dispatcher's own registers in every
cycle. The slots are taken in the bank's order: an empty slot when V is zero
and nothing is sent, lane 0, lane 1, then a probe, configuration or drain
bubble. W is the smaller of the count with its credits and the bound from the
reported write demand. The bench feeds a demand of 31 to every bank, which
leaves W to the count, except in a last group of mixes marked ``reported
demand``, where each bank reports a random demand of 0 to 16 in every cycle.
That demand comes from no write buffer, so those mixes judge W and not the
waits and latency that it allows. Probe and configuration bubbles to one
bank must also be at least seven cycles apart.

Two mixes send every reference to one of four rules of its bank, whose
indexes differ in bits 2 and 6, so that most hits follow one on the same or a
near rule. The two references of a descriptor fall on any banks in the first
mix and on one bank in the second, which refuses pops and so pops from the
skid queue.

Control unit benches
--------------------

The control unit benches (``tests/unit/control/run.sh``) drive the timing
wheel alone and the ring node with the configuration block, with ``BANKS`` of
3 and 5. Besides single accesses, resets and frames for other engines, the
ring node's bench sends three requests back to back, which must be answered
once with done status and twice refused with the limit word unchanged, 40
runs of two to eight requests back to back among frames for other engines,
four trains of 300 frames with 10% to 90% requests and no idle cycle, and 20
trains that follow a ring reset in mid-traffic. In each, every request must
be answered exactly once and every passed frame must leave in order. The
ring buffer fills to its ten entries in both builds.

Mutants
-------

The slice's mutants are drawn from ``qee_slice`` and its modules, and are
tested where the slice stands by the nine runs of the slice's bench key,
which are all runs of the top bench except ``reset_core``, ``reset_ring`` and
``event_lane``. The top's mutants are tested by all twelve runs. The unit
benches do not count in these checks. The bars are 26 of 30 over all modules
and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - level
     - bench and RTL
     - all modules
     - control logic
     - survivors
   * - ``qee_slice``
     - a79d783
     - 23 of 30 (77%)
     - 19 of 20 (95%)
     - 0, 2, 8, 11, 15, 19, 26, 91
   * - ``qee_slice``
     - d56a7e8
     - 24 of 30 (80%)
     - 19 of 20 (95%)
     - 0, 2, 8, 11, 15, 19, 91
   * - ``qee_slice``
     - 08a048f
     - 25 of 30 (83%)
     - 19 of 20 (95%)
     - 2, 8, 11, 15, 19, 91
   * - ``qee_slice``
     - 424b77c
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - 2, 8, 11, 15, 91
   * - ``qee_slice``
     - 879ccf0
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - 2, 8, 11, 15, 91
   * - ``qee_slice``
     - 786639d
     - 26 of 30 (87%)
     - 18 of 20 (90%)
     - 2, 8, 11, 15, 91, 93
   * - ``qee_top``
     - a79d783
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     - 3, 23, 25, 26, 28, 29, 90, 99, 100, 104, 110
   * - ``qee_top``
     - d56a7e8
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     - 3, 23, 25, 26, 28, 29, 90, 99, 100, 104, 110
   * - ``qee_top``
     - 5b34fee
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     - 3, 23, 25, 26, 28, 29, 90, 99, 100, 104, 110
   * - ``qee_top``
     - fe4e87f
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 26, 28, 29, 90, 99, 100, 104, 110
   * - ``qee_top``
     - 879ccf0
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 26, 28, 29, 90, 99, 100, 104, 110
   * - ``qee_top``
     - 786639d
     - 27 of 30 (90%)
     - 14 of 20 (70%)
     - 26, 28, 29, 90, 98, 99, 102, 104, 110
   * - ``qee_top``
     - a80a790
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 26, 28, 29, 90, 99, 102, 104, 109

Each row is one run of ``signoff run CONFIG --only
lock,design,bench,mutants`` on the commit named, with the RTL of a79d783 in
every row but those of 786639d. The rows of 879ccf0, whose bench is that of
fe4e87f, are runs of ``--only mutants``. The draw of a79d783 differs from
that of 9e1c0b4 mainly in the write buffer, whose drain choice is now found in six copies, one for each
case of the cycle (no entry taken, the drain entry taken, the forwarded
entry taken) and each value of the write. Each copy acts only in its own kind
of cycle. The slice's survivors 0, 11 and 15 and the top's 25 lie in these
copies, and the slice's 26 and the top's 3 and 29 in the buffer's selects and
merge. The slice's 0, 11, 15 and 26 and the top's 3 were also made by hand in
a copy of the RTL outside the repository and run in ``buffers``, and that
copy counted the cycles in which the slice's 0, 2, 11, 15, 19 and 26 act. The
other survivors were judged from the change and the specification. Both
levels stay under the bar over all modules. The draw of 08a048f is that of
a79d783, since the RTL is the same. Slice mutant 19 is caught by the rounds
of 7143fc0 in a copy of the RTL outside the repository with the change made
by hand (``buffers``, seed 10, 9 hit events never arrive), and the sign-off
command's check of 424b77c, whose bench is that of 7143fc0, catches it: the
slice meets the bar there, with 26 of 30. The top's check of 5b34fee, whose bench
has the rounds of 7143fc0 but not the merge rounds of fa5cbae, leaves the
top at 24 of 30 with the same survivors. The top's check of fe4e87f, run as
``signoff run signoff/qee_top.toml --only mutants`` with the same draw, has
the merge rounds and the rounds of 6c46787 and fe4e87f for mutants 25 and
23. It catches 3, 23 and 25 and puts the top over the bar with 27 of 30.

The rows of 786639d are CI's mutant check on the RTL with the late bubble
stop of the dispatcher, which gives a new draw in the control logic. The
top's 98 and 99 of that draw make the same changes as 99 and 100 of the
earlier ones, and the numbers below are those of this draw. Top mutant 102
and slice mutant 93 are new survivors. The top's row of a80a790 is CI's
mutant check on the RTL with the dispatcher's entry and room stops. Its
control draw has 20 mutants, 90 to 109, so 110 of the draws before is not in
it, and 109 is a new survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 6 46 40

   * - level
     - mutant
     - change
     - status
   * - slice
     - 26
     - bit 7 of the rule of bank 0's entry 13 read as set when a drain writes the entry to the macro
     - ``buffers``, the rounds that fill the buffers of slice 1 (counter read of index 35 of bank 0)
   * - slice
     - 0
     - in bank 2's drain choice for a cycle that drains without a write, entry 15 added to the lowest entry in use
     - ``buffers``, the round after the reset in test mode (counter read of index 250 of bank 2 in slice 1)
   * - slice
     - 11
     - in bank 2's drain choice for a cycle with a write and a forward from the buffer, entry 11 left out of the quiet entries below entry 15
     - none, needs entry 15 in use, see below
   * - slice
     - 15
     - in bank 1's drain choice for a cycle without a write or a drain, the test for a quiet entry below entry 14 inverted
     - none, needs entry 14 in use, see below
   * - slice
     - 19
     - entry 13 of the event queue never made the head through its rank
     - ``buffers``, the rounds on slice 3 (shown in the copy of the RTL only, see above)
   * - slice
     - 2
     - an entry of the event queue taken as older than a new event whose ``{tag, lane}`` equals its own
     - none, no such pair exists
   * - slice
     - 8
     - bit 21 of the high half of bank 2's uplink adder read as set in its carry detect
     - slice unit bench, ``volumes near saturation``
   * - slice
     - 91
     - bank 0 holds issue at 17 entries instead of 16 when the access in I takes an entry and the cycle drains
     - none, see below
   * - slice
     - 93
     - bank 1's probe rule loaded in every cycle except that of a probe request
     - ``ring``, the probe against a granted bubble, see below
   * - top
     - 3
     - in bank 0 of ``u_slice2``, a merge into entry 11 counted as a new entry
     - ``buffers``, the merge rounds on bank 0 of slice 2, see below
   * - top
     - 23
     - the held inactivity event of bank 1 in ``u_slice2`` never sent from the bank's final register, so that it always waits a cycle in the queue's probe register
     - ``event_lane``, the probe rounds beside a hit event on slice 2 (inactivity event two edges later than alone), see below
   * - top
     - 25
     - in bank 2 of ``u_slice0``, the drain choice for a cycle with a write and a forward from the buffer reads entry 7 inverted in its test for an entry in use below entry 8
     - ``buffers``, the rounds on bank 2 of slice 0 (counter read of index 0 of that bank), see below
   * - top
     - 29
     - bit 5 of the rule of entry 15 in bank 0 of ``u_slice0`` read as clear when a forward takes the entry
     - none, needs entry 15 in use
   * - top
     - 26
     - in bank 0's second bound, the slot that the bank takes counted as filled whatever it holds, in a cycle that pops the input register's descriptor and grants a bubble
     - data-path unit bench's kind, see below
   * - top
     - 28
     - bit 2 of the older hit's rule inverted in bank 7's credit for lane 1, in the same case of a pop and a grant
     - data-path unit bench's kind
   * - top
     - 104
     - bank 10's older slot marked as no hit after lane 1, in a pop of the skid queue's descriptor without a grant
     - data-path unit bench's kind
   * - top
     - 110
     - bit 6 of bank 8's last hit rule set, in a pop of the skid queue's descriptor without a grant
     - data-path unit bench's kind
   * - top
     - 98
     - bank 11's spacing of probe and configuration bubbles kept at its reset value of zero while the core runs
     - ``hotspot``, the served read rounds, see below
   * - top
     - 102
     - bank 8's wait count of a bubble request left out of the core reset
     - none, equivalent behind the merger, see below
   * - top
     - 109
     - the report output's ``release_ready`` left out of the core reset
     - none, equivalent from the first edge of a reset, see below
   * - top
     - 90
     - the last load condition of the configuration block's data register (a finished wheel read) taken as always true
     - none, equivalent in functional mode
   * - top
     - 99
     - bank 1 of ``u_slice2`` holds issue at 16 entries instead of 17 when the access in I takes no entry and the cycle drains
     - none, see below

The last rounds of ``buffers`` fill the write buffers of slice 1 up to the
stop. Eight descriptors, one a cycle, put 16 new rules on one bank, two to a
descriptor, so that no slot drains until the dispatcher stops the input. The
five rounds of a bank run the whole set, the set with one idle cycle after
the fifth, sixth or seventh descriptor, and the set followed by six hits on
its last two rules, and each round runs with the rules in both orders. Rule k
and rule 15 - k have complementary indexes, so that every upper entry holds
both values of every index bit. The counter reads of all 48 rules, made while
the next bank's rounds run, show every word that a drain lost or wrote to
another address. With mutant 26 the word of entry 13 lands at its rule plus
128.

No run of the bench, and no pattern of a search of 600 random descriptors on
new rules of one bank (in the copy of the RTL above), put more than 13
entries of a buffer in use. The stop at 12 leaves four places for the input
queue, and once the input stops, the bank's empty slots drain the lowest
entries while the last words arrive. Entries 14 and 15 therefore never hold a
word, and mutants 11, 15 and 29 need them.

The same bound follows from the bank's rules. A cycle without a macro read
drains a word whenever the buffer holds one, and a word reaches the buffer
three cycles after its access leaves I, so the three cycles after the last
access of a run of macro reads each drain a word before that access's word
lands. The issue hold keeps the words in use or in flight at 16 or fewer
whenever a hit enters I, so a run of hits leaves at most 13 words in the
buffer. Only a probe or configuration access that reads the macro could take
one of those three cycles, and a counter read would do so without adding a
word. Such an access issues with at most 11 words in use or in flight (see
mutant 91 below), and no drain falls between it and a hit issued up to three
cycles before it, so it never follows a run that filled the buffer that far.
A new word takes the lowest free entry, so entry 14 takes a word only with
entries 0 to 13 in use. Slice mutants 11 and 15 and top mutant 29 act only on
a valid entry 14 or 15 and are therefore out of reach of legal traffic. This
argument was made from the RTL and was not proved formally.

Mutant 0 acts in a cycle that drains without a write while every remaining
entry is about to be used, and adds entry 15 to the next drain. Entry 15
never takes a word, so its rule and word are those it held from the start,
which are zero in the check's simulation, and the drain wrote the same
address and word as the design's. The round after the reset in ``buffers``
gives entry 15 other contents. A core reset with ``scan_mode`` high holds the
entry clock gates open, and every entry takes the rule in C, which idles at
index 240, the index of the bank's last configuration access before the
reset. After the reset four new rules and a hit on index 10, one a slot, are
followed three slots later by a second hit on index 10, which forwards from
C. When the last of the new rules drains, the entry of index 10 is the only
one left and is touched by the second hit, so no entry is quiet. The mutant
then drains index 10 together with entry 15, and the word lands at index 250,
whose counter read fails. The change was first made by hand in a copy of the
RTL outside the repository, and the check of 08a048f then caught it.
Mutant 25 needs entries 0 to 6 free below an entry in use at 8, in a cycle
with a write and a forward from the buffer in which no entry is quiet. The
rounds on bank 2 of slice 0 in ``buffers`` reach it. Eight new rules, one a
descriptor, take entries 0 to 7, the first hit of a run takes entry 8, and
two more new rules in one descriptor keep the macro busy until that write.
The run's later hits forward from the stages, and each drains the lowest
quiet entry while the run touches entry 8, so that entry 7 is the last one
left beside it. A second hit on the rule of entry 7 then takes that entry for
forwarding while C merges the run's word into entry 8, and no entry is
quiet. With the change the drain of the next cycle selects no entry and
writes a zero word to index 0 of the bank, whose counter read fails. Drain
bubbles move that cycle, so the second hit follows the sixth, seventh or
eighth hit of the run in three rounds, and the seventh reaches it. The change
was made by hand in a copy of the RTL outside the repository, where
``buffers`` (seed 10) fails on that read and passes without the change. The
rounds add 520 cycles to ``buffers`` and need no limit write.

Mutant 3 needs a run of hits on one rule while the rule sits in entry 11 of
its bank, each hit forwarded from a stage, so that the merges into the entry
each count as a new entry. The count of entries in use never falls back, and
enough such merges hold the bank's issue for good. A first test filled every
bank with 10 to 12 new rules, one a descriptor, ahead of a run of 20 hits.
No bank held 12 entries in that test, since the dispatcher grants drain
bubbles behind single references once W reaches 9, so the run's rule never
reached entry 11, and ``buffers`` passed with the change made by hand. The
test was taken out. Fills of two
references a descriptor reach 13 entries, but by the specification's rules
they stop the input, and a hit of the run that arrives after the stop takes
the entry as a forward from the buffer and writes the rule into a lower one.
That was not tried.

The merge rounds at the end of ``buffers`` reach mutant 3. In bank 0 of slice
2, eleven new rules in pairs, one a cycle, take entries 0 to 10, and the run's
rule comes beside a twelfth and is written into entry 11. Two more new rules
in one descriptor keep the macro busy until that write, so no drain frees a
lower entry first, and the three hits on the rule that the input queue holds
past the stop forward from C and the stages and merge into entry 11. With the
change the bank then counts three entries that it does not hold, and in the
next round of sixteen new rules it holds issue while the dispatcher keeps room
for every entry, so the threshold event at the end of the round is taken 15
edges after acceptance. The change was made by hand in a copy of the RTL
outside the repository, where ``buffers`` (seed 10) fails on that latency and
passes without it, and the sign-off command's check of fe4e87f catches it.
They take two limit writes and add 1,283 cycles to ``buffers``.

Mutant 19 keeps entry 13 from becoming the head through its rank. It acts
only in a cycle in which a stored entry at rank 0 is not sent because a new
event older than it is, which needs a stored event written one or two cycles
before and a request that waited two or three cycles longer in its bank
queue. A search of 400 random patterns of three to seven descriptors on
slice 2 did not reach that cycle at any entry. The 16 rounds on slice 3 at
the end of ``buffers`` reach it. A pair on two new rules without limits and a
pair with both references on one rule with limits go to bank 0 in
consecutive cycles, and a descriptor with lane 0 on bank 0 and lane 1 on bank
1 follows, which the dispatcher admits at a V of 3 on bank 0 since only one of
its references names the bank. The event of lane 1 meets the threshold event
of the second pair and is held, meets its quota event a cycle later and is
stored at the head, and is passed once more by the event of lane 0, which is
older by its lane. Each round stores that one event, so the 16 rounds put it
at every entry, and a counter in the copy of the RTL counted the state once
at each entry. With the mutant the event in entry 13 is never sent. The
rounds take 32 limit writes and add 9,767 cycles to ``buffers``.

Mutant 2 counts an entry as older than a new event with an equal ``{tag,
lane}``. The tag is the descriptor's reorder-buffer entry, which is retired
only after its events have been released, so no descriptor with the same tag
is in flight while an event of it waits in a slice, and the two
lanes of one descriptor differ in the lane bit. No stored or held hit event
can therefore meet a new one with its key. A counter in the copy of the RTL
found no valid entry with the key of a held event in the runs ``banks``,
``buffers`` and ``slices``.

Mutant 23 delays an inactivity event of one bank by a cycle. An inactivity
event takes any free slot of the report interface, hit events are sent ahead
of it with or without the change, and the cycle shows at the ports only in
the inactivity event's time, which the interface manual leaves free. The
specification's event queue sends a waiting inactivity event in a cycle in
which no hit event is stored, held or arriving, so one hit event on its slice
takes at most one edge from it, and the probe rounds at the end of
``event_lane`` hold the implementation to that bound. Bank 1 of slice 2 is
probed once alone, and then three times beside a descriptor with an event on
bank 0, whose hit compares one cycle before the probe, in the probe's cycle
and one cycle after. Each inactivity event beside a hit must be taken at most
one edge later after its tick than the one alone, which is 21 edges. With the
change the event of the probe that compares with the hit waits a cycle more
in the slice and is taken 23 edges after the tick. The change was made by
hand in a copy of the RTL outside the repository, where ``event_lane`` fails
on that round with seeds 1, 2, 3 and 12 and passes without the change. The
rounds take up to three limit writes and add about 1,200 cycles to
``event_lane``. This is a check of the implementation, since the interface
manual gives no time for an inactivity event.

Mutant 8 acts only once an uplink volume has reached about 3 x 2\ :sup:`37`
bytes, more than six million hits of the longest packet, and a counter word
can be cleared but not written, so no run of the top bench comes near it. The
slice unit bench's run ``volumes near saturation`` writes such words into the
counter macros, and failed with the same change in the draw of 9e1c0b4.

The dispatcher's W, its second bound and its bubble spacing show at the ports
only as stalls, drain bubbles or, for a W too low, an issue hold. Mutants 26,
104 and 110 and a missing credit of 28 raise W by one for a few cycles, and
98 grants a second bubble before the bank's request falls, which the bank
takes as an empty slot that W counted as filled. These cost at most a stall
or a drain bubble in traffic for which the interface manual gives no
throughput. A false credit of 28 lowers W by one, which takes one of the four
places that the stop at 12 keeps for the two descriptors of the input queue,
so only the bank's issue hold could show it, as an event later than the
latency bound, and no run reaches that. The top bench therefore cannot judge
these mutants by those effects. Copies of the RTL with 26 and 28 made by hand
were run on traffic aimed at their case, a probe bubble of the bank granted in the cycle
that pops the input register's descriptor. For 28, 104 rounds on bank 1 of
slice 2, with lane 1 on the older hit's rule or on the rule that differs from
it in bit 2, reached the changed credit in both directions. The missing
credit changed nothing at the ports, since the bound from the reported demand
took over, and the false credit let one descriptor in a cycle earlier,
which no port rule forbids. For 26, 255 such pops on bank 0 of slice 0 after
fills of 8 to 12 new rules never found a drain bubble at the head of the
bank queue, and the ports did not differ. A run of 1,500 descriptors with
lane 1 on two probed rules of bank 1 of slice 2 in turn met the case of 28
twice, and the missing credits raised W from 4 to 7 without a stall. The
data-path unit bench counts V and W by the specification's rules and checks
the bubble spacing (section Data-path unit bench), and the records of
earlier draws have it failing on changes of these kinds. With mutant 98 made
by hand it fails (seed 1) on probe or configuration bubbles to bank 11 two
cycles apart. It has not been run with the other changes of this draw.

Mutant 90 changes no port in functional mode. The data register's clock gate
opens only while one of its six load conditions holds or ``scan_en`` or
``scan_mode`` is high, and the last condition is the only one left true in a
cycle in which the first five are false. With both scan inputs low, which the
interface manual requires in functional mode, the mutant therefore loads the
same word as the design in every cycle in which the register is clocked. The
check's proof did not finish within its time.

Mutant 91 acts only while 16 entries are in use or in flight with an access
in I that takes one and a drain in the same cycle. A hit enters I only when
the entries after the cycle stay at 15 or fewer, so that state needs a probe
or configuration access to issue at 15 entries or more, since those issue
without the hold. The dispatcher grants their bubbles only while W is 9 or
less, and every access ahead of the bubble, the lanes of its own cycle
included, is counted in W, so such an access issues with at most 11 entries
in use or in flight. The mutant therefore changes nothing behind the
dispatcher, where the slice's mutants are tested. The slice unit bench's run
``issue hold past the write buffer`` grants bubbles at any demand and reaches
the state four times on bank 0, but the drain in each cycle between frees an
entry before each write, the buffer never holds more than 15 words, and the
run passes with the mutant.

Mutant 99 makes bank 1 of slice 2 hold issue for a cycle with 16 entries in
use or in flight, I empty or forwarding from a stage, a drain, and a hit
waiting. Its other change, for a cycle that neither takes an entry nor
drains, acts only with the buffer empty or in the clearing sweep, where
neither threshold is reached. W bounds the entries, so the state needs W at
16 with the waiting hit credited as a forward. No run reaches it, and one lost
cycle shows at the ports only as an event one edge later, so it survives.

Mutant 98 also lets the cycles after a grant count towards the 16 after which
bank 11's request is late, since the spacing no longer masks them. A read
that waited about eight cycles or more for its bubble then turns late after
its grant, and ``desc_ready`` falls for an access that has been served, which
the interface manual does not allow. The last rounds of ``hotspot`` catch it.
Descriptors on one rule of bank 2 of slice 3, one a cycle, keep V at 3
behind a counter read of that bank. In a first round the read's request
turns late and ``desc_ready`` falls 99 cycles after the read's header. In
three more rounds one descriptor on bank 0 goes 8, 7 or 6 cycles before that
point, V falls to 2 for one grant, and the descriptors hold V at 3 again
until the request falls, so ``desc_ready`` must stay high. The design's own
count runs on from one access to the next while the request stays high, so
the rounds hold one access alone. A copy of the bench that swept that
descriptor from 84 to 97 cycles after the header, run on a copy of the RTL
with the change made by hand, stalled the design from 95 cycles on and the
mutant from 89 on. With the mutant ``hotspot`` (seed 2) fails in the first of the three rounds with
"served read: desc_ready fell 100 cycles after the read's header", and seeds
1 and 3 to 13 fail in the same way, while the design passes with all of them.
The rounds add 1,040 cycles to ``hotspot``.

Mutant 102 leaves bank 8's wait count of a bubble request out of the core
reset. The count is cleared at every edge at which the merger's registered
copy of the request (``bubble_req_seen``) is low, and it acts only together
with that copy. The merger clears the copy at the first edge of a core reset,
so the count is cleared at the second, and the copy is low between the two.
Every core reset lasts far longer than two cycles, so the mutant leaves each
reset in the design's state and changes no port. A proof that takes the copy
as a free input cannot show this. In a copy of the RTL with the change made
by hand, ``hotspot``, whose last rounds turn a request of bank 8 late, and
``reset_core`` pass from an all-ones and from a random start,
``reset_ring`` and ``slices`` from a random start, and all twelve runs from
an all-ones start.

Mutant 109 leaves the report output's ``release_ready`` out of the core
reset. Its next value is the complement of the sweep flag's next value among
others, and the sweep flag is set by the reset and stays set while the write
address is below 255, so ``release_ready`` is loaded low at every edge of a
reset, as in the design. The mutant differs only before the first edge of a
reset and changes no port after it. In a copy of the RTL with the change made
by hand, ``reset_core``, ``reset_ring``, ``workload`` and ``backpressure``
pass from a zero start, and ``reset_core`` and ``backpressure`` from an
all-ones and from a random start.

Slice mutant 93 loads bank 1's probe rule from the slice's probe index in
every cycle except that of a probe request, and keeps the old rule in that
cycle. The slice's index register holds the rule of its last probe until the
next one, so the rule is wrong only in the first cycle after the request. A
probe issues in that cycle only when a bubble granted for a waiting
configuration access reaches the head of the bank queue just then, and it
then reads the rule of the slice's previous probe. The last rounds of
``ring`` aim at that cycle with a counter read held back by descriptors with
both references on one rule of bank 1 of slice 1, and two rules of the bank
that expire at every tick. The read's bubble is granted once its request
turns late, and the tick of each round now goes out 84 to 95 cycles after the
read's header, one value in each of twelve rounds. Ticks sent just before the
descriptors stop, as the rounds did before, reached the bank about 80 cycles
after the bubble. In a copy of the RTL with the change made by hand, ``ring``
(seed 6) fails with "rule 1480 was not reported idle at the tick after a
probe met a counter read's bubble", since the probe read rule 1481, and it
passes without the change. Seeds 1 to 12 catch the mutant, except seed 7. The
twelve rounds make ``ring`` 45,109 cycles long, 2,408 more than the five
rounds before.

Earlier draws
~~~~~~~~~~~~~

CI on a clean clone of 9e1c0b4, with the 75-bit ring entries and the wheel's
probe register for each slice, caught 27 of 30 and 19 of 20 at the slice
(survivors 1, 8, 15 and 91) and 27 of 30 and 15 of 20 at the top (survivors
23, 25, 27, 90, 99, 100, 104 and 110). The checks of the RTL of 9675d13
caught 28 of 30 and 19 of 20 at the slice and 28 of 30 and 15 of 20 at the
top. The draw is made anew from the RTL, so the same change can carry another
number after an RTL change.

Mutant 1 of an earlier draw made bank 2's write buffer keep the entry of the
rule that would enter I even when I stays empty, so another entry drained in
that cycle. The words reach the macro in another order and no run of the top
bench tells the two apart, and the slice unit bench's check of the drain rule
(section Slice unit bench) fails with that change. Mutant 9 of the top's draw
on the RTL of 55d5603 held ``occupied_below[7]`` of the no-take case of bank
1's write buffer in slice 2 at 1, which the last rounds of ``buffers`` catch
on the counter read of index 0 of that bank. Mutant 18 of the slice's draw,
which stopped entry 6 of the event queue from taking the third of three
events stored in one cycle with the write pointer at 4, is caught by the
16 rounds of ``slices``. At the top, mutants 1 and 26 are caught by the rounds
of new rules and pairs in ``buffers``: mutant 1 drops the credit of lane 1 on
bank 0 when both references of the input register's descriptor name one
rule, and mutant 26 makes bank 2's W the larger of its two bounds after a pop
from the skid queue. Both stall the input in the first rounds on their bank.
Mutants 11 and 16 of an earlier slice draw are caught by the round of queued
events on two banks and by the prefilled stock rules of ``slices``.

Checks after sign-off
---------------------

``make signoff`` builds both levels to GDS, runs the sign-off command on the
slice and the top, and then runs the project's own checks below. Each keeps
its log and exit status under ``build/signoff/checks``, and each fails when a
file, a tool or a report section that it needs is missing. ``make
signoff-selftest`` feeds each of them a broken input and passes only when all
eleven cases are caught.

=====================  ======================================================
target                 check
=====================  ======================================================
``signoff-scan``       scan shift in Icarus on the final netlists with cell
                       models read from the kit's Liberty: each chain's
                       pattern must leave ``scan_out`` after exactly the
                       chain's length in the chain report, inverted once for
                       each SDFH stage, at the slice and through the four
                       slices at the top
``signoff-xcheck``     four-state simulation of the top's final netlist with
                       every register unknown: both resets of 50 ns, a tick
                       and 64 descriptors, with no control output of the top
                       or of a slice unknown at any edge after the release
                       (``scan_out`` is left out, since outside shift it
                       shows each chain's last data flop, which has no reset)
``signoff-flat``       flat timing in OpenSTA of both netlists with each
                       level's extracted parasitics, the slices' read for
                       each copy, in ``func`` and ``shift`` at SS and FF
``signoff-targets``    the targets that sign-off does not measure: slice
                       utilization and outline ratio, top outline ratio,
                       channels between slices, SLVT share, insertion delay
                       of each level against the top's budget for the slice,
                       and the two levels' IR drops added together
=====================  ======================================================

The flat timing reads copies of the kit's sequential Liberty in which the
clock gates' clock arcs have no enable condition, since OpenSTA passes no
clock edge through a gate whose test enable is held high and would leave the
gated registers of ``shift`` untimed. None of these checks has run on final
files yet. On the placed and clock-tree databases, scan shift passed on all
chains of both levels and the four-state run found only ``scan_out``
unknown.

Not covered
-----------

No run fills more than 13 entries of a write buffer, so entries 14 and 15
never hold a word (section Mutants).

The saturation of the total volume, the uplink volume and the packet count
needs 2\ :sup:`48` bytes, 2\ :sup:`39` bytes or 2\ :sup:`28` hits and is not
reached by the top bench. The slice unit bench reaches it from counter words
written into the macro models (section Slice unit bench). The refusal of an inactivity enable beyond 4,096 rules cannot occur
with ``BANKS`` = 3. Ticks come every 24 to 1,100 cycles, not every 1 ms, and
no rule stays idle for more than 512 ticks. Scan shift is outside this
testbench, which holds ``scan_en`` and ``scan_in`` low, and raises
``scan_mode`` only for one reset release in ``reset_core``.

The rounds of ``slices`` put the oldest of the three events of one cycle on
bank 0. With the oldest on bank 2 instead, an event queue in bank order
stores it behind the two newer events, and it is loaded 13 edges after
acceptance.

The patterns of ``event_lane`` hold a slice at its limit of places with new
rules on all three of its banks, each for 7 to 10 descriptors. The longer
patterns at the end of ``slices`` come from the same run of the admission
model with an event on most requests. With the event queue in compare order
and no stop on places, the first of them loads an event 13 edges after
acceptance. The run ``slice_events`` (``tb/run.sh +test=slice_events``)
plays the same patterns alone from an idle engine.

Responses are matched to outstanding requests by opcode and address, so the
bench cannot tell apart the responses of two outstanding requests with the
same ones. The trains of ``refusals`` use a different opcode or address for
every request.

The top bench sees the slice's event order only through the load edges of
the events, since the merger restores descriptor order. Outside the timed
rounds of ``slices`` an event sent one cycle late, behind a younger one,
stays within the latency bound, so the bench cannot tell it. The order is
checked in every cycle by the slice unit bench, which does not count in the
mutant checks. A new or held event that is older than a stored one compared
two or three cycles before it, with older events still queued ahead of both,
and a stored event that meets one compared more than eight descriptors later,
are reached by neither bench in their short runs. Longer random patterns of
the admission model's kind reach the first case in a few of a hundred.
