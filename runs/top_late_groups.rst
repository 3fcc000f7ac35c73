Top: late register groups on feeds of their own
===============================================

Run 39's tree spread the top's registers from 488.8 to 762.4 ps at SS
against a mean of 537.7 ps. Its balancing moved late groups to earlier taps
within 60 um for three rounds, and the rounds had not settled: 55, 93 and 46
groups moved. A count of run 40's registers on that tree found 5,218 of
6,462 within 20 ps of the mean, 80 more than 40 ps late and 144 between 40
and 60 ps early. The late ones were the descriptor's capture flops at the
west edge (+80 to +120 ps) and the merger's event-input captures (+90 to
+225 ps). Their launch gave the worst path of run 39, from
``u_input.capture_word`` into the dispatcher's demand flops, 177 ps of skew.

Change
------

Top run 43 (commit 9e9db24, on run 41's placement and slice run 34's routed
views, four threads) changes the balancing in three ways:

- groups move in the first three rounds only, and two more rounds only
  lengthen the chains of early groups, which leaves every other group where
  it is;
- every group still more than 40 ps late after that is taken off its tap and
  fed from the clock port. The late groups of each 60 um square share one
  feed, and all feeds hang from one buffer beside the port;
- each square's chain stands beside its groups, and the two chain passes
  measure the square's own registers against the mean.

A first version fed each late group from the port's net itself. The 50 feed
buffers loaded that net so heavily that the whole tree came 217 ps later
(mean 756.0 ps), and the feeds' offsets, read before the move, overshot, so
that the registers spread from 691.6 to 956.4 ps. That version was stopped
before its repair.

Result
------

Run 43 put 50 groups in 8 squares on their own feeds.

.. list-table::
   :header-rows: 1

   * - at the end of the tree stage (placement estimates)
     - run 39
     - run 43
   * - top registers at SS
     - 488.8 to 762.4 ps (mean 537.7)
     - 481.1 to 583.2 ps (mean 541.2)
   * - top registers at FF
     - 280.4 to 463.7 ps
     - 273.9 to 350.8 ps
   * - slices against the mean at SS
     - -10.4 to +7.4 ps
     - -13.9 to +0.6 ps
   * - setup WNS, TNS at SS after repair
     - -116.7 ps, -13,902.8 ps
     - -112.3 ps, -17,738.3 ps
   * - hold WNS at FF after repair
     - -45.7 ps
     - -21.3 ps
   * - hold buffers of the stage
     - 8 (the repair stopped with RSZ-0064)
     - 4,440

The narrower spread did not carry through to setup, for two reasons. The
worst paths now start at the slices' ``done_tag`` outputs, which leave 524 ps
after a slice's clock pin and cross about 308 ps of spine wire before 11
levels of the merger's window compare into ``probe_slot`` and ``choose``
(-112.3 ps). Second, run 43's hold repair freed the HB delay cells, as the
slice's does. It put pairs of HB4xp67 on register paths, 242 ps at SS, for
example from the merger's ``done_flag`` into the report queue's
``queue_used`` (-96.1 ps), and one on ``report_ready`` (156 ps), which took
that input from +29.2 ps in run 39 to -106.5 ps. Hold repair at the top
therefore keeps to the buffers from commit 1b49e7f on, and the global route
of run 43 (run 44) is the first stage on that rule. The descriptor's
capture flops still miss by about 97 ps, behind two hold buffers on each
``desc_data`` input that the repair put there for FF.

Run 44 routed run 43's tree globally with hold repair on buffers only. It
ended without overflow at -148.9 ps (TNS -24,387.3 ps) at SS and -41.3 ps of
hold at FF, on global-route parasitics. The worst paths are again the
descriptor's capture flops into the dispatcher's demand flops (-148.9 ps), a
slice's scan arc into ``scan_out[28]`` (-141.6 ps) and ``desc_data`` into the
capture flops (-127.5 ps). Its repair added 141 hold buffers and left the
capture flops' hold at FF unmet. It ran on the RTL of 0aab5d8, before the
merger's change of aebb823.

Not run: detailed routing, extraction and sign-off of the top. The port
skew was not measured on this tree.
