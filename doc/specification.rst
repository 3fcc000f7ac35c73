Specification of the quota enforcement engine
=============================================

The quota enforcement engine of the user-plane router counts the volume and
packets of every descriptor against two usage-reporting rules, and reports
threshold, quota and inactivity crossings to the report DMA. The chip holds
eight engines, one for each packet pipeline. Each engine keeps 1,024 rules
for each bank of a slice, 3,072 in the built configuration.

The engine is built at two levels. ``qee_slice`` is a hardened partition that
holds four bank pipelines with their counter and limit memories, and is placed
four times (``u_slice0`` to ``u_slice3``). ``qee_top`` holds the descriptor
input, the dispatcher, the timing wheel, the merger with its reorder buffer
and report queue, the configuration block, the ring node, and the four
slices. The ports, records and visible behaviour are given in the interface
manual (Interface of the quota enforcement engine). This document gives the
structure that produces them, with the sizes and margins that follow from the
targets.

Targets
-------

==============================  ==============================================
item                            target
==============================  ==============================================
core clock ``clk``              943 ps (1.06 GHz), setup uncertainty 28 ps, hold 8 ps
ring clock ``ring_clk``         10 ns, asynchronous to ``clk``
corners                         SS (0.63 V, 100 C) for setup and hold, FF for hold, 5% OCV
modes                           ``func``; ``shift`` with both clocks at 10 ns
throughput                      one descriptor a cycle on a uniform rule mix
latency                         at most 12 cycles from acceptance to report
slice                           53% utilization, 1.4:1 portrait, M1 to M6
top                             1.6:1 portrait, channels at most 12 um, signals up to M7
Vt mix                          SLVT at most 28% of cells
static IR drop                  2% in all, 0.5% in the slice and 1.5% in the top
==============================  ==============================================

Configuration
-------------

``BANKS`` sets the banks of a slice. It is a parameter of ``qee_top`` and
``qee_slice`` with the same default, and the top instantiates the slices
without overriding it. The build uses ``BANKS`` = 3, which gives 12 banks of
256 rules, 3,072 rules, and 29 macros: 24 of 256x128 for counters and limits,
one of 256x128 for the report queue, and four of 256x64 for the wheel.

Clocks, resets and test
-----------------------

``clk`` clocks everything except the ring node, which runs on ``ring_clk``.
Each reset is asserted asynchronously and released through a two-stage
reset synchronizer (``qee_reset_sync``) in its own domain. Every other flop has
a synchronous reset or none, since no scan flop of the kit has an asynchronous
reset. The core reset reaches each slice through one register stage in the
top and one at the slice's pin.

A reset that enters the other domain goes through a synchronizer whose
assertion is synchronous too (``qee_sync``, two stages), so that every flop
that it clears sees a clean level. The ring node's request toggle takes one
stage more into the core than the ring reset does, so the core always sees
the reset first and never reads the toggle's clearing as a request. The
minimum reset length of 50 ns covers three ``ring_clk`` edges for the crossing
copy of each reset and the core's reset pipeline of four cycles.

Clock gates (``qee_clock_gate``, the kit's ICG cell) hold the clocks of the
wide registers in the bank pipelines, the write buffers, the reorder buffer
and the wheel. Their test enable is ``scan_en``, and ``scan_mode`` holds them
open. ``scan_mode`` also bypasses the reset synchronizers. Every flop except
the reset synchronizers' is a scan flop. Each slice has twelve chains, since
its 10,918 flops must fit in chains of at most 1,000, and the top nine of its
own, eight on ``clk`` and one on ``ring_clk``. Seven chains on ``clk`` held
1,104 to 1,105 of the top's flops each in top runs 41 to 46.

Data path
---------

Pipeline
~~~~~~~~

The edge that accepts a descriptor is edge 0. A request that waits in no
queue goes through these registers:

=====  ===================================================  ==================
edge   register                                             place
=====  ===================================================  ==================
0      input register (``qee_input``)                       top, west end
1      dispatch register: tag, lanes, bubbles               top, hub
2      slice input register                                 slice, pin edge
3      bank issue register; drives the macro address        bank
4      macro read data; pipeline register A                 bank
5      sum register S (select and 48-bit add), limit word   bank
6      completion and event registers at the slice's edge   slice, pin edge
7      merger input registers                               top, hub
8      output register ``report_valid``, ``report_data``    top, south-east
=====  ===================================================  ==================

The compare against threshold and quota runs in the cycle after edge 5 and
writes the slice's completion and event registers directly, through the
bank's final register C, which is loaded at the same edge. The event leaves
the engine at edge 8 after acceptance when it waits nowhere, so four cycles of
the 12 are left for waiting in the input's skid buffer, in the bank queue and
on the slice's event lane.

Descriptor input
~~~~~~~~~~~~~~~~

``desc_valid`` and ``desc_data`` go straight into the input register at the
west edge. The register and a skid FIFO of four entries form one queue in
front of the dispatcher. ``desc_ready`` comes from a flop ANDed with the
output of the core reset synchronizer. The flop is cleared in the cycle after
the dispatcher refuses to pop, and while the queue would hold two or more
descriptors after the cycle. The queue therefore never holds more than two.

As a descriptor is stored, in the input register or the skid FIFO, its two
references are decoded into their target banks, the validity of each lane
and whether both fall on one bank or one slice. The dispatcher takes the
head's decode with the head, so the bank decode is off its paths into W.

Dispatcher
~~~~~~~~~~

The dispatcher keeps two counts for each of the 12 banks. The virtual depth V
is the number of requests and bubbles sent to the bank that the bank has not
yet taken, as if the bank took one in every cycle. Each cycle the dispatcher
lowers every nonzero V by one, then adds one for each request or bubble that
it sends. The bank queue in the slice is the same queue three cycles later,
because a bank takes one entry of its queue in every cycle and takes no other
cycle for itself. The write demand W is an upper bound on the write-buffer
entries that the bank will need: words in the buffer, operations in flight,
and queued requests and bubbles.

The head descriptor is popped when all of these hold:

- for each bank that its references name, V is at most 2, or V is 3 when
  only one reference names the bank and the descriptor was accepted at the
  last edge (it has not waited);
- for each bank that its references name, W plus the number of its
  references to that bank is at most 16, the write buffer's entries;
- the reorder buffer has a free entry (16 in all);
- each slice named keeps at most 16 outstanding events and completions after
  the pop (see Slice);
- the report queue keeps room for two events for every descriptor in flight,
  this one included, beside the wheel's credits.

A popped descriptor gets the next sequence number, whose low four bits are its
tag and its reorder-buffer entry. Reference 0 goes on lane 0 and reference 1
on lane 1, each with its bank, index, tag, length and direction. A disabled or
out-of-range reference sends nothing, and an out-of-range one counts in
``RANGE_ERRORS``.

Issue slots. The bank takes one entry of V in every cycle, and that cycle is
one issue slot of the bank. A slot is filled by a request or by a bubble for
a probe or configuration access, and empty otherwise. A drain bubble is an
empty slot that the dispatcher places behind the lanes. The dispatcher keeps,
for each bank, whether each of the last three slots was filled and the rule of
the hits in the last two.

Write demand. Every request and every probe or configuration bubble adds one
to W, whether or not it will read the macro. A slot without a macro read
drains one buffered word: an empty slot, a drain bubble, or a hit on the rule
of one of the two hits just before it, which the bank forwards from A or S.
Such a slot lowers W by one when W at the start of the cycle is greater than
the number of filled slots among the three before it, because the words of
those slots may still be in flight. The bank also reports its own demand
(``write_demand``: entries in use, and operations in I, A, S and C that will
take one), which the dispatcher sees two cycles later and which then covers
every slot taken up to four cycles before. That figure, plus the filled slots
taken since and those still queued, is a second bound. W takes the smaller of
the two at every edge. The second bound is the lower one when hits merge in
the buffer, as when three rules of one bank are hit in turn.

Bubbles. A bank asks for a bubble with ``bubble_req`` while a probe or a
configuration access waits, and it issues them only in such a bubble, never
in an empty cycle, since every empty cycle is counted as a drain. The
dispatcher grants a bubble when V is at most 2, not at V of 2 while the head
names the bank twice, and while W is at most 9. It sends a drain bubble
(``drain_bubble``) behind the lanes of a bank that is busy while W is 9 or
more and V after the lanes is at most 1. A bank gets at most one bubble of
either kind every two cycles, and at most one probe or configuration bubble
every seven cycles, which is the time its request takes to fall after the
bubble is served. A bubble counts in V like a request and reaches the bank
queue three cycles later in the same order. Because every cycle that a bank
takes from its requests is charged in V when it is granted, V never falls
behind the real queue.

Pops are never held for a bubble, so traffic that keeps V at 3 or W above 9
could hold a request without limit. A request is therefore late once it has
been seen for 16 cycles without a grant, not counting the seven cycles after a
grant to the bank. A late request clears the input's ready flop until the
request falls (see Stop). The stop comes from a register, so the pop and grant
logic is unchanged. The input queue then takes no descriptor and pops the two
or fewer that it holds as usual. Those can still send four requests to the
bank, but each raises W by one, and W falls by one in every empty slot and
drain bubble, which come in at least every other cycle while V is below 3 and
in every cycle once V is 0. The longest case starts from W at 12, with both
descriptors naming the bank twice and popped as late as their other checks
allow, each when W has come down to 10. W then reaches 9 and the grant is made
16 cycles after the request turns late. A request is thus granted at most 32
cycles after it is first counted, and the dispatcher sees it two cycles after
the bank raises it. A late request that stays high after its grant, because
the bank has a second access waiting, stays late and gets its next grant
within 16 cycles as well, eight cycles later once the input queue is empty.

Stop. The input's ready flop is cleared while, for some bank, W plus the
requests and bubbles sent to it in the cycle is greater than 12, while, for
some slice, its outstanding count after the cycle (see Slice) is greater than
12, and while the bubble request of some bank is late (see Bubbles). At most
two descriptors are held in the input queue, so their four references still
find places, and a descriptor that has been accepted is never refused for W or
for the places of a slice. Both stops are worked out for a pop and for none,
and the pop picks one, as for V and W below.

Two more stops cover the reorder buffer and the report queue. They are
registered from the counts after the cycle, so they clear the ready flop a
cycle later, when one more descriptor may be popped besides the two in the
input queue. The entry stop is raised while 13 or more reorder-buffer entries
are in use after the cycle, which leaves an entry for each of those three.
The room stop is raised while the report queue's free room after the cycle,
counted as for the pop, is under 12 words. That leaves two words for each of
the three descriptors, one for a credit that the wheel may take, one for the
credit of a probe event that is counted in the queue and as a credit in the
cycle after the event is sent, and one for the head entry's first event,
which is counted in the queue and in flight until its entry retires. A
descriptor that has been accepted is thus never refused for a reorder-buffer
entry or for report-queue room either.

The pop decision settles late in the cycle, after the admission checks of
both references, and the sums of W behind it are long. Each bank's next V,
W and slot history are therefore worked out both for a pop and for none, and
the pop picks one at the registers.

Latency bound. A request that is popped with V at most 2 has at most three
entries ahead of it in its bank queue, its own descriptor's reference 0
included, so it issues at most three cycles late. The exception for a
descriptor that has not waited uses the cycle of skid waiting that it did not
need. ``desc_ready`` falls in the cycle after a refused pop, so a descriptor
waits in the skid queue only behind one that was refused, and a refusal on V
lasts at most one cycle longer than the V of that bank needs to fall to 2.
The stops keep W, places, reorder-buffer entries and report-queue room from
refusing any accepted descriptor, and since W is an upper bound on the bank's real demand, the bank
never holds issue. The waits in the skid queue and in the bank queue
therefore add up to at most four cycles.

Event lane. The slice's event lane takes one event a cycle, and an event can
also wait there. The slice sends its oldest hit event first (see Slice), so
an event waits on the lane only behind older events, and the merger loads
those before it, one a cycle. The merger passes over descriptors without
events at no cost (see Merger and report output), so the event is then loaded
at the edge after the event before it, within the second term of the
interface's bound. With no older event on the lane it leaves the lane in its
compare cycle, and the budget of four cycles in the skid and bank queues
holds on its own. A descriptor without events can be passed over only from
the cycle after its last completion arrives, one cycle later than it can
retire as the head. The events that it holds were accepted at least a cycle
after it, so they still leave within 12 cycles of their own acceptance. A
request that waits in its bank queue still compares after younger requests of
its slice, but their events do not go ahead of its own on the lane. The probe
events of granted bubbles add at most one event, since at most one probe
event is anywhere in the engine, and the slice sends it only when it holds no
hit event. The stop for a late bubble request only clears ``desc_ready`` and
refuses no accepted descriptor, so it adds no wait. An event therefore leaves
at most 12 cycles after acceptance, or at the edge after the event before it.

A cycle-by-cycle model (``tests/cases/admission_model.py``) checks this. It
follows the input queue, V, W, the issue slots, the bank queues, the slices'
event lanes and the merger's release stage. The release stage loads one event
a cycle from the head descriptor, or from the next one in a cycle in which
the head retires without events, and passes over descriptors that were
complete without events a cycle before. An event's wait is counted only when
the output loaded nothing in the cycle before it. Every bank-queue entry
takes an issue slot, drain bubbles included. The model counts W without the
bank's report, which can only lower it, and takes every bubble as a probe,
which raises an event unless another probe event is in flight. A bubble
request stays up from the arrival of its access until its grant, and one
that is counted for 16 cycles stops ``desc_ready`` until it falls, as in the
dispatcher. The model tries every pattern of three descriptors and two
bubble requests over two banks of a slice, each reference on a new rule, on
one hot rule of the bank or on neither, and every pattern of two descriptors
and two idle cycles over the three banks of a slice, with and without an
event on each reference, after backlogs of up to three descriptors on one
bank. Random traffic follows, with an event on a quarter of the requests,
and in two runs the limit of places on a slice (see Slice). A rate of bubble
requests is the chance that an access arrives at a bank in a cycle. The
figures for 16 entries and 16 places, with the largest number of cycles for
which a bubble request was counted before its grant:

==============================================================  ==========  ====  ======  =====================================
traffic                                                         cycles      wait  bubble  ``desc_ready`` low
==============================================================  ==========  ====  ======  =====================================
every pattern, two banks                                        all         4     4
every pattern, one slice, after backlogs on one bank            all         4
one bank, new and hot rules, 2% bubble requests                 100,000     4     30      75% of cycles (20% for late bubbles)
one bank, hot rule on both lanes in every other cycle           100,000     3             25% of cycles
one slice, new rules, 2% bubble requests                        100,000     4     28      45% of cycles (13% for late bubbles)
one slice, backlogs on one bank, then pairs on the other two    100,000     4             17% of cycles
three banks, new and hot rules, idle cycles, 30% bubbles        100,000     4     24      94% of cycles (93% for late bubbles)
uniform, 12 banks, two references                               1,000,000   3             16 cycles (11 for W)
uniform, 12 banks, two references, 1% bubble requests           1,000,000   3     14      38 cycles (18 for W)
uniform, 12 banks, two references in 80% of descriptors         1,000,000   3             8 cycles (3 for W)
two banks of one slice, hot rules, slice places                 100,000     0             24% of cycles
one slice, new rules, 2% bubble requests, slice places          100,000     4     29      45% of cycles (10% for late bubbles)
==============================================================  ==========  ====  ======  =====================================

A wait is a request's cycles in the skid queue and its bank queue, and an
event's load edge after acceptance less 8, and each search gives the larger
of the two. No wait passes four cycles, and no bubble request is counted for
more than 30 cycles before its grant, within the bound of 32 (see Bubbles).
Seeds 2 to 5 of the runs on one bank and on one slice, the last with an
event on half the requests, give the same largest waits. At 30% the bubble requests of the run on three banks keep every bank asking,
so the late stop holds ``desc_ready`` low in most cycles. The stop on places
holds ``desc_ready`` low in the runs with slice places while a slice has more
than 12 places taken, so no pop is refused for places there. The rule and
event queue as they stood before the event lane was counted
(``--previous-rule``: no stop on places, the event queue in compare order)
fail the second search with a wait of 6, and the run with backlogs on one
bank with an event loaded 14 edges after acceptance.

The other cycles with ``desc_ready`` low on the uniform mixes follow refused
pops on V, which the size of the write buffer does not change. Smaller
buffers, with the stop, the bubble room and the drain threshold lowered by
the same number of entries, give these cycles with ``desc_ready`` low for W
on the uniform mixes, per million cycles:

=======  ===============  ===============================  =================
entries  two references   two references, 1% bubbles       80% two references
=======  ===============  ===============================  =================
16       11               18                               3
14       50               108                              23
12       338              561                              147
=======  ===============  ===============================  =================

Sixteen is the smallest buffer at which W adds fewer than 20 stalls a
million. The searches pass with the stop at 13 (``--high 13``), but the runs
with new rules on one bank and on one slice then wait 5 cycles. A pop takes W of the bank
to 13 without stopping the input, the input queue fills behind it, and its
second descriptor finds too few entries and waits in the skid queue. With no
early stop (``--high 16``) one-bank traffic waits up to 8 cycles.

Slice
~~~~~

The slice registers every input and output next to its pin. It writes each
lane's request into the queue of the addressed bank, lane 0 first, then any
bubble. The bank returns a completion token for each request in the cycle of
its compare (tag, lane, and whether an event follows), and the slice drives
one token a bank a cycle straight to its output register.

Events leave the slice on one event lane, one event a cycle, through the
event queue (``qee_slice_events``). Each cycle the queue sends its oldest hit
event, chosen among three groups: the hit events stored in its 16 entries,
the events held from the last compare in the banks' final registers, and the
events of the compare in progress. Every held hit event that is not sent is
stored. The wheel allows one inactivity event in the engine at a time. It
waits in a register of its own and is sent only in a cycle in which no hit
event is stored, held or arriving. It is sent within two cycles after the
first cycle in which no hit event is stored, held or arriving.

Age follows the compare cycle and ``{tag, lane}``. A request waits at most
three cycles in its bank queue (see Dispatcher), so an older request compares
at most three cycles after a younger one, and of two events that compared
more than three cycles apart the earlier is the older. Requests that compare
within three cycles of each other were popped at most six descriptors apart,
and the older of two is the one whose ``{tag, lane}`` lies 1 to 15 behind
the other's, modulo 32.

The entries form a ring. The held hit events of a cycle are written at the
write pointer in bank order, and the pointer moves on by their number, so
entry p is always fed from column p modulo 4 (8 with five banks), as in a
FIFO. A held event that
is sent in the cycle is written as well and left invalid, so the entries'
clock gates see only registered enables. The queue state is:

=================  ===============  ================================================
register           bits             content
=================  ===============  ================================================
entries            16 x 76          stored hit events
``valid``          16               the entry holds an event not yet sent
``rank``           16 x 4           stored and held hit events older than the entry
``recent0/1``      2 x 16           the entry was written one or two cycles before
``entry_older``    ``BANKS`` x 16   the entry is older than the held event of bank b
write pointer      4 + 16           next place of the ring, binary and one-hot
``held``           ``BANKS``        the bank's final register holds an unsent event
probe register     76 + 1           the waiting inactivity event and its valid bit
head and next      2 x 24           one-hot entry, key, valid and two recent flags
``stored_sent``    1                a stored or held hit event was sent
=================  ===============  ================================================

The head of the queue is the entry of rank 0. When held events are stored,
each takes as its rank the number of valid entries and held events older
than it, and every entry's rank grows by the held events older than its own.
An entry is older than a held event unless it was written in the three
cycles before, when their keys decide. These comparisons are made a cycle
ahead, against the new events, and registered in ``entry_older``. A rank is
written with the event sent in the cycle still counted, and every rank falls
by one in the next cycle when a stored or held hit event was sent, so that
the send decision, which settles late, reaches no rank.

The head and the entry of rank 1 are registered a cycle ahead with their
keys and recent flags, and the head is the second of them when the first was
sent. In the cycle itself the held and new events are compared with both, and
the choice between them comes last. A new hit event is sent in its compare
cycle when it is older than the head and every held hit event. The oldest
new event is allowed whenever any new event is, so the flag that passes over
the stored word needs no priority among the new events.

The ring never runs into an event that has not been sent. Take R, the
earliest-written event still stored. Events compared before R have left, and
an event older than R that compares after it belongs to a descriptor popped
at most two cycles before R's, so there are at most five of them. While R
waits the queue sends one of these in every cycle, so R leaves at the latest
five cycles after its compare cycle. The places written from R's on up to
that cycle hold the events of R's compare cycle and the four after it, at most
15 with three banks, so the writes stop short of R. Requests that compare in
five cycles were popped within eight, so with four or five banks there are at
most 16 of them.

At the slice's ports a request holds a place from its input register until
its completion token without an event, or until its event leaves on the
event lane. At most 16 places are held.

The dispatcher counts for each slice the requests sent minus the completions
without an event and the events that the merger has sent on, and holds this
count at 16. The merger keeps 16 places for the events of each slice, so its
buffer cannot overflow.

A request holds its place from the cycle after its pop until its completion
reaches the dispatcher, seven cycles when it waits nowhere, and a request with
an event until the merger sends the event on. Places held by events come
back only as the merger sends the events on, one a cycle at most, so without
a stop a pop could be refused for places two or three cycles running, and
the descriptor behind the refused one would wait with it. The stop on places
at 12 (see Dispatcher) keeps every accepted descriptor from such a refusal,
with room for the four references that the input queue can still hold.

Two references a cycle to one slice need 14 places without events, so the
stop costs throughput on such traffic, though not latency. With hot rules on
two banks of a slice the admission model takes 800 descriptors a
kilocycle without events and 761 with an event on a quarter of the requests,
against 1,000 and 898 without the stop, and no request or event waits in a
queue. In the bench's run ``slices``, 960 descriptors with both references
on two banks of one slice, offered one a cycle, take 1,214 cycles in all.

With new rules on all three banks of a slice, requests also wait in their
bank queues and keep their places longer. Over eight seeds of 100,000 cycles
the model finds these largest waits, of a request and of an event, with the
stop on places and the event queue as described, and with the event queue
in compare order, no stop and the hold of a slice that the dispatcher had
before (``--compare-order --no-place-stop --hold``):

=======  ===============  ==================================
events   model defaults   compare order, no stop, hold
=======  ===============  ==================================
25%      4 / 4            5 / 5, all seeds fail
30%      4 / 4            5 / 6, all seeds fail
50%      4 / 4            6 / 8, all seeds fail
70%      4 / 4            6 / 11, all seeds fail
100%     4 / 3            6 / 12, all seeds fail
=======  ===============  ==================================

Either change alone still leaves waits of 5 cycles with an event on a
quarter of the requests, in 6 of the 8 seeds with the event queue in compare
order and in 2 with no stop. No refusal at the dispatcher alone was found
that keeps the event lane in compare order within the bound without
refusing pops on the uniform mix. The bench's run ``slices`` ends with five
of the model's patterns of this kind, with an event on 15 to 21 of their 22
to 30 references, and each event is loaded within 12 edges of acceptance.

The configuration chain (``cfg_``) runs from the top through the four slices
and back, with 32 bits and a valid on ``clk``. It carries the same five-beat
frames as the ring. The addressed slice takes the request, passes it to the
bank, and sends the response when its output is idle.

Bank
~~~~

A bank (``qee_bank``) owns a counter macro and a limit macro of 256x128 and
serves one operation a cycle from its queue (eight entries). Operations are
hits, bubbles, probes and configuration accesses (counter read, counter
clear, limit read, limit write).

Issue (edge 3). The head of the queue, or a request that arrives into an empty
queue, is loaded into the issue register I, which drives the address of both
macros. A probe or configuration bubble gives the cycle to a waiting probe
or configuration access. A drain bubble, or a cycle with nothing to issue,
gives it to a write-buffer drain.

Read skip. When the rule in I matches an operation in A, S or C, or an entry
of the write buffer, its counter word will come from the forward path, so the
macro is not read and a write-buffer entry is drained into it instead. The
compares are made against the queue head one cycle early and registered.

Forward and add (edge 4 to 5). The counter word for the rule in A is the
newest of: S, C, the matching write-buffer entry, or the macro's read data.
The selects are registered one-hot with A. The adder adds the length to the
total and uplink volumes, one to the packets, saturates, stores the tick and
clears the inactivity-reported bit. The sum register S holds the new word.

Limits. The limit macro is read with the address of I, as the counter macro
is, and its data are registered at the end of A into the limit word, so the
compares in S start from a flop. A limit write is written into the limit macro
when it is in I, which keeps every limit access in issue order. The
configuration data of an access are held from the request to the response.

Compare (edge 5 to 6). The threshold and quota compares of S against the
limit data, the crossing bits, and the reported bits make the final word C.
The reported and armed bits that S carries can be one operation old when S
was forwarded from the operation just ahead, so they are taken from C when C
holds the same rule. Each operation's own changes to those
bits (a clear, a hit clearing the inactivity-reported bit, a probe) are
applied after they are taken from C. A probe decides inactivity here and returns its result
to the wheel. C writes the write buffer and drives the completion token and
the event.

Write buffer. Sixteen entries, one for each rule, each a rule index and a
counter word. C merges into the entry of its rule, or takes the lowest free
one. An entry is drained into the macro in every cycle without a macro read.
The drain takes the lowest entry that no operation in I, A, S or C is about
to use, and only when there is none, the lowest entry in use. Where a merge
and a drain meet on one entry at one edge, the merge wins. The dispatcher's
write demand keeps the entries in use, with the operations in flight that
will take one, at 16 or fewer. The bank still holds issue when they would
pass 16, which never happens, and the write-buffer overflow assertion checks
that no entry is ever needed that does not exist.

With 16 entries the buffer's compares and its drain choice do not fit in the
issue cycle, so both are made one cycle ahead into flops. Each entry keeps
its rule compared with the rules of I, A, S and C. Only the compare with the
rule that enters I is new in each cycle: it uses the queue head, or else the
waiting probe or configuration access, as if issue were not held, which
differs from the rule loaded into I only when I stays empty and every use is
masked. The other three compares move from stage to stage with the rules. The
drain choice is made from the next cycle's entries and compares, and the
count of entries in use is a register. The bank's compares of I with A, S and
C are registered the same way. At the slice's ports the buffer behaves cycle
for cycle as one that compares in the issue cycle.

Two results of the issue cycle arrive late at the drain choice, since both
follow the access in I through the buffer lookup: whether the cycle drains (no
macro read), and whether the entry taken is the forwarded one. The issue hold,
which decides whether the next rule enters I, depends on the drain as well.
The next drain choice is therefore worked out for each of three cases, each
from its own remaining entries: no entry taken, the drain entry taken, and the
forwarded entry taken. The next lookup of each case is the one that the issue
hold gives without a drain or with one. The drain and the forward take then
select one of the three choices at the register. One of the three cases is
always the cycle's own, so the choice equals one made after both results. The
valid bits and the count of entries in use are taken from the cases in the
same way. The forwarded entry is always about to be used by A, so it is never
quiet, and its case shares the quiet entries of the case without a drain and
differs only in the lowest entry in use.

Within a case, the entries that C, A and S are about to touch are known early,
while the compare with the next rule of I comes late from the queue head. Each
case finds the lowest and the second-lowest quiet entry and the lowest entry in
use before the compare arrives. When the next rule of I matches the lowest
quiet entry, the second-lowest quiet entry is taken, or the lowest entry in
use when no other entry is quiet. Otherwise the lowest quiet entry is taken,
or the lowest entry in use when none is quiet. This is the drain rule above,
because the valid entries hold distinct rules and the next rule therefore
matches at most one of them. A match on a quiet entry above the lowest leaves
the lowest one in place. The rules stay distinct because C always merges into
the entry of its own rule, and an assertion checks them in every simulation.

Since the drain choice is the same in every cycle, the words reach the macro
in the same order, merges and the count of entries in use are unchanged, and
throughput and latency at the slice's ports stay as they are. The rule read
out for the macro address is selected separately from the drain choice and
from the matching entry, and the forward take picks one of the two, so the
address does not wait for the 16-entry select behind the lookup.

Merger and report output
~~~~~~~~~~~~~~~~~~~~~~~~

The merger registers each slice's completion tokens and event lane at the hub
(edge 7). The reorder buffer has 16 entries indexed by tag. An entry records,
for each lane, whether a request was sent, whether its completion came, and
whether an event follows. An arriving event waits in the event buffer of its
slice, which has 16 places, one for each place that the dispatcher allows the
slice, unless the release stage sends it on in the cycle of its arrival. The
release stage retires complete entries in sequence order and sends at most
one event a cycle, lane 0 before lane 1.

The release stage sends the first due event of the head entry and the one
after it. Its choice is made from two registered sets of flags for those two
entries, so the event read starts close to the registers. The flags held in
the reorder buffer are worked out in the cycle before, from the buffer and
that cycle's release. The completions that arrive in that cycle are compared
with the tags of the two entries that the release stage will look at next,
and the result is registered beside the slot decode of the input registers.
A completion thus passes one tag compare and an OR over the 12 completion
tokens before its first register, so that most of the cycle is left for the
wire along the spine. The event of a completion that arrives in one cycle can
still be sent in the next, as the pipeline table gives.

Entries without events take no cycle of their own. A register holds the skip
target, the first entry from the head's second successor on that is not
known to be complete without events, as an offset of 2 to 16 from the head.
When the head and the next entry retire in a cycle, every entry up to the
skip target retires with them and the target becomes the head, so the event
behind a run of such entries is sent in the next cycle. The target is worked
out a cycle ahead for each of the three ways the head can move, by a priority
search over the 16 entries turned to start at the head, and the move picks
one at the register. An entry can be passed over from the second edge after
its last completion enters the merger's input registers, one edge later than
it can retire as the head.

The dispatcher's count of entries in use falls by at most two a cycle, and
the rest of a longer skip is counted over the next cycles. The dispatcher
pops at most one descriptor a cycle, so this holds back no pop, but the
entries still to be counted keep their room in the report queue until then.

A released event goes straight into the output stage when the report queue is
empty and no queue read is in flight, and into the queue's input register
otherwise. The queue is a single-port 256x128 macro: a read has priority when
the output stage has room, and a release waits a cycle for it. The input
register writes its event into the macro, or passes it to the output stage
without a write when the macro holds no word, no read is in flight and the
second skid entry is free. While the last word read is on its way, the input
register holds its event for one cycle, so that the event follows that word
at the next edge. A backlog in the queue thus drains at one event a cycle,
and releases behind it go on at that rate through the input register until a
cycle without a release. The output stage is the
output register with a two-entry skid buffer. ``report_ready`` drives the
output register's load enable and the skid select directly, through a buffer
tree, and ``report_valid`` is ANDed with the core reset synchronizer's output.

An inactivity event goes into a one-entry probe register in the merger and is
sent in a cycle in which the release stage sends nothing. Its cycle is
decided one cycle ahead from the held flags alone. When a completion that
arrives in that cycle makes a hit event due, the hit event is sent and the
inactivity event waits, so an inactivity event never delays a hit event.

Timing wheel
~~~~~~~~~~~~

``tick`` is captured at the north edge and pipelined down to the wheel, which
keeps the tick count and a count of ticks not yet processed. Each slot is one
word at one address in each of four 256x64 macros, four entries of 16 bits a
macro (rule 13, valid 1, two bits zero).

Processing a slot takes one cycle to read the slot from all four macros and
one to clear it. The wheel then sends the valid entries one at a time on the
probe lane to the addressed slice, and waits for the probe's result before the
next, and if the probe raised an event, for the merger to send it. So at
most one probe event is anywhere in the engine. Each probe takes a report-queue credit, which the merger returns when
the probe's event is sent, or the wheel returns when the probe raises none.
The wheel starts a slot only while the report queue has 16 or more free words.

A probe's result is a re-arm tick, or none when the rule left the wheel. A
re-arm, like an arm from a limit write, is an insertion: read the target slot
from all four macros, write the entry into the first free place, or try the
next slot. Insertions are served before the next probe. A probe takes about
12 cycles on an idle engine, and its bubble can wait up to 36 cycles longer
under descriptor traffic (interface manual, section Inactivity). The longest
slot therefore takes 2 cycles, plus 16 probes of about 48 cycles, plus 16
insertions of 2 cycles, about 800 cycles, so the wheel still keeps up with a
tick every 1,024 cycles. This leaves out the wait of a probe's event for a
cycle in which the merger sends no hit event.

Configuration
~~~~~~~~~~~~~

The ring node (``qee_ring_node``, on ``ring_clk``) decrements hop counts,
passes frames, takes frames for this engine into a held request register,
and hands them to the core through a toggle handshake. The core's
configuration block (``qee_config``) serves the request, from its registers,
from the wheel, or from a bank over the configuration chain, and returns a
held response with a toggle of its own. The ring node sends the response
frame at the next frame boundary on its output, ahead of any passed beats
that wait.

A request frame for this engine that arrives while an access is outstanding,
or while its response waits or is being sent, is refused. The refusal enters
the ring buffer at the end of the frame as one entry, in order with the
passed beats, and is sent as a five-beat frame when it reaches the head. The
buffer holds ten entries of a beat or a refusal, each with a header flag, so
that the response is never put into a passed frame. A ring reset clears the
buffer with any refusal in it.

Ten entries cover the most beats that the output can owe. The output sends
a beat in every cycle in which it owes one. A passed beat adds one owed beat,
and a request for this engine adds the five beats of its answer against its
own five input cycles. Only two answers can add more over a stretch in which
the output stays busy, because they pay with cycles before it. A refusal is
known only at the end of its frame, so a refused frame that arrives on an
idle output adds five beats at once, and the response to the access taken
before that frame adds five more. With a continuous train of passed frames
behind them the output stays ten beats behind, and once both answers have
left, the ten owed beats are passed beats in the buffer. The same count
allows at most two refusals in the buffer at once. A response waits at most
four ring cycles for a frame boundary, and a refusal at most ten for the
beats and the response ahead of it.

The toggles, their synchronized copies and the held data are cleared by
either reset. Both toggles take one stage more into the other domain than
the reset crossing does. The ring node holds a captured response for three
ring edges before it sends it, and turns it into a refusal if the core reset
arrives meanwhile. A response to an access that outlived a ring reset is
dropped. The core refuses every request while it is in reset or
clearing, and the ring node refuses requests to this engine until the core's
ready status has crossed back. A limit write that sets the inactivity enable
is served as a limit read, a check of the enabled-rule count (at most 4,096),
and the write. When the write arms the rule, the response tells the wheel to
insert it.

Initialization
~~~~~~~~~~~~~~

After the core reset a sweep writes zero into every address of every macro,
256 cycles, while ``desc_ready`` is low and ring requests are refused. Each
slice writes zero into every address of its own macros in the 256 cycles
after its ``rst_n`` is released, and is sent nothing until then.

Slice ports
-----------

Every input is registered at the slice's pin, and every output comes from a
register at the pin. Lane l of a two-lane bus sits at the l-th field.

=====================  ====  ===========  ==========================================
port                   dir   width        function
=====================  ====  ===========  ==========================================
``clk``                in    1            core clock
``rst_n``              in    1            core reset, synchronous, from the top's reset register
``scan_en``            in    1            scan shift enable
``scan_mode``          in    1            test mode
``scan_in``            in    12           scan chain inputs
``scan_out``           out   12           scan chain outputs
``tick_count``         in    9            current tick count
``req_valid``          in    2            request on lane l for this slice
``req_bank``           in    6            bank, 3 bits a lane
``req_index``          in    16           rule index, 8 bits a lane
``req_tag``            in    8            reorder-buffer tag, 4 bits a lane
``req_length``         in    16           byte length, both lanes
``req_uplink``         in    1            uplink, both lanes
``bubble``             in    ``BANKS``    bubble for bank b
``drain_bubble``       in    ``BANKS``    drain bubble for bank b
``bubble_req``         out   ``BANKS``    bank b asks for a bubble
``write_demand``       out   5 ``BANKS``  write demand of bank b, 31 when above
``done_valid``         out   ``BANKS``    completion token of bank b
``done_tag``           out   4 ``BANKS``  its tag
``done_lane``          out   ``BANKS``    its lane
``done_event``         out   ``BANKS``    an event follows on the event lane
``event_valid``        out   1            event lane
``event_data``         out   76           event, see below
``probe_valid``        in    1            probe for this slice
``probe_bank``         in    3            its bank
``probe_index``        in    8            its rule index
``probe_done``         out   1            the probe is decided
``probe_event``        out   1            it sent an inactivity event on the event lane
``probe_rearm``        out   1            the rule stays in the wheel
``probe_rearm_tick``   out   9            at this tick count
``cfg_in_valid``       in    1            configuration chain input
``cfg_in_data``        in    32
``cfg_out_valid``      out   1            configuration chain output
``cfg_out_data``       out   32
=====================  ====  ===========  ==========================================

Event lane word:

=======  ======  ==============================================
bits     field   meaning
=======  ======  ==============================================
47:0     total   total volume after the update
56:48    tick    tick count at the update
57       lane    lane of the request
61:58    tag     tag of the request
69:62    index   rule index
72:70    bank    bank
75:73    kind    bit 0 threshold, bit 1 quota, bit 2 inactivity
=======  ======  ==============================================

Configuration chain header beat (the four data beats follow as on the ring):

=======  =========  ==========================================================
bits     field      meaning
=======  =========  ==========================================================
1:0                 zero
10:2     arm tick   in a response: tick of the wheel entry to insert
11       arm        in a response: the limit write armed the rule
14:12    status     in a response: 0 done, 2 error
22:15    index      rule index
25:23    bank       bank
27:26    slice      slices still to pass: a slice takes a request at 0 and lowers it otherwise
30:28    opcode     0 counter read, 1 counter clear, 2 limit read, 3 limit write
31       response   set in a response
=======  =========  ==========================================================

A request for a bank at or above ``BANKS`` returns the error status and
changes nothing.

Slice port budgets
------------------

Every path between the top and a slice runs from a register to a register: the
dispatch and merger input registers at the hub on the top's side, and the
input and output registers at the slice's pins on the other. Each slice port
is given 566 ps outside the slice, 60% of the period, and the slice keeps the
remaining 349 ps after the 28 ps of setup uncertainty. Both levels count from
the mean clock arrival at their registers, so the split holds once each tree
is balanced to its timing view.

The split favours the top because the top's part of the path is long. The
request bus runs from the hub to the pin clusters of all four slices. The
upper slices' clusters lie about 240 um north of the hub and up to 70 um to
either side of the spine, so the net reaches about 310 um on M7, with branches
to the lower slices on the way. Buffered, such a run costs about 200 ps, and
the register's clock-to-output about 60 ps, which leaves the top about 300 ps
of its 566 ps for clock skew between the levels and for repair. Inside the
slice the path is a few microns from the pin to a register that is placed
beside it, about 60 ps with setup, well inside 349 ps.

=========================  =======  ================================================
port group                 budget   counted from
=========================  =======  ================================================
slice inputs               566 ps   the top register's clock edge to the slice pin
slice outputs              566 ps   the slice pin to the top register's setup
=========================  =======  ================================================

The scan ports take half the period, as at the top, and in ``shift`` every
slice port takes 5 ns.

Slice floorplan
---------------

The slice is a 1.4:1 portrait rectangle. Its six macros stand in two columns
from the north edge down, bank 0 and bank 1 in the upper row and bank 2 below
bank 0, so that the shared logic keeps the south strip and the east of the
lowest row, next to the pins on the east half of the south edge. A bank is its
limits macro (MY) and its counter macro (R0) with their pin edges facing the
bank's channel, which is 40.4 um wide. Bank 2's macros stand 0.48 um below
bank 0's, since abutted, the first read data pin at the south end of an upper
macro broke M4 spacing to the lower one. The south strip is 37.2 um tall. The
core stops two rows (0.54 um) short of the south and north edges, where the
outer rails need room for their vias to M5. The width is a whole number of
sites (0.054 um) and of M5 tracks (0.048 um), so a whole number of 0.432 um,
and the height a whole number of rows (0.27 um).

The outline is sized so that the finished slice fills 53% of its core, which
is how sign-off's target reads it. The clock tree and its hold repair add
about 0.06 um2 a flop (slice run 12 of the runs table), so the placed slice
stands about 2 points lower.

================================  =========================================  ===========
size                              derivation                                 value
================================  =========================================  ===========
macros                            6 x 16.72 x 84.0 um                        8,426.9 um2
cells and taps, placed            placement of slice run 19                  7,180.3 um2
clock tree and hold repair        10,918 flops x 0.06 um2                    about 650 um2
width                             342 x 0.432 um                             147.744 um
height                            766 rows of 0.27 um, 1.3999 x the width    206.82 um
core                              147.744 x (206.82 - 2 x 0.54) um           30,396.9 um2
utilization, placed               (8,426.9 + 7,180.3) / 30,396.9             51.3%
utilization, finished             (8,426.9 + 7,180.3 + 650) / 30,396.9       about 53.5%
================================  =========================================  ===========

Slice clock tree
----------------

The slice's tree is built from a BUFx12f placed beside its ``clk`` pin, so
that the pin's own net stays a few microns long, with LVT buffers on M4 to
M6. It feeds the 78 clock gates and the 750 ungated flops, and below each
gate a subtree of its own. The six SRAM clock pins are not sinks of the tree
builder. Each is driven by a buffer of its own from the register tree, on the
net whose arrival lies about 30 ps ahead of the registers' mean, so that the
SRAM reads start early and the 50 ps hold of the SRAM inputs needs few
buffers.

Clock slew is limited to 60 ps at every pin of the tree, in both modes and at
every corner. The flow builds and repairs the tree against 50 ps on placement
estimates, to leave room for the extracted wires. After the SRAM taps, every
driver of a clock net with a pin over 50 ps takes the next larger cell of its
kind (BUFx4, BUFx8, BUFx12f, BUFx16f; ICGx2 to ICGx5), in up to three rounds.
A tap whose buffer input would be over the limit is chosen only if every
candidate is. Nets that the largest driver cannot drive may be split in two,
which the slice leaves off: on slice run 42's tree the splits widened the
registers' spread from 95 to 134 ps.

The top budgets the slice's clock pin with the insertion delay below, from the
slice's pin to its registers' clock pins. It is the mean over the 11,302
registers after the tree's repair, on placement estimates (flow run 25 of the
runs table, with the buffer beside the pin), and is replaced by the routed
figure once the slice is extracted. The SRAMs' clock pins lie 314.1 to
324.3 ps after the pin at SS, against a target of 30 ps ahead of the mean.

======  =====================  ==========================  ======
corner  insertion delay, mean  registers, least to most    spread
======  =====================  ==========================  ======
SS      357.3 ps               306.3 to 400.9 ps           94.6 ps
FF      214.6 ps               186.1 to 247.1 ps           61.0 ps
======  =====================  ==========================  ======

Top floorplan
-------------

The top is a 1.6:1 portrait rectangle. The four slices stand in two rows of
two in its northern part, with a 12 um spine between the columns and a 12 um
channel between the rows. The left column (``u_slice0`` south, ``u_slice1``
north) is placed R0 and the right column (``u_slice3`` south, ``u_slice2``
north) MY, so that the pin cluster on the south edge of every slice faces the
spine, and the configuration chain runs up the left column and down the right.
A strip 92 um tall across the south edge holds the top's own logic and its
five macros.

The height is twice the slice's height plus the channel, the strip and 10 um
for the north band, where the ring and tick pins arrive. The width is that
height divided by 1.6, rounded up to a whole 2.7 um so that both sides fall on
whole sites and rows, and the height is then 1.6 times the width. The side
margins take what is left. For the slice's outline of 147.7 x 206.8 um:

=======================  ======================================  ========
size                     derivation                              um
=======================  ======================================  ========
height before rounding   2 x 206.8 + 12 + 92 + 10                527.6
width                    527.6 / 1.6 = 329.8, rounded up         332.1
height                   1.6 x 332.1                             531.4
side margins             (332.1 - 2 x 147.7 - 12) / 2            12.3
north band               531.4 - 92 - 2 x 206.8 - 12             13.7
=======================  ======================================  ========

The strip holds, from west to east:

=================================  =====================================  ==================================================
unit                               place                                  held by
=================================  =====================================  ==================================================
input register and skid FIFO       west end, beside the descriptor pins   the descriptor pins
wheel macros and logic             two stacked pairs, 15 um apart         macros placed by the floorplan, pins facing inward
hub                                foot of the spine                      the four slices' pin clusters
reorder buffer                     east of the hub                        the hub and the report queue
report queue macro                 40 um from the east edge, MY           placed by the floorplan, pins facing east
output stage                       south-east corner                      the report pins and the queue's pins
=================================  =====================================  ==================================================

The hub holds the dispatcher, the configuration block, the ring node and the
merger's input registers. The dispatcher's logic settles there beside its
dispatch registers, east of the wheel, since its outputs go to all four slices.
It takes two head candidates from the west, the skid FIFO's head and the
input register, each with its stored bank decode, works out every bank's next
state for both, and picks one at its flops. The descriptor's path to its first
flop stays at the west edge.

The ring node stands at the hub with the configuration block, at the foot of
the spine. Only the ring pins' 67 nets (data, valid and ``ring_rst_n``), with
budgets of 5 ns, then run the height of the die, while the 260 bits of held
request and response data between the two domains stay short. The tick is captured beside its pin at the
north edge, and its middle pipeline stage stands in the spine at the row
channel. Both flops are fixed by the floorplan, and the wheel holds the last
stage. The spine and the row channel carry the nets between the hub and the
upper slices, so the global placer is kept out of them and they are left to
repair buffers.

Over a slice the only signal layer is M7, which runs north-south, so a net
crosses a slice straight up or down, and a buffer on it can stand only in the
spine, a channel or the strip. Two groups of nets therefore run over the
slices between fixed repeaters instead of up the spine. Each bit of the
configuration chain between the two slices of a column has a repeater beside
its source pin and one beside its load pin, in the strip's top rows under a
lower slice and in the row channel under an upper one, so that it runs
straight over the lower slice. Each ring net has a repeater beside its pin in
the north band, and one in the row channel and one in the strip's top rows,
both in a column of the net's own, 15 um or more from the spine and 1.2 um
from the next net's, west of the spine for the inputs and east of it for the
outputs, so that it runs straight over an upper and a lower slice and reaches
the hub through the strip. The repeaters (BUFx4f) and their nets are kept from the repair,
since a repair buffer on them could stand only in the spine.

The units in the strip are held by their pins, their macros and the slices'
pin clusters, not by placement regions. The one exception is the front end.
Left to the pins, the input and the dispatcher move west together against the
wheel's macros as the cells spread, so their registers are held while the
global placer spreads the cells, the input's in the west half of the strip
beside the wheel and the dispatcher's in the lower half of the hub, in the
order of their initial places, and set free again for repair. The detailed placer keeps every cell
that is not a region's member out of it, repair buffers included, and moves a
cell by at most 27 um, so a region would push a unit's own logic away from its
flops. The floorplan check confirms the west-to-east order of the units.

Pins, bus bits in ascending order along each edge:

==============================================  ========  ==================================
ports                                           edge      span
==============================================  ========  ==================================
``desc_valid``, ``desc_data``, ``desc_ready``   west      8 to 88 um from the south
``report_valid``, ``report_data``,              south     east of the report queue macro
``report_ready``
``clk``, ``rst_n``                              south     6 um at the centre
``scan_en``, ``scan_mode``, ``scan_in``,        south     from 6 um to the wheel macros
``scan_out`` of chains 0 to 11 and 36 to 56
``scan_in``, ``scan_out`` of chains 12 to 35    west      the row channel
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,    north     50 um west of the centre
``tick``
``ring_out_*``                                  north     50 um east of the centre
==============================================  ========  ==================================

The upper slices' chains leave by the west edge because their scan ports are
timed at half the core period in ``func``, like every scan port. From the
south edge their nets would reach about 400 um to the slices' pins, and from
the row channel they reach 140 to 170 um.

Signal pins are on M4 (west and east edges) and M5 (north and south edges),
and top signals route on M2 to M7, with the clock on M4 to M7.

The top's power grid has M1 and M2 rails and M5 and M6 straps (0.12 um every
5.4 um, and 0.288 um every 5.4 um) in the cell rows. Over the whole die it has
M7 straps of 0.544 um every 10.8 um, which land on the slices' M6 supply pins,
M8 straps of 1.6 um every 16 um, and M9 straps of 1.6 um every 8 um for each
rail. The fakeram supply bars on M4 are taken by the M5 straps that cross the
macros. The grid is fed at the chip's bumps, one for each rail every 50 um,
and every 16 um pad covers two M9 straps of its rail. Vias between M6 and M7
are cut at a pitch of 0.078 um and between M8 and M9 at 0.114 um, since the
generator's default spacing breaks the kit's rules there.

For the static drop, each fakeram counts at its full-load power, 3 mW for a
256x128 and 1.5 mW for a 256x64. The kit's fakeram views give about 2.9 mW
from the clock pin alone at 1.06 GHz, so sign-off reads a copy of them with
energy and leakage set to zero, and the full-load figure is added to each
macro on its own.

Top clock tree
--------------

``clk`` enters at the south centre. The tree builder builds the tree of the
top's own registers and clock gates, with the five fakerams and the four
slices taken off it first. Each fakeram is then hung on the tree net that
reaches it about 30 ps ahead of the registers' mean at SS, as in the slice.

Each slice takes the clock through a buffer of its own beside the clock port,
which drives the slice's clock pin over a repeated wire. The slice's own tree
adds its insertion delay. The slice's timing views are written from its
routed database, and each carries the mean clock latency of the slice's
registers at its corner as a comment (333.1 ps at SS, 250.3 ps at TT and
203.2 ps at FF for slice run 31). The flow balances to that mean rather than
to ``max_clock_tree_path``, which is the latest register, and stops on a
view without it. The root of the top's register tree is then delayed by a
chain of buffers until the latest slice's registers meet the top registers'
mean, and each earlier slice gets a chain of its own ahead of its feed
buffer. Every port budget of a slice counts from the mean arrival at both
levels, so this balance is what the budgets of the slice ports assume.

The figures below come from the tree as built, with placement parasitics, on
the views of slice run 31 (top run 23). Slice registers are the clock pin
plus the view's mean.

==========  ====================  ====================
corner      top registers         slices against top mean
==========  ====================  ====================
SS          502.2 to 684.0 ps     -4.9 to +2.1 ps
FF          284.2 to 417.4 ps     +12.7 to +21.6 ps
==========  ====================  ====================

The top's registers spread over 182 ps at SS, against 68.7 ps in top run 8.
The late groups are four of the merger's ``event_input[2]`` capture flops in
the row channel and the gated groups of ``event_buffer[1]``.
``ring_clk`` enters at the north edge and clocks
only the ring node at the hub, whose tree is built on its own.
