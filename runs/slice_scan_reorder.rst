Scan chains in clock arrival order
==================================

Hold repair after the slice's clock tree (run 9) inserted about 7,200 delay
cells, most of them on scan-in paths, and stopped with hold still at
-26.7 ps. The chains had been stitched by location after global placement,
before the tree existed, so neighbours in a chain often sat under different
clock gates and leaves. Of the 7,313 hops, 3,651 went from a flop to one
clocked later, with 11,930 ps of such skew in all, and a direct QN to SI hop
cannot absorb tens of ps at FF.

The clock tree stage now restitches the slice's chains once the tree is
built, before its repair (``flow/scripts/scan_reorder.tcl``, enabled by
``SCAN_REORDER`` in the slice's make file). The flops are grouped by the leaf
net that clocks them and the leaves taken from the latest arrival at FF down,
the nearest leaf within 4 ps of the latest first, and the flops of a leaf
nearest first. Distance counts wire inside the launch flop's own output net
box at a quarter, which kept the functional nets from growing. Each chain
keeps its ports and its length, no chain ends on a synchronizer's first
stage, and the chain report is rewritten from the database.

Run 10 is the clock tree stage of run 9's placement with the reorder, in a
scratch build of the working tree after commit baf9cf1, on four threads
(29 min).

=================================  ==================  =================
clock tree stage                   run 9               run 10
=================================  ==================  =================
SI hold misses at FF, tree built   1,324 (-8.9 ns)     125 (-0.4 ns)
setup TNS before repair            -41.65 ns           -47.28 ns
hold TNS before repair             -20.41 ns           -12.38 ns
setup after repair, WNS / TNS      -24.2 / -1,930 ps   -25.6 / -1,080 ps
hold after repair, WNS / TNS       -26.7 / -1,756 ps   0.0 / 0 ps
hold cells                         7,200               5,123
instances                          44,407              42,362
utilization                        56.09%              55.54%
scan wire, pin to pin              29,108 um           32,543 um
=================================  ==================  =================

The chain check of the floorplan script passes on run 10's database with its
new report (29 items), and fails on all eight chains with the old report. The
scan shift simulation passes on all eight chains of the stage's netlist. Shift
setup at 10 ns is met with 4.6 ns to spare.

Most of the remaining hold cells serve the SRAM inputs and the logic in front
of them, whose worst endpoints are the counter macros' ``wd_in``. Run 10 was
not routed. The top's chains, which pass through the slices, are not
reordered. Once the stage has run, the chain report describes the clock tree
database, so the floorplan check's chain items then apply to that database
and no longer to the placed one.
