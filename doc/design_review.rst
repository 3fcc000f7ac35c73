Design review
=============

The architecture plan was reviewed against the requirements alone, by
working concrete cases through it step by step and recomputing its budgets.
Each finding below was shown with a failing case. R1 to R11 come from the
first review of the plan, and R12 to R17 from a second review of the plan,
checked against the specification (Specification of the quota enforcement
engine) and the interface manual (Interface of the quota enforcement
engine).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``report_ready`` taken only into a flop. Ready low then high sends
       the held event twice, and ready high then low loses it.
     - high
     - ``report_ready`` drives the load enable of the output register and
       the select of its two-entry skid through a buffer tree. Valid and
       data still come from flops. About 220 ps of the 418 ps left in
       revision B is used.
     - bench run ``backpressure`` (random ready with single-cycle pulses),
       top timing at sign-off with ``report_ready`` at 472 ps
   * - R2
     - Crossing state not forwarded with the counter word. Two hits in a
       row that cross a threshold both report it, and a hit two cycles
       behind a probe overwrites the probe's result and leaves the rule
       without a wheel entry.
     - high
     - The crossing state and the armed bit travel with the counter word on
       every forward path, so a probe and a hit on one rule see each
       other's result.
     - bench runs ``hotspot``, ``banks`` and ``crossings`` (a hit on an
       idle rule of each bank in each of 66 cycles around its probe), bank
       pipeline model
   * - R3
     - Credits returned over a five-cycle loop. Four descriptors naming
       two rules of one bank put an event 13 cycles after acceptance, and
       five credits stall a uniform mix.
     - high
     - The dispatcher keeps a virtual depth for each bank queue and admits
       at a depth of at most two. ``desc_ready`` falls in the cycle after a
       refusal. Eight fixed cycles leave four for all waiting.
     - latency check in every bench run, bench runs ``banks`` and
       ``workload`` (``desc_per_kcycle`` of 1,000), the admission model
   * - R4
     - Every hit read the counter macro, so a run of hits on one rule, or
       on two rules in turn, filled the write buffer and fell to one hit in
       two cycles.
     - high
     - The macro read is skipped when the word is forwarded, and the
       buffer drains in that cycle. The buffer keeps one merged entry for
       each rule.
     - bench runs ``hotspot`` (1,200 hits on one rule, 1,000 on two rules
       in turn) and ``buffers`` (up to three rules of one bank at one
       descriptor a cycle, every event 8 edges after acceptance)
   * - R5
     - The queue bypass loaded a new event at the edge at which the last
       queued event left the macro, so that event was lost or sent late.
     - medium
     - An event bypasses the report queue only when the queue is empty and
       no queue read is in flight.
     - bench run ``backpressure`` (ready rising as the queue empties)
   * - R6
     - Handshake toggles cleared by their own domain's reset only. A core
       reset replays a finished limit write, a core reset in mid-access
       reads as a completion, and a ring reset makes the core serve reset
       data.
     - high
     - Toggles, their copies and the held data are cleared by either
       reset, each reset crosses through a synchronizer that is
       synchronous on assertion, and an outstanding access is refused.
     - bench runs ``reset_core`` and ``reset_ring``, ring handshake model,
       clock-domain crossing check of the top
   * - R7
     - With ``report_ready`` low and every rule expiring, the wheel filled
       the 256-word report queue in about 15 ticks and dropped events.
     - high
     - The wheel takes a queue credit for each probe and holds its slot
       pointer while fewer than 16 words are free, then catches up.
     - bench run ``backpressure`` (ready low for 4,000 cycles)
   * - R8
     - An 8-bit tick difference read a probe displaced by one revolution
       as current, a limit rewrite armed a rule twice, and 5 banks of rules
       exceed the 4,096 wheel entries.
     - high
     - Tick count and last-hit tick are 9 bits, the armed bit keeps one
       entry a rule, the configuration refuses an inactivity enable beyond
       4,096 rules, and the lateness of a displaced probe is bounded.
     - bench runs ``wheel`` and ``crossings``. The refusal binds only with
       ``BANKS`` = 5 and is not run.
   * - R9
     - ``rst_n`` falling just after an edge left ``desc_ready`` high until
       the next edge, so a descriptor was accepted into logic in reset.
     - medium
     - ``desc_ready`` is ANDed after its flop with the core reset
       synchronizer's output.
     - bench run ``reset_core`` (reset at four clock phases, and a release
       with ``scan_mode`` high)
   * - R10
     - Fed at one point for each 50 um bump, the top grid drops an
       estimated 1.9 to 2.0% against its 1.5% share.
     - medium
     - Each bump feeds the M9 straps under its 16 um pad, which brings the
       estimate to about 1.0% in the top and 0.2% in the slice.
     - static IR drop at sign-off of the slice and the top, and the sum of
       the two levels
   * - R11
     - ``BANKS`` chosen from the synthesized count, although the target
       counts placed cells. Hold buffers on 1,104 macro inputs could grow a
       26,000-cell slice to 31,500 cells and 55 to 57% utilization.
     - medium
     - ``BANKS`` is chosen against the estimated placed count and confirmed
       at the first routed run. Macro clock pins are hung early, and hold
       buffers are counted in every run. The 16-entry write buffers that the
       latency bound needs (R15) take a three-bank slice from 32,300 to
       about 41,000 placed cells. ``BANKS`` stays at 3, the least that is
       accepted, and the slice outline grows to keep its utilization.
     - cell counts at synthesis, placement and routing of each level in the
       run table
   * - R12
     - Nothing limited the events waiting in a slice, so its event FIFO
       could overflow and hang the merger.
     - high
     - The dispatcher holds each slice at 16 outstanding requests and
       events, and the merger keeps 16 event places for each slice. A
       request keeps its place from the cycle after its pop until its
       completion reaches the dispatcher, seven cycles when it does not
       wait, so two references a cycle to one slice need 14 places, and the
       limit of 16 leaves room for events on their way to the merger. At
       the top the limit costs throughput but not the bound: with three
       rules a bank on two banks of one slice, 960 descriptors take 1,052
       cycles within the latency check. Open: with an event on 30% or more
       of one slice's references, the slice's event lane (one event a
       cycle) falls behind and an event can wait past the bound at every
       limit (bench run ``slice_events``, kept out of the bench's list).
     - bench runs ``slices`` (both references on two banks of one slice),
       ``backpressure`` and ``workload``
   * - R13
     - The first hit after an inactivity report re-armed the rule, so a
       burst of such hits flooded the wheel with insertions.
     - medium
     - The wheel entry is kept after an inactivity report and hits never
       touch the wheel.
     - bench run ``crossings`` (idle rule hit and idle again), bank
       pipeline model
   * - R14
     - A ring reset alone cleared the request toggle, and the running core
       read the change as a new request and repeated the last access.
     - high
     - Reset crossings are synchronous on assertion, and the request
       toggle takes one stage more into the core than the ring reset. The
       response toggle, the clearing of held data and a service that
       outlives a ring reset need the same care (Protocol models, section
       Findings).
     - bench run ``reset_ring``, ring handshake model
   * - R15
     - Probes, configuration accesses and drains took bank cycles that the
       admission rule did not see, so a busy bank reached 13 cycles of
       latency.
     - high
     - Such cycles are granted by the dispatcher as bubbles, at most one in
       two cycles, and counted in the virtual depth. Bubbles alone let hits
       on many rules of one bank fill the write buffer, and a hold on a full
       buffer made a descriptor that waited behind it exceed 12 cycles (25
       edges). The dispatcher therefore also keeps an upper bound on each
       bank's write-buffer demand, sends drain bubbles, and lowers
       ``desc_ready`` while a bank has room only for the descriptors that
       may still arrive, so no accepted descriptor is refused for it and the
       bank never holds issue. The buffer has 16 entries, the least at which
       this stop costs only a few cycles a million on a uniform mix (runs,
       Write-buffer depth for the latency bound).
     - bench runs ``banks`` (16 rules of one bank) and ``hotspot`` (a
       counter read during a one-bank burst), the admission model, the
       write-buffer overflow assertion
   * - R16
     - A counter clear also cleared the last-hit tick, armed and
       inactivity-reported bits, so the wheel lost track of the rule.
     - medium
     - A clear keeps those three fields.
     - bench runs ``ring`` (clears racing hits) and ``crossings`` (the clear
       of an armed, reported rule), bank pipeline model
   * - R17
     - One hit can cross threshold and quota, but one event a reference
       was provided for.
     - medium
     - The kind field is a mask, and one event carries both bits.
     - bench run ``banks`` (one hit past both limits), bank pipeline model

The forwarded 48-bit add (about 785 of 943 ps), the revision-B descriptor
input path (about 100 of 277 ps), an unbuffered 260 um M7 run over a lower
slice (about 110 ps), the slice's pin count, both outlines, the scan chain
count and the skid FIFO depth were checked and found within budget. These
figures are estimates.
