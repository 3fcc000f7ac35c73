Slice: scan enable in the flow's timing
=======================================

The first placement of the slice (four banks, 9,166 flops) reported a worst
setup slack of -1775.8 ps at SS. Every one of the worst paths started at
``scan_en``::

    471.0  471.0 v input external delay
     34.3  505.3 v scan_en (in)
     60.5  565.9 v load_slew3426/Y (BUFx16f_ASAP7_75t_R)
    ...
     51.4 2634.8 v load_slew3257/Y (BUFx16f_ASAP7_75t_R)
      2.7 2637.5 v bank_loop[2].u_bank.buffer_word[81]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                 -1775.8 slack (VIOLATED)

The swap connects the SE pin of every scan flop to ``scan_en``, and
``repair_design`` buffered that net of 9,170 loads as a chain of 401 buffers,
about 40 deep. The flow SDC leaves ``scan_en`` free so that the shift paths get
their hold repair, and it therefore timed this net against the 943 ps clock. In
the sign-off modes the port is either constant (``func``) or clocked at 10 ns
(``shift``), where 2.6 ns of distribution fits within the 5 ns budget.

The flow SDC now gives the paths from ``scan_en`` a multicycle of ten core
periods for setup, with the hold check kept at the launch edge. The exception
is written for the flow only, so sign-off never reads it, and the timing views
of the slice leave it out.

=============================  ==========  ===========
figure (SS, placed)            before      after
=============================  ==========  ===========
WNS                            -1775.8 ps  -593.6 ps
TNS                            -8,263,018  -1,010,849
worst endpoint                 SE pins     event FIFO
=============================  ==========  ===========

The remaining paths after the change were logic paths of the RTL and of its
mapping, taken up in the record of the ABC mapping. The chain of buffers on
``scan_en`` is still there. It passes shift timing, but its depth has not been
checked against the shift hold at FF, which waits for the clock tree.
