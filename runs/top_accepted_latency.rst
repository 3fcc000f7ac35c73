Top: accepted descriptors refused for an entry or for room
==========================================================

The dispatcher pops the head descriptor only while the reorder buffer has a
free entry and the report queue keeps room for two events for every
descriptor in flight. Before b2ea2c2 nothing cleared ``desc_ready`` ahead of
either refusal, so a descriptor already accepted could wait in the input
queue for them, outside the latency argument of the Specification of the
quota enforcement engine (section Dispatcher, Latency bound), which covers
refusals on V, W and the places of a slice only.

The case: 17 descriptors with two events each are taken while
``report_ready`` is low, and their 34 events wait in the report queue. From
the rise at edge R, one descriptor a cycle: E with one event, 16 without
events, then D with one event. While the queue drains, a read has priority
over a release, so E's event stays in its reorder-buffer entry at the head,
the 15 entries behind it cannot retire past it, and the buffer is full from
R+16. D, accepted at R+17, waited in the input queue until the drain ended
and its event was taken at R+44, 27 edges after acceptance and 10 after E's,
with the output idle between. The bound was max(t_acc + 13, t_prev + 1) =
R+35.

Fix
---

Two registered stops join the dispatcher's others (b2ea2c2). The entry stop
is raised while 13 or more reorder-buffer entries are in use after the
cycle, and the room stop while the report queue's room after the cycle is
under 12 words. Being registered, they clear the input's ready flop a cycle
later than the count that raised them, so one more descriptor may be popped
besides the two that the input queue can hold. 13 entries leave one for each
of those three. 12 words leave two for each, one for a wheel credit, one for
a probe event counted in the queue and as a credit in the cycle after its
release, and one for the head entry's first event, counted in the queue and
in flight until its entry retires. The specification (Dispatcher, Stop and
Latency bound) and the interface manual (Throughput) say so.

Results
-------

The top bench's sequence ``entry_stop`` (d7e7a37, end of the run
``backpressure``) plays the case above and three more rounds, the last with
the report queue near its room limit. On the RTL of fedd0b6 the run stops at
its first round::

    latency: sequence 3266 lane 0 accepted at 71142 taken at 71169, 9 edges past max(t_acc + 13, t_prev + 1, t_low + 4)

With the stops, all twelve runs of the bench pass (seed list of the bench
entry), and ``desc_ready`` falls 15 edges after R in the first three rounds.
The rates that the interface manual quotes are unchanged: the workload window
takes 8,192 descriptors in 8,192 cycles, and ``slices`` 960 descriptors in
1,214 cycles.

The data-path unit bench (tests/unit/datapath, default seed) passes on both
RTLs. Its largest wait of a request in the skid and bank queues shows the
refusals that the stops now prevent:

================================  ==================  ==================
phase                             fedd0b6             b2ea2c2
================================  ==================  ==================
report_ready random               15 cycles, 695.3    3 cycles, 695.7
report_ready low for long         454 cycles, 561.1   2 cycles, 555.5
report_ready single pulses        59 cycles, 113.2    2 cycles, 106.8
queue drains as events arrive     28 cycles, 257.9    2 cycles, 259.6
uniform, few events               2 cycles, 1,000.0   2 cycles, 1,000.0
================================  ==================  ==================

The second figure is descriptors a kilocycle. The unit bench bounds the wait
only in phases with ``report_ready`` held high, and not in these four, so it
did not fail on the RTL before.

Not checked
-----------

Rounds 2 to 4 of ``entry_stop`` have run only on the mended RTL, since the
bench stops at its first error, so it is not known whether each alone breaks
the bound on fedd0b6. The fourth round relies on the wheel's inactivity
events to fill the queue to 224 words, and fails its own check if the input
never stops before R. The top's layout with the stops is top run 67
(runs/top_three_faults.rst).
