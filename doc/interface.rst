Interface of the quota enforcement engine
=========================================

The engine (``qee_top``) counts the bytes and packets of every accepted
descriptor against up to two usage-reporting rules and reports threshold,
quota and inactivity crossings as 96-bit events. This manual gives what is
seen at the ports and in the registers, with the outcome wherever two
requests can meet on one rule or resource. It is complete enough to build a
testbench and a reference model from.

All figures are for the built configuration ``BANKS`` = 3, which gives 3,072
rules. Core-clock cycles are counted at rising edges of ``clk``.

Ports
-----

======================  ====  =====  ========  ==========================================
port                    dir   width  clock     function
======================  ====  =====  ========  ==========================================
``clk``                 in    1                core clock, 943 ps
``rst_n``               in    1                core reset, active low, asynchronous assertion
``ring_clk``            in    1                configuration ring clock, 10 ns
``ring_rst_n``          in    1                ring reset, active low, asynchronous assertion
``desc_valid``          in    1      clk       descriptor offered
``desc_data``           in    64     clk       descriptor
``desc_ready``          out   1      clk       descriptor taken when high with ``desc_valid``
``report_valid``        out   1      clk       report event offered
``report_data``         out   96     clk       report event
``report_ready``        in    1      clk       report event taken when high with ``report_valid``
``tick``                in    1      clk       one tick of the timing wheel for each cycle high
``ring_in_valid``       in    1      ring_clk  ring beat present
``ring_in_data``        in    32     ring_clk  ring beat
``ring_out_valid``      out   1      ring_clk  ring beat present
``ring_out_data``       out   32     ring_clk  ring beat
``scan_en``             in    1                scan shift enable, low in functional mode
``scan_mode``           in    1                test mode, low in functional mode
``scan_in``             in    57     both      scan chain inputs
``scan_out``            out   57     both      scan chain outputs
======================  ====  =====  ========  ==========================================

Scan chains 0 to 55 are clocked by ``clk`` and chain 56 by ``ring_clk``.
Chains 12s to 12s+11 belong to slice s (``u_slice0`` to ``u_slice3``), and
chains 48 to 55 to the top's own logic. ``scan_en`` and ``scan_mode`` must
be held low in functional mode.

Both handshakes on ``clk`` are of the usual valid/ready kind. A transfer takes
place at a rising edge of ``clk`` at which valid and ready are both high. An
offered descriptor or event must stay unchanged until it is taken.

Descriptor
----------

=======  ======  ========================================================
bits     field   meaning
=======  ======  ========================================================
12:0     rule0   first rule reference
13       en0     first reference enabled
15:14            ignored
28:16    rule1   second rule reference
29       en1     second reference enabled
31:30            ignored
47:32    length  byte length of the packet
48       uplink  uplink packet when set, downlink when clear
63:49            ignored
=======  ======  ========================================================

A rule reference is ``{bank[2:0], slice[1:0], index[7:0]}``, which is also
the rule number. Rules 0 to 3,071 exist. A reference with ``bank`` of 3 or
more is out of range: it is counted in the ``RANGE_ERRORS`` register and
makes no access and no event. A disabled reference is never counted. Every
accepted descriptor takes the next sequence number, whether or not it has an
enabled reference in range.

Both references of one descriptor may name the same rule. The rule is then
counted twice, first for reference 0 and then for reference 1, and each
reference can raise its own event.

Counting a hit
~~~~~~~~~~~~~~

Each enabled reference in range is a hit on its rule, and updates the rule's
counter word in this order:

#. total volume += length, saturating at 2\ :sup:`48` - 1;
#. uplink volume += length when ``uplink`` is set, saturating at 2\ :sup:`39` - 1;
#. packets += 1, saturating at 2\ :sup:`28` - 1;
#. last-hit tick = the current tick count;
#. the inactivity-reported bit is cleared;
#. the threshold bit is raised when the threshold is enabled, not yet
   reported, and the new total volume is at least the threshold;
#. the quota bit is raised in the same way against the quota;
#. each raised bit sets the matching reported bit of the rule.

When a bit is raised, the hit produces one report event whose kind holds every
raised bit. A hit never raises the inactivity bit.

Hits on one rule are applied in descriptor order, reference 0 before
reference 1. The state that one hit leaves (volumes and reported bits) is
the state that the next hit on the rule starts from, however close together
they are.

Report event
------------

=======  ========  ============================================================
bits     field     meaning
=======  ========  ============================================================
47:0     total     total volume of the rule after the update
60:48    rule      rule number
61       lane      0 for reference 0, 1 for reference 1; 0 for inactivity
64:62    kind      bit 0 threshold, bit 1 quota, bit 2 inactivity
73:65    tick      tick count at the update
79:74              zero
95:80    sequence  sequence number of the descriptor; zero for inactivity
=======  ========  ============================================================

Events of hits leave in descriptor order, and the event of reference 0 before
that of reference 1. An inactivity event takes any free slot of the report
interface, so its order against hit events is free.

The tick field of a hit event, and the last-hit tick that the hit stores,
hold the tick count at some cycle between the descriptor's acceptance and the
event's release.

Latency
~~~~~~~

The latency of a hit event is the number of ``clk`` edges from the edge that
accepts the descriptor (t\ :sub:`acc`) to the edge that loads the event into
the output register, after which ``report_valid`` is high with it. When
``report_ready`` is high, the event is taken at the following edge
(t\ :sub:`out`). An event is loaded no sooner than 8 edges after its
descriptor is accepted, and at most 12 edges after it unless it waits behind
earlier events. Write t\ :sub:`prev` for the edge at which the event before it
on the report interface was taken. While ``report_ready`` is high from
t\ :sub:`acc` to t\ :sub:`out`::

    t_out <= max(t_acc + 13, t_prev + 1)

The second term covers an event that waits behind earlier ones, which the
interface then takes at the edge after the event before it. Otherwise, with
t\ :sub:`low` the last edge at which ``report_ready`` was low::

    t_out <= max(t_acc + 13, t_prev + 1, t_low + 4)

Throughput
~~~~~~~~~~

With ``desc_valid`` and ``report_ready`` held high, the engine takes one
descriptor in every cycle when the references are spread evenly over the
rules and few of them raise events. A run of hits on one rule takes one hit
a cycle, so it keeps one descriptor a cycle when one reference names the
rule, and one every two cycles when both do. Hits on many different rules of
one bank are taken at a lower rate, about one every two cycles.

``desc_ready`` falls only while a bank has too much work queued or too many
counter words waiting to be written back, 13 or more reorder-buffer entries
are in use, the report queue has less than 12 words of room beside two for
each descriptor in flight, a slice would have more than 12 requests and
events in flight after the cycle, as counted in the Specification of the
quota enforcement engine (section Slice), or a bank's request for a slot for
its probes and configuration accesses has been up 16 cycles without a grant,
not counting the seven cycles after each grant (with a second access
waiting, the count runs on from the first). For a bank's queued work it
falls in the cycle after the first refused pop. The other limits leave room
for the descriptors already taken, so a descriptor that has been taken is
never refused for write-back work, places of a slice, a reorder-buffer entry
or report-queue room. Every
descriptor taken before ``desc_ready`` fell is still counted within the
latency bound.

The limit on a slice lowers the rate of two references a cycle that all fall
on one slice, even without events. With both references of every descriptor
on two banks of one slice and one descriptor offered in every cycle, the
engine takes 791 descriptors a kilocycle (960 descriptors in 1,214 cycles,
measured in the testbench's run ``slices``).

Report interface
~~~~~~~~~~~~~~~~

``report_valid`` and ``report_data`` come from flops. ``report_ready`` acts in
the cycle in which it is high, so the interface takes an event at every edge
at which both are high and never sends one twice. The engine holds up to 256
events in its report queue while ``report_ready`` is low. No event is lost:
when the queue fills, the engine stops taking descriptors and holds back its
inactivity probes.

Records
-------

Counter word, one for each rule:

========  =========================  ==========================================
bits      field                      after a clear
========  =========================  ==========================================
47:0      total volume               zero
86:48     uplink volume              zero
114:87    packets                    zero
123:115   last-hit tick              kept
124       threshold reported         zero
125       quota reported             zero
126       inactivity reported        kept
127       armed (has a wheel entry)  kept
========  =========================  ==========================================

Limit word, one for each rule:

========  ========================  ========================================
bits      field                     meaning
========  ========================  ========================================
47:0      threshold                 bytes of total volume
95:48     quota                     bytes of total volume
103:96    inactivity time           ticks, 1 to 255
104       threshold enable
105       quota enable
106       inactivity enable
127:107   reserved                  stored and read back, no effect
========  ========================  ========================================

A write that sets the inactivity enable with a time of 0 returns the error
status and changes nothing.

After the core reset every counter word and limit word is zero, and the
timing wheel is empty.

Inactivity
----------

The tick count is 9 bits wide. It starts at zero after the core reset and
advances by one for every cycle in which ``tick`` is high. The timing wheel
holds one entry for every armed rule in 256 slots of 16 entries.

A limit write that sets the inactivity enable of a rule whose armed bit is
clear sets the armed bit and places an entry in the slot of tick count
t + inactivity time, where t is the tick count at the write. A write to a
rule that is already armed places no second entry.

When the tick count reaches the tick of a slot, each entry of the slot is
taken out and the rule is probed at that tick count T:

- If the inactivity enable is clear, the armed bit is cleared and the rule
  leaves the wheel.
- Otherwise, if T - last-hit tick (modulo 512) is at least the inactivity
  time, the rule is idle. When its inactivity-reported bit is clear, an
  inactivity event is sent and the bit is set. The entry goes back into the
  slot of tick T + inactivity time.
- Otherwise the entry goes back into the slot of tick last-hit tick +
  inactivity time.

A hit clears the inactivity-reported bit and never touches the wheel, so an
idle rule is reported once, and again only after it has been hit and then
left idle for its inactivity time. An inactivity event is never early: it
is sent at a tick count at least last-hit tick + inactivity time.

A slot that already holds 16 entries passes a new entry on to the next slot
with room. Such an entry is probed late, by the number of full slots that it
passed. A displaced probe that finds the rule still active simply puts the
entry back. The ``WHEEL_DISPLACED`` register counts displaced entries.

The wheel keeps up with one tick every 1,024 cycles when no slot overflows.
Ticks that arrive faster, or while the wheel is held, are counted and the
slots are processed later in order. Whatever the descriptor traffic, a probe
waits for its bank at most 36 cycles longer than on an idle engine. The
wheel holds its probes while the
report queue has fewer than 16 free words. Probes then run late, and their
inactivity events carry the tick count at which the probe ran. A late probe
judges its rule at the tick count at which it runs, and re-arms from that
count. A rule idle for 512 ticks or more, which only a wheel held that long
sees, is reported once the count next passes its last-hit tick plus its
inactivity time.

At most 4,096 rules may have the inactivity enable set, the wheel's
capacity. A limit write that would set it on one more rule is refused with
the error status and changes nothing. With ``BANKS`` = 3 every rule can have
it set, so the refusal is never seen.

A probe and a hit on the same rule may come in either order. Each sees the
other's effect, so no counter update and no reported bit is lost.

Configuration ring
------------------

The ring carries frames of five beats on consecutive ``ring_clk`` cycles,
with ``ring_in_valid`` high on each. A frame starts with a header beat,
followed by four data beats holding bits 31:0, 63:32, 95:64 and 127:96 of the
data. The first valid beat after a cycle without a valid beat is always a
header, and so is the first valid beat after the end of a frame.

Header beat:

=======  ========  ===============================================================
bits     field     meaning
=======  ========  ===============================================================
15:0     address   rule number or register number
20:16              zero
23:21    status    in a response: 0 done, 1 refused, 2 error; zero in a request
26:24    opcode    see below
30:27    hops      engines still to pass
31       response  set in a response frame
=======  ========  ===============================================================

A request frame whose hop count is zero when it arrives is for this engine:
the engine takes it and sends nothing in its place. Any other request frame
is passed on with its hop count lowered by one, two ``ring_clk`` cycles later
(a beat sampled at one ``ring_clk`` edge is sampled from ``ring_out`` at the
second edge after it), or up to 15 cycles later when response frames go out
ahead of it. A response frame is passed on unchanged.

The engine serves one request at a time. A request frame for this engine
that arrives while another access is outstanding, or while its response
waits, is answered with refused status at the end of the frame. Every request
frame for this engine that arrives whole is answered by exactly one response
frame. A response frame has the response bit set, hop count zero, the
request's opcode and address, the status, and the data. It is sent at the
next frame boundary on ``ring_out``, ahead of frames that wait in a buffer,
which follow.

Whatever the descriptor traffic, a rule access waits for a slot in its bank
at most 36 ``clk`` cycles longer than on an idle engine, or 52 when a probe
of the same bank is served first. The response header leaves ``ring_out``
within 500 ``clk`` cycles of the last beat of the request.

========  =================  ===================================================
opcode    access             data
========  =================  ===================================================
0         register read      response data bits 31:0 hold the register
1         register write     request data bits 31:0
2         counter read       response holds the counter word
3         counter clear      response holds the counter word before the clear
4         limit read         response holds the limit word
5         limit write        request holds the limit word
6         wheel read         address 9:0 = {macro, slot}; response bits 63:0
7         reserved           error status
========  =================  ===================================================

A rule access to a rule number of 3,072 or more, an unknown register, and an
opcode of 7 return the error status and change nothing. A wheel read of an
address of 1,024 or more returns the error status. Its response bits 63:0 hold
four entries, entry e at bits 16e+15:16e with the rule in 12:0, valid in 13
and bits 15:14 zero. An insertion takes the first free place, from macro 0
entry 0 up. The data of a response to a write, and of a refused or error
response, carry no meaning.

A counter read, clear or limit write may meet hits on the same rule. Their
order is free, and nothing is lost: a read returns the word after some prefix
of the hits in descriptor order, a clear removes exactly the hits counted
before it, and hits after it count from zero.

Registers:

========  ====================  ======  =============================================
address   name                  access  content
========  ====================  ======  =============================================
0         ``STATUS``            read    bit 0: core ready; bit 1: wheel behind,
                                        more than one tick waits to be processed
1         ``RANGE_ERRORS``      read,   out-of-range references, saturating at
                                write   2\ :sup:`32` - 1; a write sets the value
2         ``INACTIVE_RULES``    read    rules with the inactivity enable set
3         ``TICK``              read    tick count
4         ``SEQUENCE``          read    sequence number of the next descriptor,
                                        bits 15:0 as in the event's sequence
                                        field; bits 31:16 read zero
5         ``WHEEL_DISPLACED``   read,   entries placed after their slot;
                                write   a write sets the value
6         ``BUILD``             read    bits 2:0: ``BANKS``
========  ====================  ======  =============================================

A write to a read-only register returns the error status and changes
nothing.

An out-of-range reference enters ``RANGE_ERRORS`` two cycles after its
descriptor leaves the input queue, one cycle later than its sequence number
enters ``SEQUENCE``. A read can therefore see ``SEQUENCE`` already past a
descriptor whose out-of-range references are not yet counted. A write sets the
value, and a reference that is still waiting to be counted in the cycle of the
write is not added to it.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the engine. Each must be held low for at least 50 ns, five ``ring_clk``
periods, so that its effect reaches the other clock domain.

Core reset alone (``rst_n`` low):

- ``desc_ready`` and ``report_valid`` fall at once, without waiting for a
  ``clk`` edge, and stay low.
- Every descriptor and event in flight is lost.
- After the release, the engine clears every counter, limit, wheel and queue
  word. ``desc_ready`` rises between 256 and 300 cycles after the release.
- A ring access to this engine that is outstanding in the core, or that
  arrives while the core is in reset or clearing, is answered with the
  refused status. Frames for other engines pass as usual.

Ring reset alone (``ring_rst_n`` low):

- ``ring_out_valid`` falls at once and stays low. Frames on ``ring_in`` are
  ignored.
- A request that the core has already taken completes in the core, and its
  response is lost. No access is served twice, and the core serves no frame
  that it did not receive whole.
- Descriptor and report traffic go on undisturbed.
- After the release the ring input is taken again from the first cycle
  without a valid beat, counting from the second ``ring_clk`` edge at which
  ``ring_rst_n`` is high. A frame that began before that is ignored whole.

Both together behave as the core reset, with the ring node cleared as well.

A frame sent in the cycles right after either reset ends is either ignored
whole, with no response, or served whole with a response. It is never served
in part.

Test mode
---------

``scan_mode`` high bypasses the reset synchronizers and holds the clock gates
open. ``scan_en`` high shifts every chain by one bit at each edge of its
clock. ``scan_out`` of each chain gives the inverted or true value of the last
flop of the chain, as the chain report of the layout states.
