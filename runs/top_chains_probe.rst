Top: nine chains, a probe register for each slice, and a first detailed route
=============================================================================

Top run 52 takes the top RTL of 1de39d3 through placement, the clock tree
and global route, on slice run 42's views (the views that runs 45 and 46
used), on four threads. Top run 53 is the detailed route of run 46's global
route.

Changes
-------

- The top's seven chains on ``clk`` held 1,104 to 1,105 flops each in runs
  41 to 46, over the specification's 1,000, and ``make check-floorplan-top``
  failed chains 48 to 54 on run 45's placement. The top now has nine chains
  of its own, eight on ``clk`` and one on ``ring_clk``, and 57 scan ports.
- Run 46's worst path at global route (-139.9 ps) ran from the wheel's
  ``probe_rule`` into the upper slices' ``probe_bank``: one register for all
  four slices, a BUFx16f on 88.9 fF and 505 ps of wire. The wheel now sends
  the bank and index to each slice from a register of its own, loaded only
  for that slice's probes.
- The tree stage sizes the drivers of clock nets with a pin over 50 ps
  (runs/slice_oldest_first.rst).

The wheel's unit bench and the top bench runs ``wheel``, ``workload``,
``slices``, ``crossings`` and ``slice_events`` pass on it.

Run 52
------

==============  ============================================================
stage           figures
==============  ============================================================
placement       48,800 cells, 8,200 scan flops, 76.78% of the core; chains
                48 to 55 hold 971 to 972 flops, chain 56 on ``ring_clk``
                429; setup -55.8 ps (TNS -3,544.6 ps) and hold -36.7 ps on
                ideal clocks (run 45: -63.1 ps, -5,105.5 ps, -49.6 ps)
clock tree      452 clock pins over 50 ps before the sizing, 61 after;
                top registers 529.8 to 596.5 ps at SS (spread 66.7 ps; run
                46: 502.0 to 604.2 ps), slices -11.0 to +3.1 ps against the
                top's mean at SS and +3.1 to +24.5 ps at FF; 1,144 clock
                buffers, 70,511 instances, 77.23%; after the repair setup
                -83.6 ps (TNS -14,394.4 ps), hold met (run 46: -83.2 ps,
                -25,440.0 ps)
global route    no overflow, 791,791 um; setup -598.1 ps (TNS -46,499.0 ps)
                at SS after the repair, hold met (run 46: -139.9 ps,
                -13,026.2 ps)
==============  ============================================================

After the tree the worst paths run from the input's skid registers into the
dispatcher (``skid_decode0`` into ``next_sequence``, -83.6 ps;
``skid_word0`` into the bank demand flops), from slice 2's chain end into
``scan_out[33]`` (-78.6 ps) and from ``desc_data`` into ``capture_decode``;
no probe path is among them.

At global route the timing falls apart on detours. Before the repair the
worst path read -1,268.3 ps, after the first repair -280.6 ps (into
``u_wheel.result_rearm_tick``), on the final guides -1,690.5 ps, and after
the last repair -598.1 ps, on the configuration chain from slice 2 into
slice 3::

     1   17.1  198.0  511.3  822.4 v u_slice2/cfg_out_data[20] (qee_slice)
     1   97.4   71.7  114.2  936.6 v chain_u_slice2cfg_out_data_20_0/Y (BUFx4f_ASAP7_75t_L)
     1   16.4  100.1  912.7 1849.3 v chain_u_slice2cfg_out_data_20_1/Y (BUFx4f_ASAP7_75t_L)

A BUFx4f drives 97.4 fF there, several hundred microns of detour, and slice
2's clock pin is reached at 311.1 ps with 101.6 ps of slew, against 230.8 ps
after the tree. The congestion map shows the spine between the lower slices
full over its length and the row channel's crossing with it crowded. The
wheel's per-slice registers send 22 nets up that spine to the two upper
slices where the shared register sent 11, so the change that removed run
46's worst path has crowded the spine that the configuration chain and the
slices' clock feeds share. All four register groups stand in the strip
(``bank[0]`` of the four at x 80.1, 110.8, 183.6 and 184.9 um, y 85 to 88
um, read from run 52's global-route database), since the spine and the row
channel are kept from the placer, so each upper slice's 11 nets climb the
whole spine from y 88 to the slices' pins at y 311. Next: take the long nets
to the upper slices onto M7 over the lower slices (the global router has no
layer range for single nets, so this needs a region adjustment or a route
of their own), or let those registers stand in the row channel beside the
upper slices' pins, and judge it at global route.

Run 53
------

Run 53 routed run 46's global route in detail (top RTL of aebb823, route
stage of e56132e, six threads, at most 20 passes). It was stopped in the
router's first pass after about 65 minutes, at 18.0 GB and growing, when
the machine's 47 GB ran short beside the slice's ECO (25 GB). The first
pass had reached 20% with 3,953 markers. No top GDS exists yet. The top's
detailed route needs the machine to itself, or the slice's router off it.
