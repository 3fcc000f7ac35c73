Write-buffer depth for the latency bound
========================================

The bench run ``test=banks`` (every reference on one bank) loaded sequence
410's event 25 edges after acceptance, against the bound of 12 cycles. Each
hit on a rule that is not forwarded costs its bank a macro read and, later, a
macro write from the write buffer, so the bank sustains one such hit in two
cycles. The virtual depth V charges only the read. The buffer filled, the
bank raised ``bank_hold`` and the dispatcher refused every descriptor that
named the bank for as long as the hold lasted, so descriptors that were
already accepted waited far beyond the four cycles that the bound leaves.

Because ``desc_ready`` comes from a flop, one descriptor is always accepted
after the dispatcher learns of a risk. A rule that holds the bound in every
pattern must therefore stop ``desc_ready`` early, on the dispatcher's own count
of each bank's write demand, before any bank could be overfilled by the two
descriptors that can still arrive.

Rule
----

The rule was worked out on a cycle model of the dispatcher, the input queue,
the bank queues and pipelines and the write buffers with merging, and is now
on the main line with 16-entry write buffers.

- The dispatcher keeps W for each bank, an upper bound on the buffer entries
  that the bank will need. Every request and every granted probe or
  configuration bubble adds one. A slot without a macro read (an empty cycle,
  a drain bubble, or a hit on one of the two rules just before it) takes one
  away while W is above the filled slots among the three before it.
- The bank reports its own demand (``write_demand``), which the dispatcher
  sees two cycles late and brings up to date with the slots taken since. W
  takes the smaller bound.
- A descriptor is popped when V allows it as before and W plus its
  references to the bank is at most 16. ``desc_ready`` is cleared while any
  bank has W plus this cycle's places above 12, so the two descriptors that
  can still be queued always fit.
- A drain bubble follows the lanes while W is 9 or more. Probes and
  configuration accesses issue only in their own bubbles, at most one in
  seven cycles a bank. ``bank_hold`` is gone, and the bank's issue hold at
  16 stays as a backstop that never fires.

Model, 1,000,000 cycles a uniform case (``tests/cases/admission_model.py``,
5.5 minutes):

================================================  ==========  ==================
case                                              worst wait  desc_ready low
================================================  ==========  ==================
exhaustive, 3 descriptors, 2 bubbles, two banks   4           --
one bank, fresh and hot rules                     4           74,082 of 100,000
one slice, fresh rules                            4           39,989 of 100,000
uniform, two references                           4           16 a million
uniform, two references, 1% bubble requests       3           37 a million
uniform, 80% two references                       4           4 a million
================================================  ==========  ==================

Cycles with ``desc_ready`` low for W alone, per million uniform cycles (two
references, with 1% bubble requests, 80% two references): 16 entries 8, 17
and 0; 14 entries 33, 127 and 5; 12 entries 380, 576 and 122. With 8 entries
every rule tried lowers ``desc_ready`` in 0.2 to 0.4% of uniform cycles, which
takes the workload figure below 1000 descriptors a kilocycle. With the stop
removed (``--high 16``) one-bank traffic waits up to 8 cycles, and with the
stop at 13 every run still passes, so the margin of 12 rests on the
two-descriptor argument. The write-buffer overflow assertion fired once in a
bench with the issue hold removed and an emulated top that admits 24 places.

Timing of the 16-entry buffer
-----------------------------

Built as first written, with the buffer's compares made in the issue cycle,
the placed slice missed by 140 ps at 61.7% of the old outline. The worst
paths ran from the issue register through the 16-entry lookup and drain
select into the counter macro's write data (-140.0 ps), into ``buffer_word``
(-138.7 ps) and through the issue hold into the bank queue's count
(-133.1 ps). The fix went in four steps, each read from the placed paths of
the run before it (slice runs 15 to 18 of the runs table):

#. Each buffer entry keeps its rule compared with the rules of I, A, S and C
   in flops, made a cycle ahead. Only the compare with the next rule of I is
   new. The others shift with the rules from stage to stage. The bank's own
   compares of I with A and S are registered like the one with C that was
   there, and the drain choice is made from the next cycle's state into a
   one-hot register. Run 15 then missed by 44.9 ps, from a valid bit
   through two 16-entry carry chains (the lowest free entry and the lowest
   drain candidate, both written as ``x & (~x + 1)``) into the drain choice.
#. Both lowest-entry choices became one OR reduction an entry. Run 16 read
   worse (-68.1 ps), because the same path now showed the count of entries
   in use, summed over the valid bits as 16 chained adds, in front of the
   issue hold.
#. The count became a register, kept up by the write and drain of each
   cycle. The issue hold takes the settled count from flops and lets the
   access in I and the drain only pick one of three thresholds. Run 17:
   -21.8 ps, from a limits macro through the idle compare into
   ``probe_rearm_tick``, and from ``issue_op`` through the counter-access
   decode into the drain choice.
#. The ticks since the last hit are registered when S is loaded, so only a
   9-bit compare with the limit's inactivity time follows the macro, and
   the counter-access bit of I is a flop of its own. Run 18: -5.7 ps.

The landing outline (run 19) gives -7.3 ps and TNS -37.5 ps, at the limits
macro of bank 0 through the threshold compare into ``event_data[63]``
(-7.3 ps), the forward select into ``sum_word`` (-3.4 ps) and the count of
entries in use (-2.7 ps)::

    bank_loop[0].u_bank.u_limits.u_macro/rd_out    239.8 ps
    ...
    event_data[63]$_DFF_P_/D                        slack -7.3 ps (VIOLATED)

Cycle behaviour at the slice's ports is unchanged. The registered buffer is
proved equivalent to the 16-entry buffer that compares in the issue cycle by
induction in Yosys (``sat -tempinduct``, 16 entries, the stage rules driven
as the bank drives them). The proof asserts equal outputs, equal entries,
each registered compare equal to the compare that it replaces, and distinct
rules in the valid entries. It assumes that no new rule is written into a
full buffer, which the write-buffer overflow assertion checks in every bench
run, and passes at an induction length of 5 (41 minutes). A copy with the S
stage left out of the drain choice fails it in the base case at six steps.
The bank's registered compares, idle time and counter-access bit have no
proof. The unit benches and both benches pass on the final RTL.

Slice outline
-------------

The slice grows from 135.648 x 190.08 um to 147.744 x 206.82 um (1.3999:1),
and its core from 25,637.5 to 30,396.9 um2. Run 18, at 146.016 x 204.39 um,
placed at 52.14%, but sign-off's target rounds the finished slice's
utilization to 53%, and the clock tree stage added 1.70 points to the old
slice (run 12), about 0.06 um2 a flop. The outline of run 19 places at 51.34%
and should finish near 53.5%. The macros keep their plan: two columns from
the north edge, bank 2 below bank 0, bank channels of 40.4 um and a south
strip of 37.7 um. The placement picture shows the logic in the bank channels
and east of the lowest row, next to the pins. The 10,918 scan flops need 12
chains of at most 1,000, so the slice has 12 chains (909 or 910 flops) and the
top 56.

Results
-------

===========================  ============  ==============  ==============
slice                        main line     16-entry, as    16-entry,
                             (run 11)      first built     landed (run 19)
===========================  ============  ==============  ==============
synthesized cells            31,317        41,209          39,411
flops                        7,313         10,610          10,918
placed cells                 32,300        44,252          41,254
utilization                  53.13%        61.7%           51.34%
placed WNS at SS             -6.4 ps       -140.0 ps       -7.3 ps
placed TNS at SS             -18.1 ps      -94,381.7 ps    -37.5 ps
hold at FF (ideal clock)     -9.9 ps       -10.0 ps        -9.9 ps
===========================  ============  ==============  ==============

The top was placed on the views of run 19 (top runs 9 to 11). The
dispatcher's W sits behind the pop decision and behind the bubble requests
that the merger registers from the slices, and the first placement missed by
339.4 ps, from the skid queue's valid flop through the pop into each bank's
W flops. Each bank's next state is now worked out for a pop and for none
(run 10), and then also with and without a bubble request (run 11), and the pop
and the request pick one at the flops. Both changes are proved equivalent to
the dispatcher as first built (Yosys ``equiv_simple`` and ``equiv_induct``,
1,095 of 1,095 equivalence cells at ``BANKS`` of 3 and 1,615 of 1,615 at 5; a
copy whose stop ignores the pop leaves 12 unproven). Run 11 still misses by
148.0 ps::

    u_input.skid_valid0$_SDFF_PN0_/QN            73.7 ps
    ... head rule decode of the 12 banks          452.9 ps
    ... sums of W
    u_dispatch.bank_state[9].fits2$_SDFF_PN1_/D  1022.1 ps   slack -148.0 ps

About 450 ps go to the head's bank decode and its fanout to the 12 banks,
and the rest to the sums of W. The floorplan check passes 93 of 94 items: the
dispatcher's 666 flops settle about 49 um west of the hub, between the wheel
macros, drawn toward the input.

The input register and the skid queue now decode each descriptor's two
references into bank targets, lane validity and the same-bank and
same-slice flags as the descriptor is stored, and hand the head's decode to
the dispatcher (top run 13). The change is proved equivalent to the landed
input and dispatcher at ``BANKS`` of 3 (``equiv_induct``, 7,508 of 7,508
cells, with the new decode flops assumed to start matched to their words; a
copy whose skid head always takes the input register's decode leaves 28
unproven). The run at ``BANKS`` of 5 did not finish. The bench and the
data-path unit bench give the same results as before. Placed WNS improves to
-89.2 ps (TNS -15,631.4 ps); the decode now comes out of the head's select at
about 360 ps, and about 580 ps of W sums still follow it. The next step is to
work out each bank's demand, fits and side-room terms separately for the
skid head and for the input register, and pick them at the flops as the pop
does. Top run 13 was placed without the configuration chain's repeaters,
since the power grid stage then made their nets dont_touch only on the cells
and the timing-driven placement stopped on RSZ-3006 (a buffer before a
dont_touch load); the nets are now dont_touch as well.

=========================  ===============  ================
top                        main line        landed
                           (run 6)          (run 11)
=========================  ===============  ================
placed cells               26,508           40,421
own cells and taps, area   4,725 um2        6,300 um2
placed WNS at SS           -2.3 ps          -148.0 ps
placed TNS at SS           -2.3 ps          -56,779.1 ps
hold at FF (ideal clock)   -9.8 ps          -9.2 ps
=========================  ===============  ================

The bench passes all 11 runs on the landed RTL (``test=banks`` included,
``desc_per_kcycle`` 1000, ``report_latency_max`` 9), the slice's bench
passes, and the unit benches pass (the slice unit bench 15 of 15 at
``BANKS`` of 3, 4 and 5, against 11 of 15 on the old main line).

The mutant checks now run with ``test=banks``. The slice's first run caught
24 of 30 (80%), below the bar of 85%. The ``banks`` run now fills every
bank's buffer in turn, ``slices`` ends with event bursts on one slice, and
the slice's bench key includes ``banks``. The slice then catches 26 of 30
(87%) and 18 of 20 control mutants (90%), and the top 27 of 30 (90%) and 17
of 20 (85%). The top's coverage is 97.7% of lines and 96.7% of branches over
all 11 runs. The survivors are described in the verification manual
(Verification of the quota enforcement engine, section Mutants).

Not checked
-----------

The slice has not been through its clock tree with this RTL, so the
utilization after the tree is an estimate, and the macro clock lead of 30 ps
will cost the write-data paths into the counter macros. The data-path unit
bench's phase with every event on one slice, which it does not check, sees
waits of 7 cycles and latencies of 16 edges, as on the branch where the rule
was first built. That concerns the slice limit of 12, not W. The top misses
its placed target by about 100 ps on the dispatcher's W, and its dispatcher
flops settle west of the hub. With the head's decode registered (top run 13)
the miss is 89.2 ps.
