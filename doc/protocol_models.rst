Protocol models
===============

Two Murphi models check the protocols whose ordering and replay rules are a
main job of the engine. ``model/ring_handshake.m`` holds the configuration
handshake between the ring node on ``ring_clk`` and the core on ``clk``.
``model/bank_pipeline.m`` holds the bank pipeline, which reads a rule's
counter word and writes it back four cycles later. Rumur explores every
reachable state of each at the smallest size at which requests collide. A
message that a state does not expect, a broken property, a read of data that
the model has marked dead, or a cover that is never reached fails the run.

``make model`` generates, compiles and runs the verifiers with two threads
and writes their logs to ``build/model``. The rules are in
``model/model.mk``. The Debian package ``rumur`` must be installed, and a
missing tool fails the target. The runs take about five minutes together
and are not part of CI.

Results
-------

===============  =================================  =========  ============  =======
run              size                               states     rules fired   time
===============  =================================  =========  ============  =======
ring_handshake   two accesses, both resets          68,692     460,683       2 s
bank_probes      one rule with probes, limit        786,628    3,487,608     55 s
                 writes, clears and ticks
bank_crossings   two rules with hits and clears,    986,072    10,375,326    228 s
                 threshold and quota
===============  =================================  =========  ============  =======

Times are those of the verifiers on two threads of a 2.0 GHz Xeon, liveness
included. Every run ends with no error and every cover reached.

Ring handshake
--------------

The ring node and the core are two processes. A ring step is one
``ring_clk`` edge and a core step one ``clk`` edge, and the steps interleave
freely, so the result does not rest on the ratio of the clocks. Every flop
of a step takes its next value from the values before the edge.

The model holds the ring node's receive state, the held request (header and
data written beat by beat), the request toggle, its three synchronizer
stages and the core's last-served toggle, the core's copy of the request and
its service, the response toggle with its three stages into the ring node and
the ring node's last-seen copy, the held response, the ring node's captured
response, both reset synchronizers, the crossing copy of each reset in the
other domain, and the core's ready status with its crossing. Both resets are
asserted at any time, take effect at once, and are released through their
synchronizers. A reset is released only after the other domain has acted on
its crossing copy, which is what the minimum reset length of 50 ns provides.
The first stage of each reset crossing may resolve one edge late, as a
metastable flop would, so a toggle that changed after a reset can reach its
own first stage at the same edge as the reset.

Two accesses are sent, each as a header and one data beat standing for the
five beats of a frame, and each is sent again once it has an outcome. The
data of every register names the access that wrote it, or is zero after a
clear.

The properties checked are these:

- no access is served twice;
- an access is served only from the header and data of its own frame,
  received whole;
- an access served is answered with done status, or is dropped by a ring
  reset, or is refused only after a core reset cleared its effect;
- a done status carries the response of the access that it answers;
- the ring node sees no response toggle with no access outstanding, and the
  core sees no request toggle while it serves one that it has not dropped;
- no deadlock: from every state an access can still complete with done
  status and no access left waiting.

Left out are frames for other engines, the ring output buffer and the timing
of response frames on the ring, the opcodes, statuses other than done and
refused, and the configuration chain, whose service is one step of any
length. The clearing sweep after the core reset also takes any number of
steps.

Bank pipeline
-------------

One rule firing is one ``clk`` cycle of a bank (Specification of the quota
enforcement engine, section Bank). The model holds the bank queue, the issue
register I with its registered compares, the macro port of each cycle (the
read for I or a drain), the pipeline registers A, S and C with the forward
select registered in A, the adder, the compare with the reported and armed
bits taken from C, the two-entry write buffer with merge and drain, the
counter and limit macros, the waiting probe and configuration access, and
the wheel entry of the probed rule. A counter saturates at 3.

An abstract counter word for each rule is updated by the rules of the
interface manual (Interface of the quota enforcement engine, sections
Counting a hit, Inactivity and Configuration ring) whenever an operation
reaches C. The model checks the following:

- the word in C, its event bits, the probe's re-arm and the limit write's
  arm equal those of the abstract word, so no update is lost or doubled and
  every crossing is reported exactly once;
- a clear returns the word that the abstract counter held;
- the newest copy of each rule (C, else its buffer entry, else the macro)
  equals the abstract word in every state, and the macro word of a buffered
  rule is never read;
- the armed bit is set exactly while the rule has a wheel entry or a probe
  in flight;
- no deadlock: from every state the bank can empty its queue, pipeline and
  write buffer.

The full model did not finish within ten minutes (over 14 million states),
so it runs in two parts. ``bank_probes`` has hits, probes, limit writes,
counter clears and ticks on one rule, with inactivity time one tick.
``bank_crossings`` has hits of length 1 and 2 on two rules, one of them with
threshold 2 and quota 3, and counter clears of that rule, with no probes,
limit writes or ticks. ``make model`` makes the second part from the first
by setting ``PROBES`` to false.

The queue holds one entry behind I, and two requests can arrive in a cycle.
Left out are these:

- bubbles, because a cycle with no arrival gives the bank the same free
  cycle;
- the bubble request and the hold of issue on a full write buffer, because
  two rules never need more than two entries;
- completion tokens and the event lane;
- uplink volume and packets, which take the same path as the total;
- limit values other than the inactivity enable, and limit and counter
  reads, since a clear returns the word that a read would;
- the wheel's slots, so a probe can come at any time while the rule has an
  entry;
- the initialization sweep.

Findings
--------

Each constant below, set as shown, gives the wording of the specification
or a shorter margin, and the run then fails with the case given. The bank
sequences count cycles from the one in which the first operation is in I. A
request that waits in no queue is in I from edge 3 after its descriptor is
accepted (Specification of the quota enforcement engine, section Pipeline).
The handshake sequences list the edges of both clocks in their order.

========================  ==============  =================================================
constant                  setting         case
========================  ==============  =================================================
``DRAIN_SPARES_HEAD``     false           B1, drain under an early compare
``BITS_AFTER_MERGE``      false           B2, clear behind a crossing; B3, hit behind a probe
``RESPONSE_STAGES``       2               H1, response toggle ahead of the core reset
``SETTLE``                0               H2, cleared response taken; H3, cleared request taken
``SETTLE``                2               H3
``REQUEST_STAGES``        2               H5, request toggle ahead of the ring reset
========================  ==============  =================================================

The specification has no settling time, which is ``SETTLE`` set to 0.

B1, drain under an early compare. The compares of the operation entering I
are made one cycle early against A, S, C and the write buffer, but the drain
of that cycle may remove the very entry that they found. Rules X and Y share
a bank, and a counter read or clear of Y waits for a free cycle.

=====  ==========  ==========  ==========  ==========  ===============================
cycle  I           A           S           C           write buffer, macro port
=====  ==========  ==========  ==========  ==========  ===============================
1      hit Y                                           empty
2      hit X       hit Y                               empty
3      hit X       hit X       hit Y                   X read skipped, nothing to drain
4      hit X       hit X       hit X       hit Y       X read skipped, nothing to drain
5      hit X       hit X       hit X       hit X       Y; X read skipped, Y drained,
                                                       clear of Y compares "buffer"
6      clear Y     hit X       hit X       hit X       X; read of Y skipped
7                  clear Y     hit X       hit X       no entry of Y to forward
=====  ==========  ==========  ==========  ==========  ===============================

The fix is to spare, in every drain, the entry of the operation that enters
I at the same edge as well as that of the operation in I. Clearing the
compare of an entry drained in that cycle works as well. As a test, a hit on
Y is followed by four hits on X in the next four cycles of the same bank,
while a counter read of Y is already waiting. The read must return Y's word
with its hit.

B2, clear behind a crossing. The clear zeroes the reported bits in the adder,
and the compare then takes them back from C. Rule Y has threshold 2.

=====  ==============================  ===========================================
cycle  event                           result
=====  ==============================  ===========================================
1      hit Y (total 1) in I
4      hit Y (total 2) in I
5      counter clear of Y in I         forwarded from S one cycle behind the hit
7      the hit in C, the clear in S    the hit raises threshold reported
8      the clear in C                  threshold reported taken from C stays set
=====  ==============================  ===========================================

After the clear, Y crosses its threshold again with no event. The fix is to
apply an operation's own bit changes after the bits are taken from C: the
clear zeroes threshold and quota reported there. As a test, a counter clear
of Y is issued in the bank cycle right after the hit that crosses Y's
threshold, and Y is then hit past the threshold again. One new threshold
event is expected.

B3, hit behind a probe. The hit clears inactivity reported in the adder, and
the compare takes it back from C. Rule R is armed with inactivity time one
tick.

=====  ================================  =========================================
cycle  event                             result
=====  ================================  =========================================
1      limit write of R in I             arms R, wheel entry
2      hit R in I                        last-hit tick stored
5      probe of R in I
6      hit R in I
7      a tick, the probe in S
8      the probe in C, the hit in S      R idle, inactivity event, bit set
9      the hit in C                      inactivity reported taken from C stays set
=====  ================================  =========================================

R is never reported idle again. The same fix as for B2 applies, so a hit
clears inactivity reported after the bits are taken from C. As a test, a
rule is hit in the bank cycle right after the probe that reports it idle.
Once it has been idle again for its inactivity time, a second inactivity
event is expected.

B4, merge and drain at one edge. The specification does not say which wins
when C merges into the entry that drains at the same edge. If the drain
wins, the newer word is lost: a limit write leaves R in the buffer, and a
hit on R reaches C in a cycle whose read is skipped. The model takes the
merge: the entry stays with the newer word, and the macro takes the older
one.

H1, response toggle ahead of the core reset. The core reset clears the
response toggle at the next ``clk`` edge. If the first stage of the reset's
crossing resolves late, a toggle with the same two stages reaches the ring
node first.

====  ===================  ==============================================
step  domain               event
====  ===================  ==============================================
1     core                 access A served, response toggle rises
2     ring                 first response stage takes the rise
3     both                 ``rst_n`` asserted
4     core                 response toggle and held response cleared
5     ring                 reset crossing stage 1 stays high (late)
6     ring                 rise taken as A's response
7     ring                 fall reaches the last stage, core reset not yet
====  ===================  ==============================================

The fall is read as a response with nothing outstanding, or as the response
of the next access. The response toggle must take one stage more into the
ring node than the core reset does, as the request toggle does into the
core. A simulation shows this only when the first stage of the reset
crossing is forced to its old value for one ``ring_clk`` edge.

H2, cleared response taken. The held response is cleared by the core reset
at the next ``clk`` edge, which can fall between the ring node's detection
of the response toggle and its capture of the data. The ring node then sends
done status with a cleared word, and the reset reaches it only after.

====  ======  ==================================================================
step  domain  event
====  ======  ==================================================================
1     core    counter read of R served, response toggle rises
2-4   ring    toggle through the three stages
5     both    ``rst_n`` asserted after the edge of step 4
6     core    held response cleared
7     ring    cleared word captured with done status, reset crossing stage 1
8     ring    response frame started with done status, reset crossing stage 2
9     ring    core reset seen, too late
====  ======  ==================================================================

This needs no metastable flop. The ring node must hold a captured response
for at least two ``ring_clk`` edges and turn it into refused status when the
core reset arrives meanwhile (the model uses three), or the held response
must not be cleared. As a test, a counter read of a rule with a known count
is repeated with ``rst_n`` asserted one ``clk`` cycle later each time over the
ring cycles before its response. Each response must be refused or carry the
right word.

H3, cleared request taken. In the same way the ring reset clears the held
request at the next ``ring_clk`` edge, and the core may copy it after. With
``clk`` more than four times faster than ``ring_clk`` the core has copied the
request before that edge, so this cannot occur at the stated clocks. The
core holds a copied request for three ``clk`` edges and drops it when the
ring reset arrives meanwhile, which makes the handshake independent of the
clock ratio. Two edges fail.

H4, service that outlives a ring reset. The core has taken an access, and a
ring reset of the minimum length clears the handshake while the service is
still running. When the service ends after the reset crossing has released,
the core raises the response toggle for an access that the ring node no
longer holds. The core must drop the response of any service that saw the ring
reset crossing. As a test, ``ring_rst_n`` is held low for 50 ns from the
ring cycle after the core takes an access whose service lasts longer than
that, such as a limit write to a bank kept busy by traffic, and a register
read follows the release. No response may appear for the first access, and
the register read must get its own. A service shorter than the reset does
not reach this case.

H5, request toggle ahead of the ring reset. With two request stages, a ring
reset's clear of the request toggle reaches the core before the reset does,
and the core repeats the last access. The third stage in the specification
is needed. A reset shorter than the crossing replays the access in the same
way, which the minimum length prevents.

Decisions
---------

The specification leaves these points open, and the models take them as
follows:

- a request frame for this engine that arrives while another access is
  outstanding, or while its response waits, is answered with refused status
  at the end of the frame;
- an access outstanding when the core reset reaches the ring node is
  answered refused by the ring node itself;
- a response that the ring node has held for its settling time before the
  core reset reaches it is sent with done status, although the reset then
  clears the access's effect;
- the core copies the held request when it takes the toggle, and serves from
  its copy;
- the core never sees a request while it clears, because the ring node
  refuses until the ready status has crossed back, so the core's own refusal
  is never used;
- a waiting probe takes a free cycle before a waiting configuration access;
- any buffer entry that no rule protects may drain in a cycle without a read;
- the armed bit changes only in the compare, set by a limit write and
  cleared by a probe of a rule whose inactivity enable is clear.
