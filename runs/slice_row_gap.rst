Slice: SRAM row gap and delay cells for hold
============================================

Run 36 left two router markers that no pass could clear, both M4 spacing
between a bank 0 SRAM's first read data pin and the bank 2 SRAM that abutted
it, and its hold repair had grown to 4,886 buffers by the end of global
route. Run 42 takes two changes through the whole flow on ten threads, on
the slice RTL of 316bef2 (that of 55d5603 but for a comment):

- the floorplan leaves 0.48 um between the SRAM rows (commit d521d24);
- hold repair may use the kit's HB delay cells, which DONT_USE bars from the
  rest of the flow (commit 9675d13). On run 36's placement the same hold
  margin took 118 HB4xp67 where it took 184 BUFx2.

Its placement, tree, global and detailed route ran on 9675d13. The ECO,
finish and GDS stages ran on the scripts of 1b49e7f, which add the ECO's
clock driver sizing (3c1853d) and keep the HB cells to the slice.

Placed areas
------------

.. list-table::
   :header-rows: 1

   * - placed run 42
     - area (um2)
     - count
   * - cells
     - 7,499.9
     - 44,771
   * - taps
     - 114.0
     - 3,909
   * - SRAM macros
     - 8,426.9
     - 6
   * - core
     - 30,396.9
     -
   * - core at 53% of cells, taps and macros
     - 30,265.6
     -

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 36
     - run 42
   * - placed, setup at SS
     - -4.7 ps, TNS -18.0 ps
     - -29.8 ps, TNS -122.1 ps
   * - tree, setup after repair
     - -3.7 ps
     - -10.4 ps, TNS -53.9 ps
   * - registers at SS
     - 307.8 to 407.1 ps
     - 310.2 to 402.6 ps (mean 356.4)
   * - hold cells of the tree stage
     - 2,489
     - 1,613
   * - global route, setup at SS
     - -33.1 ps, TNS -532.0 ps
     - -12.9 ps, TNS -124.1 ps
   * - global route, hold at FF
     - +9.1 ps
     - +9.9 ps
   * - hold cells by the end of global route
     - 4,886
     - 1,786 (1,784 HB4xp67 in the routed database)
   * - utilization at global route
     - 55.05%
     - 54.94%
   * - router markers by pass
     - 18,468, 2,466, 2,036, 147, 18, 3, 3 (stopped)
     - 16,703, 2,236, 1,762, 104, 0
   * - detailed route time
     - stopped after about 3 h
     - 2 h 34 min

The placement is that of the row gap's trial (-29.8 ps), worse than run 36's
at placement, but the tree and global route ended better, since the hold
repair no longer filled the write buffer's entries and scan hops with
buffers. The worst path at global route runs from ``issue_counter_early``
into the counter SRAM's ``wd_in`` (-12.9 ps), and 20 endpoints fail.

Both SRAM markers of run 36 are gone, and the router ended clean after five
passes, so the route stopped well short of its limit of 12.
