Slice: order of simultaneous events
===================================

A variant of the bench's ``slices`` run, with three banks of one slice raising
events in one cycle behind queued events, failed on the RTL of commit 43f2732:

.. code-block:: text

   ERROR cycle 27119: latency: sequence 962 accepted at 27105 taken at 27119, previous event taken at 27116
   BENCH FAIL

Sequence 962 had both references on rule 2730 of bank 2, and sequence 963,
accepted one edge later, had its references on banks 0 and 1. Lane 1 of 962
waited a cycle in its bank queue behind lane 0, so it compared in the same
cycle as both references of 963. The slice's event queue wrote simultaneous
events in bank order, and 962's lane-1 event was stored behind 963's two. It
reached the merger two cycles late, while the reorder buffer held 963's
events behind it and the output stood idle, and was loaded 13 edges after
acceptance. The same stimulus with the older event on bank 0 passed.

Fix
---

The event queue (``qee_slice_events``) now writes the events of one compare
cycle oldest first, by ``{tag, lane}``, and puts an inactivity event after the
hit events. The order of each pair of banks is worked out from the tags in
the banks' sum registers, which settle early in the compare cycle, and is
registered with the held events. The places of the stored events are counted
from the registered held bits and that order alone. The slice passes the
banks' completion flags (``done_valid``) to the queue, which marks which
event is a hit. Events of one cycle that already stood in age order keep
their cycles, so the only other change of behaviour is a hit event and an
inactivity event raised together, where the inactivity event now goes last.
The slice unit bench expected bank order, and now expects age order. On the
RTL of 43f2732 it fails its test of event bursts from all banks.

A first version counted the places from the stored bits, as before, and left
the queue's entry data with 5.8 ps of slack at placement (run 27). Counting
from the held bits and subtracting the event sent, which is older than every
stored one, gives the same cycles on every bench and 45.6 ps (run 28).

The event queue was proved equivalent to its previous RTL when its gate
enables were registered (run 11). This change alters its behaviour on
purpose, so that proof no longer covers it, and no new proof was run.

Results
-------

Benches on commit 43f2732 and on the working tree of run 28:

=====================================  ==============  ==============
bench                                  43f2732         fixed
=====================================  ==============  ==============
``slices`` variant, three banks        fails, 13       passes
top bench, 11 runs                     passes          passes
slice bench, 9 runs                    passes          passes
``desc_per_kcycle``                    1000            1000
``report_latency_max``                 9               9
slice unit bench, bank order           15 of 15        --
slice unit bench, age order            14 of 15        15 of 15
data-path and control unit benches     pass            pass
=====================================  ==============  ==============

The slice unit bench ran at ``BANKS`` of 3, 4 and 5, except the age-order
bench on 43f2732, which ran at 3. The top bench of commit e4f4398, whose
``slices`` run has its own rounds of three simultaneous events, also passes
11 of 11 runs with the fixed slice.

Slice placements on four threads (run 23 rebuilt from 43f2732 with the same
figures):

============================  =============  =============  =============
placed, SS                    run 23         run 27         run 28
============================  =============  =============  =============
cells, synthesized            39,413         39,576         39,776
cells, placed                 40,834         40,955         41,543
utilization                   51.58%         51.31%         51.76%
WNS                           -3.1 ps        -18.1 ps       -17.6 ps
TNS                           -15.6 ps       -90.2 ps       -141.7 ps
hold WNS at FF                -9.8 ps        -9.9 ps        -9.9 ps
worst into ``event_data``     -0.7 ps        +0.4 ps        -15.3 ps
worst into queue entries      +117.0 ps      +5.8 ps        +45.6 ps
============================  =============  =============  =============

The worst paths of run 28 are the configuration data into
``probe_rearm_tick`` (-17.6 ps, logic this change does not touch, at -3.0 ps
in run 23) and bank 0's sum word through the quota compare and the event
choice into ``event_data`` (-15.3 ps):

.. code-block:: text

    0.0    0.0 ^ bank_loop[0].u_bank.sum_word[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   53.9  518.3 v _56440_/Y (OR3x2_ASAP7_75t_L)
   38.6  655.0 ^ _57088_/Y (AND3x4_ASAP7_75t_L)
   28.8  683.8 ^ place7911/Y (BUFx12f_ASAP7_75t_L)
  164.7  848.5 ^ _58830_/Y (AO22x2_ASAP7_75t_L)
   46.6  895.1 ^ _58860_/Y (AO21x1_ASAP7_75t_L)
                            -15.3   slack (VIOLATED)

The choice of the first new event keeps its depth: each bank's event is
gated by the others' events ANDed with a registered order bit, where bank
order gated it by the others' events alone. Runs 27 and 28 have the same
logic on this path and differ by 15.7 ps on it, which is the spread of the
placement itself.

Latency beyond this pattern
---------------------------

A set of 72 directed rounds on slice 2, the bench's run ``event_lane``
(started with ``tb/run.sh +test=event_lane``, and not in the bench's list
since it fails), checked
whether the bound holds for neighbouring patterns: up to three descriptors
with both references on bank 2 and no events, then a descriptor with an event
on lane 1 of bank 2 (lane 0 on the same rule, on another rule of bank 2 or
disabled), then one to three descriptors with events on banks 0 and 1, one or
two cycles later. The bench's latency check, counted over all rounds:

=============================  ==========  ==========
rounds                         43f2732     fixed
=============================  ==========  ==========
events over the bound          29          5
longest latency of those       16          13
=============================  ==========  ==========

The five that remain all start with three descriptors on bank 2 and an event
on lane 1 only. That event waits two cycles in the skid queue and two in its
bank queue, which uses the four cycles that the admission rule allows, and
then one on the event lane behind the events of the next descriptor, which
compared a cycle earlier. The admission rule and its model do not count the
event lane, so this stays open. The run stops at the first miss, which on the
fixed RTL with seed 12 is sequence 255, accepted at cycle 114718 and taken at
114732.

Not checked: neither placement was taken through the clock tree or the global
route. Mutants, coverage and the gate-level benches were not run on the new
RTL.
