Dispatcher: the slice's event lane in the latency bound
=======================================================

The bench run ``event_lane`` failed on the RTL of 37450e3:

.. code-block:: text

   ERROR cycle 114732: latency: sequence 255 accepted at 114718 taken at 114732, previous event taken at 113433
   BENCH FAIL

Three descriptors with both references on bank 2 of slice 2 and no events
built a backlog, so the fourth, with an event on lane 1 only, waited two
cycles in the skid queue and its lane 1 two more in the bank queue, the whole
budget of four. The next descriptor's requests to banks 0 and 1 waited
nowhere and compared a cycle ahead of that lane. Their two events took the
slice's event lane first, and the lane-1 event followed a cycle late, while
the merger held both of them behind it and the output stood idle. It was
loaded 13 edges after acceptance.

Model
-----

The admission model now follows the slices' event lanes (events of one
compare cycle oldest first, one sent a cycle), the merger's release in
descriptor order with one event load a cycle, and, in its runs with slice
places, the limit of 12 places a slice. An event's wait counts only when the
output loaded nothing in the two cycles before it, which is the second term
of the interface's bound. A new exhaustive search starts from backlogs of up
to three descriptors on one bank and tries every pattern of two descriptors
and two idle cycles over the slice's three banks, with and without an event
on each reference.

On the rule of 37450e3 that search finds a wait of 5, and so does a second
pattern with no skid waiting. A fresh descriptor at V of 3 leaves its lane 0
two cycles in the queue of bank A, with its lane 1 on bank B of the same
slice. Behind an older event of bank A, that lane 1 and the next
descriptor's two events on banks B and C take the event lane first, and lane
0's event is loaded 13 edges after acceptance.

Fix
---

``qee_dispatch`` now holds a slice for one cycle after either pop, and
refuses in that cycle a descriptor whose references name two different banks
of the slice. Its requests then compare with the waiting request or after
it, and the event lane takes them oldest first. The hold is set by:

- a pop of a held descriptor that names one bank twice at V of 2 and was not
  refused on arrival in the cycle before, so that it has waited two cycles;
- a pop of a fresh descriptor at V of 3 whose other reference is on another
  bank of the same slice.

The hold is a flag of each slice (``split``), registered with the slice's
room flags from the head's decode, each bank's flags for V of 2 and 3, and a
flop that marks a head refused on arrival (``second_chance``). A descriptor
with both references on one slice picks ``room2`` or ``split`` with its
same-bank bit, both flops, so the pop decision gains no depth. Each bank's
per-candidate next state is unchanged.

Two other rules passed or failed on the model first:

- Refusing the held descriptor itself at V of 2 once it had waited two
  cycles failed. Drain bubbles keep V at 2 for several cycles, and the
  descriptor and the one behind it in the skid queue then overran the
  budget: a wait of 5 in the search over two banks when only a fresh
  descriptor may pop there, and of 6 on one bank with new and hot rules when
  one cycle of waiting is also allowed.
- Refusing the exception at V of 3 when the other reference is on the same
  slice, in place of the hold after it, passed every search and run, but
  refused 22, 75 and 12 pops a million on the three uniform mixes, against
  5, 22 and 5 with the hold.

Results
-------

Model, 16 entries, an event on a quarter of the random requests (the largest
wait, or refused pops a million on the uniform mixes):

=========================================================  ==========  ==========
model                                                      37450e3     with hold
=========================================================  ==========  ==========
every pattern, two banks                                   4           4
every pattern, one slice, after backlogs on one bank       5           4
one bank, new and hot rules, 2% bubble requests            4           4
one slice, new rules, 2% bubble requests                   4           4
one slice, backlogs on one bank, then pairs                5           4
three banks, new and hot rules, idle cycles, bubbles       4           4
uniform, two references, refused pops                      5           5
uniform, 1% bubble requests, refused pops                  18          22
uniform, 80% two references, refused pops                  5           5
two banks of one slice, hot rules, slice places            4           4
one slice, new rules, slice places (not judged)            6           6
=========================================================  ==========  ==========

The model's lines for the new rule::

   exhaustive, 0 to 3 descriptors on bank A, then 2 descriptors and 2 idle cycles over the slice's three banks, events: largest wait 4 cycles (725274 states, 84 s)
   uniform over 12 banks, two references: 1000000 cycles, largest wait 3, of an event 3, 5 refused pops, desc_ready low in 16 cycles (11 for W), ...
   PASS: no request or event waits more than 4 cycles

and for the rule of 37450e3 (``--previous-rule``)::

   exhaustive, 0 to 3 descriptors on bank A, then 2 descriptors and 2 idle cycles over the slice's three banks, events: largest wait 5 cycles (724433 states, 86 s)
   FAIL: a request or an event waits more than 4 cycles or a limit is passed

The bench run ``event_lane`` was made cheaper to keep the bench near its
budget of 40 s. Each rule with limits gives two events, its threshold
crossing and then its quota crossing, and the rounds wait for an idle engine
without the ring traffic of a drain. Its 32 rounds are the 24 of the
lane-1 pattern with two or three backlog descriptors and one or two
descriptors after it, and 8 of the fresh descriptor at V of 3. It now runs
23,910 cycles, against 136,848 for the 72 rounds before.

The run fails on the dispatcher of 37450e3, and on the new one without the
hold after a fresh descriptor at V of 3::

   ERROR cycle 12505: latency: sequence 79 accepted at 12491 taken at 12505, previous event taken at 11630
   ERROR cycle 20595: latency: sequence 138 accepted at 20581 taken at 20595, previous event taken at 20592

Benches, the sign-off bench check (``--only lock,design,bench``) and the
mutant check of the top pinned to two cores:

==================================  ==================  ==================
bench                               37450e3             with hold
==================================  ==================  ==================
``event_lane``, 72 rounds           fails, 13 edges     --
``event_lane``, 32 rounds           fails, 13 edges     passes
top bench                           11 of 11 runs       12 of 12 runs
``desc_per_kcycle``                 1000                1000
``report_latency_max``              9                   9
simulated cycles, all runs          408,700             432,575
simulation time, all runs           37.0 s              33.7 s
control unit benches                --                  6 of 6 pass
top mutants, all modules            27 of 30 (90%)      27 of 30 (90%)
top mutants, control logic          15 of 20 (75%)      15 of 20 (75%)
==================================  ==================  ==================

The figures for 37450e3 other than ``event_lane`` are those that the
verification manual records for it (Verification of the quota enforcement
engine, sections Runs and Mutants). The workload's window took 8,192 descriptors in 8,192 cycles with no
stall. The top's survivors are the same eight as before (23, 25, 31, 90, 99,
100, 104, 109), and no drawn mutant falls in the new logic. The bench's runs
are listed in ``design.json``, which the sign-off command reads, as well as
in ``tb/bench.json``.

Not run
-------

No synthesis or placement of the top was run, so the dispatcher's timing
with the new terms is not measured. The new terms come from flops and are
picked like the room flags, and the per-candidate state of each bank is as
before. The repository holds no equivalence proof script of the dispatcher,
and the change alters its behaviour on purpose, so no proof was run.
Coverage and the gate-level benches were not run. The slice's bench and
mutants were not rerun, since no slice RTL changed. The model's random runs
use one seed.

Open
----

The model's run with slice places on one slice with new rules, which the
specification reports and does not judge, waits up to 6 cycles with this
rule and with the rule before it, because the limit of 12 places then
refuses pops for up to three cycles in a row. A limit of 16 brings it within
the bound in the model, and 14 does not. No run of the bench's list has that
traffic. The run ``slice_places`` of the bench, outside its list, takes four
rounds of limits on a quarter of slice 2's rules and two passes over all its
rules in random order, one descriptor a cycle. It fails in its second round
in the same place on the new RTL and on that of 37450e3::

   ERROR cycle 110242: latency: sequence 915 accepted at 110228 taken at 110242, previous event taken at 110235

With the bench's default seed (``tb/run.sh +test=slice_places``) it fails
at sequence 432, accepted at cycle 55426 and taken at 55440. The run is
listed in ``signoff/pending``.
