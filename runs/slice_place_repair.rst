Slice: timing repair at placement
=================================

After the change of ABC script the placed slice missed by 127.1 ps at SS. The
worst paths were lost in drivers rather than in logic depth::

    163.2  163.2 ^ u_cfg.data_loop[1].word[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   slew 259.3
    161.5  324.7 v _44051_/Y (INVx1_ASAP7_75t_R)                                  slew 185.3
    ...
           1005.9  data arrival time             -127.1 slack (VIOLATED)

A minimum-size flop and an INVx1 drove 20 fF and 12.5 fF across the slice, and
on the paths into the counters' ``wd_in`` an AND3x1 drove 11.6 fF in 112 ps.
``repair_design`` leaves these alone, since they break no slew or capacitance
limit. The placement stage now runs ``repair_timing -setup`` after
``repair_design``, ahead of detailed placement.

==========================  ==========  ==========
figure (SS, placed)         before      after
==========================  ==========  ==========
WNS                         -127.1 ps   -7.1 ps
TNS                         -36,621 ps  -45.6 ps
cells (without taps)        31,075      32,382
utilization                 53.31%      54.07%
==========================  ==========  ==========

The repair took under a minute. It added 0.8 points of utilization, which the
outline then absorbed (see the record of the outline). Hold at FF stays at
-9.9 ps on scan shift paths, which are repaired after the clock tree.
