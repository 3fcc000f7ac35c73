Top: descriptor input and dispatcher paths at global route
==========================================================

Top run 44 (global route of run 43's tree, slice run 34's routed views, RTL of
0aab5d8) ends at -148.9 ps at SS (TNS -24,387.3 ps), with -18.1 ps of hold at
SS and -41.3 ps at FF. Its database was opened again with the flow's
libraries, constraints and global-route parasitics, which gives the same worst
slacks, and the worst path of each group of endpoints was traced back to its
clock tree, its logic and its wires. Three groups lead: the descriptor's
registers into the dispatcher's bank state, ``desc_data`` into the input
register, and ``scan_out[28]``.

Dispatcher
----------

The worst path runs from the input register's rule index into the write
demand W of bank 10::

   Fanout    Cap   Slew  Delay   Time   Description
        1   30.2   29.6   24.4  396.1 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                  142.2   46.9  443.1 ^ clkbuf_2_2_1_clk_regs/A (BUFx12f_ASAP7_75t_L)
        7    4.8   17.0   37.0  671.8 ^ clkbuf_leaf_1_clk_regs/Y (BUFx8_ASAP7_75t_L)
                   17.0    0.3  672.2 ^ u_input.capture_word[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    3.3   55.7   39.7 1528.2 ^ _60447_/Y (OAI21x1_ASAP7_75t_L)
                   55.8    0.9 1529.2 ^ u_dispatch.bank_state[10].demand[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                         943.0  943.0   clock clk (rise edge)
        8   15.4   24.1   30.4  998.5 ^ late_groups_clock/Y (BUFx12f_ASAP7_75t_L)
        1    4.6   11.3   19.7 1019.6 ^ late_square_1_clock/Y (BUFx12f_ASAP7_75t_L)
       28   44.0  148.2   71.0 1382.2 ^ clock_delay_130/Y (BUFx4_ASAP7_75t_L)
                   22.4    0.7 1439.8 ^ u_dispatch.bank_state[10].demand[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0 1411.8   clock reconvergence pessimism
                              -148.9   slack (VIOLATED)

The launch clock arrives at 672.2 ps and the capture clock at 496.8 ps, so
175.4 ps of skew works against the path. Of it, 90.9 ps lies between the two
registers' clock arrivals (627.9 and 537.0 ps, midway between early and late)
and 84.5 ps is the 5% derate, because the two clock paths share nothing but
the clock port and the reconvergence credit is zero. Two things in the tree
cause this:

- The register tree's root stands in the row channel at (169, 225) um,
  although all of the top's registers but 114 and the tick's two flops lie in
  the strip below 92 um. The placer had put those 114 in the spine, up to
  410 um north: 113 event captures of the merger for the upper slices
  (``event_input[1]`` and ``event_input[2]``) and one probe flop of the
  wheel. The tree builder took the box of all sinks, from 1 to 332 um north,
  and every register of the strip hangs from branches that come back down
  the spine. The west branch from ``clkbuf_2_2_0`` at
  (162, 126) um to ``clkbuf_2_2_1`` at (130, 90) um has a 68 um box, and the
  global router took it south around the wheel's macros and back::

     [INFO GRT-0237] Net clknet_2_2_0_clk_regs global route wire length: 180.69um

  That stage took 34.9 ps at SS on placement estimates and 81.4 ps on the
  global route, 24.1 and 63.1 ps at FF. The input's capture flops came 64.2 ps
  later at SS than at the tree stage (563.4 to 627.6 ps) while the mean moved
  19.1 ps.
- The dispatcher's bank-state flops of bank 10 were late at the tree stage
  (leaf 191, +45.6 ps), so the tree stage fed them from the clock port on a
  feed of their own with a chain of twelve BUFx4. The chain matches the mean
  but shares no path with the registers that launch into it.

The path has 22 cells after its flop, three of them repair buffers, and no
hold buffer. The launch flop stands at (59.7, 30.0) um and the capture flop
at (179.2, 13.0) um, 137 um apart, and the index bit crosses the strip behind
an INVx5 and three buffers (138 ps).
The logic compares the lane-0 rule index with the bank's last two hit rules,
credits the write buffer for a forwarded hit, sums the credits, works out W
as the demand plus the new places less the credits, takes the smaller of W
and the bank's reported bound, and picks the case of a pop of the input
register's descriptor. The paths that start in the dispatcher itself, on the
same two branches of the tree, miss by 94.8 ps (``demand`` into ``demand``),
and those from the stored decode by 133.7 ps, so the clock, not the depth,
decides these paths.

==========================================================  =========
start of the worst path into the dispatcher (run 44, SS)    slack
==========================================================  =========
``capture_word``, rule index bits                           -148.9 ps
``skid_word0``                                              -141.8 ps
``capture_decode``                                          -133.7 ps
``skid_decode0``                                            -72.0 ps
dispatcher registers into the bank state                    -94.8 ps
input registers into the dispatcher's other registers       -64.8 ps
==========================================================  =========

Descriptor inputs
-----------------

``desc_data`` misses at SS behind the hold buffers that the repair put on
each input for FF::

      613.0 1180.6 v input external delay
       32.7 1213.3 v desc_data[12] (in)
       33.8 1247.1 v hold20182/Y (BUFx12f_ASAP7_75t_L)
       ...
       52.3 1432.4 v hold26431/Y (BUFx2_ASAP7_75t_R)
       47.2 1564.7 ^ _76993_/Y (AND4x2_ASAP7_75t_L)
      -127.5   slack (VIOLATED)

The six buffers take 219.1 ps, and without them the path would have 91.6 ps
to spare. Run 43's tree stage put 65 hold buffers on the 65 descriptor inputs,
at most 2 on one, and run 44 112, at most 6. They follow the clock at FF: the
capture flops come 55.7 ps after the mean there (410.4 ps late against a
reference of 282.5 ps early), because the west branch's wire does not speed
up at FF as the cells do. The same branch launches ``desc_ready`` from the
core reset synchronizer at 671.1 ps (-102.7 ps).

The constraints of the global-route stage are read before its parasitics, so
the port budgets count from a register that was nearest the mean without
wires. On the global route that register lies 30.7 ps ahead of the mean at SS
and 22.9 ps at FF. Read after the parasitics, the budgets count from another
register: ``desc_data`` then misses by 164.4 ps, ``desc_ready`` by 48.1 ps,
``scan_out[28]`` by 102.9 ps, and hold at FF by 22.1 ps. Sign-off reads the
constraints after extraction, so the flow's repair at global route aims at
port budgets that sign-off does not use.

Scan output 28
--------------

Chain 4 of ``u_slice2`` reaches ``scan_out[28]`` on the west edge, at the row
channel::

      259.9  259.9 ^ u_slice2/clk (qee_slice)
      676.2  936.1 v u_slice2/scan_out[4] (qee_slice)
       53.6 1015.5 v wire24520/Y (BUFx16f_ASAP7_75t_L)
      135.4 1150.9 v wire1530/Y (BUFx16f_ASAP7_75t_L)
     -471.5 1011.1   output external delay
     -141.6   slack (VIOLATED)

The slice's view gives 676.2 ps from its clock pin to the port, 366 ps after
its registers' mean of 310.2 ps, and the top's wire across the spine and the
upper left slice's south edge takes 216.6 ps more. Both levels keep half the
period for the scan port outside themselves, so the path has 443.5 ps from
the mean and the two parts together need 583 ps. The clock is not at fault
(the slice's registers sit at the top's mean), and the scan ports' budget is
one of the specification's limits. The remedy lies in the slice's end of the chain, or
in pins for the right column's chains on the east edge.

Change
------

The top's tree script (``top_slice_clocks.tcl``) now takes every register
placed north of the strip off the clock net before the tree is built, as it
already did for the tick's two flops, and feeds them after it in 60 um
squares from the clock port, with the late groups, each register a group of
its own. The chains of the late feeds then bring each square to the mean.

With the tree in the strip, the register tree's root chain grows from one
buffer to six. It is sized at 30 ps a buffer before the balancing rounds, and
a first trial left the top's mean 14 ps short of the latest slice (slices
-1.1 to +14.0 ps against the mean). The two final passes therefore make the
root chain up to the nearest buffer before they measure the feeds, which
added one buffer.

The change was tried on run 43's placement with the tree stage's script up to
its repair (``clock_tree_synthesis``, SRAM taps, slice feeds, balancing, late
feeds and chains), on two threads, in 17 minutes and 1.9 GB. The same script
with the tree script of 6b0fd02 reproduces run 43's tree to the tenth of a
picosecond, so the two columns differ by the change alone. The figures are on
placement estimates, before the stage's repair:

===============================================  =======================  =======================
tree stage on run 43's placement                  tree script of 6b0fd02   change
===============================================  =======================  =======================
registers taken off the tree                      slices, tick flops       and 114 in the spine
register tree's root                              (189, 225) um            (171, 46) um
sink box of the register tree                     1 to 332 um north        1 to 66 um north
root delay chain                                  1 buffer                 7 buffers
groups moved in the three rounds                  32, 74, 66               0, 0, 0
late feeds                                        50 groups in 8 squares   114 registers in 9 squares
top registers at SS                               481.1 to 583.2 ps        505.5 to 594.2 ps
top registers at FF                               273.9 to 350.8 ps        287.7 to 343.1 ps
slices against the top's mean at SS               -13.9 to +0.6 ps         -13.2 to +2.4 ps
clock nets to ``capture_word[4]``                 774 um in 15 stages      405 um in 17 stages
``capture_word`` into the bank state              -113.3 ps (CRPR 0.0)     -41.5 ps (CRPR 55.0)
``capture_decode`` into the bank state            -111.7 ps                -30.3 ps
``skid_word0`` into the bank state                -94.6 ps                 -64.2 ps
input into the dispatcher's other registers      -108.7 ps                -60.9 ps
``desc_data`` into the input register             -56.0 ps                 -65.7 ps
``desc_ready``                                    -51.0 ps                 -3.5 ps
merger registers                                  -100.9 ps                -21.6 ps
top registers into the slices                     +9.3 ps                  -14.0 ps
slices into ``probe_slot``                        -162.6 ps                -144.7 ps
``scan_out[28]``                                  -109.6 ps                -87.0 ps
setup at SS, WNS and TNS                          -162.6, -54,294.7 ps     -153.2, -30,505.3 ps
hold at SS and FF                                 -126.0, -94.2 ps         -96.9, -81.6 ps
input register's hold at FF, worst and sum        -55.7, -2,539 ps         -26.1, -881 ps
slices into top registers, hold at FF             -30.4 ps                 +18.5 ps
===============================================  =======================  =======================

The input register's hold sums the misses of its 75 flops, which the
repair must fill with buffers. The worst path of both columns, from the
slices' completions into the merger's ``probe_slot``, is the one that the
merger's change of aebb823 removes, which this placement predates. The
input's skid entries, behind their clock gates, come up to 35.5 ps after the
mean, and their paths into the bank state are now the front end's worst. The
spread at SS is 88.7 ps against 102.1 ps, and at FF 55.4 ps against 76.9 ps.

Logic depth
-----------

A split of W on the lane credits was tried, in which W and its three flags
are worked out for none, one and two lane credits and the credits pick one at
the end. ``qee_input`` and ``qee_dispatch`` were synthesized together with the
flow's synthesis script and settings and timed in OpenSTA at SS, ideal clock
of 943 ps, no wires, inputs at the clock edge behind ``BUFx4_ASAP7_75t_R``.
A path's cells are counted with its launch flop. The figures are estimates:

=====================================  ===================  ===================
front end alone (SS, no wires)         0aab5d8              credits split
=====================================  ===================  ===================
cell area                              1,817.0 um2          2,142.8 um2
``capture_word`` into ``demand``       674.1 ps, 22 cells   664.9 ps, 18 cells
``capture_word`` into the fit flags    667.5 ps, 20 cells   691.3 ps, 18 cells
``skid_word0`` into the bank state     666.4 ps, 22 cells   675.1 ps, 17 cells
stored decode into the bank state      662.5 ps, 22 cells   711.7 ps, 22 cells
worst path between registers           674.1 ps             711.7 ps
``desc_data`` into the input register  169.9 ps, 5 cells    174.2 ps, 5 cells
=====================================  ===================  ===================

The cone from the rule index lost four cells but hardly any time, because the
mapper spread the larger logic to the same depth in time. The paths into the
fit flags and from the stored decode grew, and the area by 18%, so the RTL
stays as it was. Most of the front end's register paths lie between 645 and
675 ps alone, and run 44's misses come from its clocks.

Not run
-------

No layout run of the top took the change: neither the tree stage with its
repair nor the global route, so its effect on the routed tree and on the hold
buffers of the descriptor inputs is not measured. The trials ran on run 43's
placement, on the RTL of 0aab5d8. The scan output and the order in which the
global-route stage reads its constraints are left to the slice's and the
flow's scripts. The change touches no RTL: the top bench (16 of 16 items,
``desc_per_kcycle`` 1000, ``report_latency_max`` 9) and the unit benches of
the slice at 3, 4 and 5 banks, the data path and the control units pass on
it, and the mutant check was not run.

Runs 45 and 46
--------------

Top run 45 placed the RTL of aebb823, with the merger's completion change,
on the views of slice run 42 as finished by its pass-through ECO (the views
are written one corner a session). Top run 46 built the tree of 022567e on
that placement and went on into the global route of f169b4b, which reads the
constraints again once the wires are known. Run 45 ran on six threads and
run 46 on four, beside the slice's ECO.

=============================  ====================  =======================
figure                         run 43 (0aab5d8)      run 46
=============================  ====================  =======================
registers off the tree         slices, tick flops    and 108 north of the strip
top registers at SS            481.1 to 583.2 ps     502.0 to 604.2 ps
top registers at FF            --                    292.3 to 347.7 ps
slices against the mean at SS  --                    -8.4 to +5.7 ps
hold buffers of the stage      4,440                 515
setup at SS after repair       -112.3 ps             -83.2 ps
TNS at SS                      -17,738.3 ps          -25,440.0 ps
hold after repair              -21.3 ps              met
=============================  ====================  =======================

The figures are on placement estimates after the stage's repair. The worst
paths after the tree are the descriptor's capture flops into the bank state
(-83.2 ps), the merger's ``due_arrived`` into the report queue's
``out_event`` (-79.8 ps) and slice 2's chain end into ``scan_out[33]``
(-79.5 ps). The balancing rounds still moved 33, 51 and 16 groups on this
placement. The placement's scan report puts 1,104 to 1,105 flops on each of
the top's seven chains on ``clk``, over the 1,000 of the specification.

Run 46's global route (762,109 um, no overflow) ends at -139.9 ps at SS
(TNS -13,026.2 ps, against -24,387.3 ps in run 44) and +16.4 ps of hold at
SS, and at +60.6 ps of setup and -25.1 ps of hold at FF (run 44: -41.3 ps).
Its worst paths are the wheel's ``probe_rule`` into the upper slices'
``probe_bank``, where one BUFx16f drives 88.9 fF and the slice pin sees a
slew of 1,519 ps and 505 ps of wire, then ``desc_data`` into the capture
flops (-117.2 ps), slice 2's chain end into ``scan_out[33]`` (-107.9 ps)
and the capture flops into the bank state (-98.4 ps)::

     2   88.9   19.4   35.1  875.5 v place17342/Y (BUFx16f_ASAP7_75t_L)
              1519.2  505.1 1380.6 v u_slice2/probe_bank[0] (qee_slice)
                            -139.9   slack (VIOLATED)

The probe net needs a driver for each slice, or repeaters along the spine.
No detailed route of the top has run.
