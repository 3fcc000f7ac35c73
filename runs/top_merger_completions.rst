Merger: completions from the slices
===================================

In top run 43 (clock tree stage, placement estimates after the stage's
repair) the worst setup paths at SS start at a slice's completion port and
end in the merger:

.. code-block:: text

   1   25.5   99.4  524.5  772.1 v u_slice2/done_tag[7] (qee_slice)
   1   46.7   27.5   80.0  852.1 v wire18830/Y (BUFx16f_ASAP7_75t_L)
   2   12.3   31.4  228.3 1080.4 v place17007/Y (BUFx12f_ASAP7_75t_L)
   5    3.4   29.5   69.3 1149.7 ^ _50164_/Y (XOR2x2_ASAP7_75t_L)
   ...
   1    0.7   20.6   41.8 1492.0 ^ _76603_/Y (AND5x1_ASAP7_75t_L)
                20.6    0.0 1492.0 ^ u_merger.probe_slot$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          -112.3   slack (VIOLATED)

The same start reaches ``choose[1]``, ``choose[2]`` and ``choose[3]`` at
-96.7, -90.4 and -86.0 ps. The completion leaves the slice 524 ps after the
slice's clock pin, and the wire along the spine takes about 308 ps, which
leaves about 300 ps for logic. Eleven cells followed the wire: the compare of
the arriving tags with the four window entries, the first-due pick, the
choice for each way the head could move, and the probe slot, which was set
only when that choice was empty.

Change
------

The release stage's choice of event is no longer a register. It is the
first due flag of two registered sets for the head entry and the one after
it (``due_ahead`` and ``due_arrived``):

- ``due_ahead`` holds the flags already in the reorder buffer, worked out in
  the cycle before from the buffer and that cycle's release, as the old
  choice was, but without the arriving completions;
- ``due_arrived`` is the compare of the arriving completions with the tags of
  the next cycle's head and next entries, which are picked from the head
  pointer by that cycle's retirements. A completion meets the tag compare and
  the OR over the 12 tokens, and nothing else, before this register.

The probe slot is now set from ``due_ahead`` alone. When ``due_arrived`` shows
a hit event due in the probe's cycle, the hit event is sent and the probe
waits (``probe_send``), as it did before. No hit event is delayed, so the
merger's pipeline and the latency bound of 12 edges stay as the
specification gives them (Specification of the quota enforcement engine,
sections Pipeline, Dispatcher and Merger and report output).

Stand-alone synthesis
---------------------

``qee_merger`` was synthesized alone, before and after, with the flow's
synthesis script and its settings (SS libraries of both Vt, the same
do-not-use list, ABC target 600 ps), and timed in OpenSTA at SS with an
ideal clock of 943 ps, 28 ps of setup uncertainty, no wires, every input at
the clock edge and driven by ``BUFx4_ASAP7_75t_R``. The figures are
estimates. A cone's cells are counted from the input port to the flop, the
port's buffer and the synchronous reset's gate included.

==============================================================  =====================  =====================
item                                                            before (1b49e7f)       after
==============================================================  =====================  =====================
cells                                                           19,018                 18,492
cell area                                                       3,020.4 um2            2,980.3 um2
flops                                                           5,749                  5,753
``done_*`` to ``probe_slot``                                    483.1 ps, 15 cells     not reached
``done_*`` to ``choose[1]``, ``choose[2]``, ``choose[3]``       446.5, 445.0, 459.7    not a register
``done_*`` to ``due_arrived``                                   --                     237.5 ps, 9 cells
``done_*`` to the slot decode (``done_hit``, ``done_flag``)     377.6 ps, 11 cells     359.0 ps, 10 cells
``done_*`` to ``freed``                                         221.4 ps               222.6 ps
worst path between registers                                    668.5 ps               682.4 ps
worst path into ``release_event``                               655.9 ps               678.5 ps
event-lane capture into ``release_event``                       541.5 ps               566.7 ps
worst path into ``release_valid``                               479.3 ps               449.2 ps
==============================================================  =====================  =====================

The worst register path now runs from ``release_sequence`` into
``due_arrived``, through the retirement that picks the next cycle's entries.
The mapper builds the compare into ``due_arrived`` with seven cells after the
port's buffer and inverter, not the four that the RTL's cone needs at
least, since the cone meets its 600 ps target either way. The slot decodes,
which the change leaves as they were, are now the deepest cones from the
completion ports. In top run 43 none of them is among the 60 worst
endpoints of the core clock, which reach 11 ps of slack. The event data into ``release_event`` is about 23 ps
later, because the choice now settles behind its two registers.

Benches
-------

The sign-off bench check of the top passes its 12 runs (16 of 16 items,
116 s on two cores), with ``desc_per_kcycle`` at 1000 and
``report_latency_max`` at 9, as before. The data-path unit bench passes,
and its report is the same line for line as on 1b49e7f (largest latency with
``report_ready`` high 13 edges to the transfer, 547 events above 12, none
above 13; 180,204 hit and 2,069 inactivity events).

The merger's ports behave as before, cycle for cycle. A copy of the data-path
unit bench, kept outside the repository, ran the merger of 1b49e7f beside the
new one on the same inputs and compared ``release_valid``, ``release_event``
(while valid), ``slice_release``, ``rob_retire`` and ``probe_event_sent`` at
every edge after reset. They were equal over the whole bench, more than
400,000 cycles. With the probe slot set without the held flags, the same
comparison stops at cycle 44,558 on a different ``release_event``.

Five changes of the new logic were made by hand, each in a copy of the RTL,
and the bench check fails on every one:

========================================================  =================  ==========================================
change                                                    first failing run  first error
========================================================  =================  ==========================================
``probe_send`` as ``probe_slot`` alone                    ``workload``       hit event of sequence 10251 seen for 10040
``probe_slot`` set without looking at ``due_ahead_next``  ``backpressure``   hit event of rule 2836 seen for rule 1812
``window_head`` held at ``head``                          ``workload``       empty hit event seen for sequence 1765
a head split no longer keeps lane 1 in ``due_ahead``      ``banks``          empty hit event seen for sequence 1
``due_arrived`` set by completions without an event       ``workload``       empty hit event seen for sequence 1765
========================================================  =================  ==========================================

The top's mutant check ran once, on the final RTL, with its default cores::

   PASS  mutants      2 of 2 items passed, 710 s

It catches 28 of 30 mutants over all modules (93%) and 15 of 20 in control
logic (75%). The survivors are 23, 25, 90, 99, 100, 104 and 109, the same
changes in the dispatcher, the configuration block and bank 1 of slice 2
that the verification manual lists (Verification of the quota enforcement
engine, section Mutants). Six mutants fall in the merger, none of them in the
changed lines, and all six are caught.

Not run
-------

The top's flow was not run on the change, so no placed timing of the new
paths exists yet. Equivalence, gate-level simulation and coverage were not
run.
