Slice: clock port buffer and SRAM clock taps
============================================

The landed RTL's first clock tree (run 24) stopped in hold repair with the
buffer limit reached. Two faults of the tree stage lay behind it, and both
were found by reading the tree's paths on the placed database of run 23.

Port buffer before the tree
---------------------------

The stage put a buffer beside the ``clk`` pin before it called the tree
builder, to keep the 110 um port net's slew down. The builder then took the
port net as a clock net of its own, and its latency balancing laid chains of
up to 30 delay buffers in front of the ungated registers. A run of the tree
alone on the same placement, with and without the buffer, showed:

=================================  ================  ================
registers at SS, before repair     buffer before     no port buffer
=================================  ================  ================
delay buffers from balancing       224               20
insertion delay, min to max        212 to 827 ps     168 to 252 ps
``lane_index`` hold at SS          -353.6 ps         --
=================================  ================  ================

The buffer now goes in after the tree is built, on the net between the pin and
the tree's root, which adds the same delay to every sink.

SRAM clock taps
---------------

Each SRAM's clock pin is hung on a tree net through a buffer of its own, from
the net whose arrival, estimated as the tap's arrival plus 0.3 ps a micron and
30 ps for the buffer, comes nearest to 30 ps before the registers' mean at
SS. With the grown slice the search had to reach 160 um, and the estimate was
far off for the long taps. On the tree as built, bank 0's counter macro was
clocked through a tap buffer that took 92.4 ps at FF:

.. code-block:: text

   24.4  163.2 ^ clkbuf_1_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
   92.4  255.6 ^ bank_loop_0__u_bank_u_counters_u_macro_clock/Y (BUFx8_ASAP7_75t_L)
   50.0  314.3   library hold time
  -52.0          slack (VIOLATED)    wd_in[68], from the write buffer's entry 8

So the SRAMs were clocked about 60 ps after the write buffer's flops instead
of ahead of them, every ``wd_in`` bit missed hold by up to 63 ps, and hold
repair reached the limit of about 9,350 buffers without closing. The stage now
tries the six best taps by estimate for every SRAM at once, measures each
SRAM's arrival after each trial, then tries six more with each SRAM's mean
error added to the estimate, and keeps the tap with the measured arrival
nearest its target.

=====================================  ==================  =================
tree stage, landed RTL (run 23's       run 24              run 25
placement)
=====================================  ==================  =================
SRAM clock pins at SS                  not measured        314.1 to 324.3 ps
                                                           (target 322.8)
hold endpoints before repair (FF)      4,938               1,263
hold buffers                           9,450, stopped      2,896
setup after repair (SS)                -244.7 ps           -35.5 ps
setup TNS after repair                 -180,979.8 ps       -674.5 ps
hold after repair (FF)                 -98.1 ps            0.0 ps
registers at SS, min to max            --                  306.3 to 400.9 ps
utilization                            --                  53.69%
=====================================  ==================  =================

Run 24's figures mix both faults. Run 25 is the landed RTL on six threads
with both fixes, its figures on placement estimates after the stage's repair.
Its worst setup paths are a bank's ``issue_counter_early`` through the write
buffer's lookup into the counter macro's ``addr_in`` (-35.5 ps, the macro 30
ps ahead of the mean and the launching flop 47 ps after it), and
``scan_mode`` into the write-buffer entries' clock gates, a path of the flow's
own constraints that sign-off holds static in both modes.

Global route
------------

Run 26 routed run 25 globally with no overflow (517,747 um before repair).
Before repair it read -83.0 ps of setup and -16.1 ps of hold, and the repair
on the first route reached -39.3 ps of setup at SS with hold closed. The full
route from the router's access points that follows then moved many nets, and
the final global-route parasitics read -129.0 ps of setup (TNS -18,456.7 ps)
at SS and -74.1 ps of hold at FF. The worst setup paths run from bank 0's
``limit_word`` through the threshold compare into ``event_data``, and from
``access_op`` into the write buffer's drain choice, both with long wires. The
worst hold path is a scan hop into entry 15 of bank 0's write buffer, whose
last tree buffer drives its flops from 60 to 97 um away (331 ps of slew at
the flop on global-route wires at FF).

Moving such leaf buffers to the middle of their sinks was tried on the same
placement (146 buffers moved) and compared at a global route without repair:
setup -178.5 against -176.5 ps, hold -82.8 against -87.8 ps. It changed
nothing that mattered and was not kept.

Detailed route
--------------

Run 29 routed run 26 in detail on ten threads and was stopped after three
passes, so that the later stages could run in the same session:

=====  ==============  =======  =========================================
pass   router markers  minutes  largest groups
=====  ==============  =======  =========================================
0      16,699          30       M2 end-of-line keep-outs 3,399, M2 rechecks
                                2,249, M3 rechecks 1,585, M2 shorts 1,339
1      2,075           40       --
2      1,546           31       M3 spacing 372, M2 keep-outs 228, M3
                                keep-outs 112, M4 keep-outs 106
=====  ==============  =======  =========================================

The wire is 430,294 um with 545,263 vias, and check_antennas finds no
violation. Without the AND-OR cells the first pass left more markers than
run 14's (13,467), and the third pass fewer (1,881 in run 14), now spread
over M2 to M4 rather than held on the cells' own pins.

Not checked: the tree's clock slew on global-route wires was not measured.
The misses of the final global route are left to the repair on the routed
database.
