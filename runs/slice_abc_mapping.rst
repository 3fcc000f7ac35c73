Slice: ABC mapping of adds and compares
=======================================

With the three-bank RTL the placed slice missed setup by 476.6 ps at SS. The
worst paths ran from a counters macro through the forward select and the
saturating add into ``sum_word``, and from a limits macro through the
threshold compare into the event registers. The add was mapped as a ripple::

    239.8  239.8 v bank_loop[2].u_bank.u_counters.u_macro/rd_out[2] (fakeram_256x128)
     43.3  576.8 v _26955_/Y (AO211x2_ASAP7_75t_R)
     45.0  621.8 v _26966_/Y (AO211x2_ASAP7_75t_R)
     ...
     48.2  926.1 v _27000_/Y (OR3x1_ASAP7_75t_L)
     59.2  985.3 v _27001_/Y (OR3x1_ASAP7_75t_R)
     ...
           1362.9  data arrival time             -476.6 slack (VIOLATED)

Two causes were found. ABC sees the macro outputs as arriving with the clock,
although the fakeram's clock-to-output is 240 ps at SS with its derate. And the
stock ABC script (``&dch``, ``&nf``) left the Kogge-Stone adds of Yosys as
chains. Alone between flops, the 39-bit saturating add came out at 885 ps in
ABC's own estimate with a 100 ps target, and at 929 ps with 943 ps. The classic
mapper (``map -D``) with buffering and sizing mapped the same add at 387 ps,
and a script with SOP balancing (``&syn2``, ``&if -g``) at 404 ps.

Synthesis now runs ``strash; dch; map -D; buffer; upsize; dnsize`` with a
target of 600 ps, which is the 943 ps period less the macro's clock-to-output
and some room for wire. Unplaced netlists of one RTL copy gave:

==============================  ==========  ==========  ==========
ABC script and target           cell area   cells       WNS, no wire
==============================  ==========  ==========  ==========
stock, 943 ps                   3,843 um2   26,512      -494.4 ps
map, 943 ps                     4,049 um2   30,823      -265.7 ps
map, 700 ps                     4,055 um2   30,841      -42.2 ps
map, 600 ps                     4,080 um2   30,975      met
map, 500 ps                     4,152 um2   30,775      met
==============================  ==========  ==========  ==========

After placement the slice went from -476.6 ps to -127.1 ps of WNS at SS and
from -286,048 ps to -36,621 ps of TNS, for 6% more cell area. The paths that
were left are taken up in the record of the placement repair.
