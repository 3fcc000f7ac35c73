Write-buffer depth for the latency bound
========================================

The bench run ``test=banks`` (every reference on one bank) loads sequence 410's
event 25 edges after acceptance, against the bound of 12 cycles. Each hit on a
rule that is not forwarded costs its bank a macro read and, later, a macro
write from the write buffer, so the bank sustains one such hit in two cycles.
The virtual depth V charges only the read. The buffer fills, the bank raises
``bank_hold`` and the dispatcher refuses every descriptor that names the bank
for as long as the hold lasts, so descriptors that were already accepted wait
far beyond the four cycles that the bound leaves.

Because ``desc_ready`` comes from a flop, one descriptor is always accepted
after the dispatcher learns of a risk. A rule that holds the bound in every
pattern must therefore stop ``desc_ready`` early, on the dispatcher's own count
of each bank's write demand, before any bank could be overfilled by the two
descriptors that can still arrive.

Rule
----

The rule was worked out on a cycle model of the dispatcher, the input queue,
the bank queues and pipelines and the write buffers with merging, and then
built on the branch ``experiment/write-buffer-16`` (RTL, unit benches, the
admission model and the specification text). It is not on the main line.

- The dispatcher keeps W for each bank, an upper bound on the buffer entries
  that the bank will need. Every request and every granted probe or
  configuration bubble adds one. A slot without a macro read (an empty cycle,
  a drain bubble, or a hit on one of the two rules just before it) takes one
  away while W is above the filled slots among the three before it.
- The bank reports its own demand, which the dispatcher sees two cycles late
  and brings up to date with the slots taken since. W takes the smaller bound.
- A descriptor is popped when V allows it as before and W plus its
  references to the bank is at most 16. ``desc_ready`` is cleared while any
  bank has W plus this cycle's places above 12, so the two descriptors that
  can still be queued always fit.
- A drain bubble follows the lanes while W is 9 or more. Probes and
  configuration accesses issue only in their own bubbles, at most one in
  seven cycles a bank. ``bank_hold`` is removed, and the bank's issue hold at
  16 stays as a backstop that never fires.

Results
-------

Model, 1,000,000 cycles a uniform case (``tests/cases/admission_model.py`` on
the branch, 5.5 minutes):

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
takes the workload figure below 1000 descriptors a kilocycle.

On the branch with 16 entries, the bench passes all 11 runs (``test=banks``
included, ``desc_per_kcycle`` 1000, ``report_latency_max`` 9), the slice's
bench passes, and the three unit benches pass (the slice unit bench 15 of 15,
against 11 of 15 on the main line). The write-buffer overflow assertion was
seen to fire once with the issue hold removed.

=========================  ===========  =================
slice                      main line    16-entry branch
=========================  ===========  =================
synthesized cells          31,317       41,209
flops                      7,313        10,610
placed cells               32,240       44,252
utilization, same outline  53.0%        61.7%
placed WNS at SS           -19.4 ps     -140.0 ps
placed TNS at SS           -643.6 ps    -94,381.7 ps
=========================  ===========  =================

The branch's worst placed paths run from the issue register through the
16-entry lookup and drain select into the counter macro's write data
(-140.0 ps), into ``buffer_word`` (-138.7 ps) and through the issue hold into
the bank queue's count (-133.1 ps).

Open
----

The main line keeps 8 entries and ``bank_hold``, so ``test=banks`` still
fails. Before the branch can land, the buffer's compares and drain choice
need to be made a cycle early and registered, and the slice outline has to
grow for 53% utilization (about 12% more area). The top was not placed with
the branch's dispatcher. The model leaves out the bank's own report, which
can only lower W.
