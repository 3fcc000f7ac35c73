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

Its placement, tree, global and detailed route ran on 9675d13. From the
routed database, a copy went through extraction, a pass-through ECO
(``ECO_REPAIR=0``), finish and GDS on the scripts of 1b49e7f, and that
layout is the one signed off below. The build folder itself went on into the
ECO with repair, which sizes the clock drivers (3c1853d) before the setup
and hold repair.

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

Sign-off
--------

The sign-off run of the pass-through layout (``signoff run`` with
``--record``, four threads) ends SIGNOFF FAIL with 18 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 34
     - run 42
   * - setup at SS (func)
     - -27.4 ps, TNS -435.2 ps
     - -11.5 ps, 19 endpoints, TNS -78.8 ps
   * - setup at FF, TT (func)
     - +238.2 ps at FF
     - +175.2 ps, +126.2 ps
   * - hold at FF, TT, SS
     - -2.6 ps at FF, -8.7 ps at SS
     - +3.7 ps, +7.2 ps, +13.2 ps
   * - router markers, sign-off routing rules
     - 59, 43 markers
     - 0, pass
   * - DRC, LVS, electrical
     - fail, fail, fail
     - pass, pass, pass
   * - IR drop, power
     - 0.46%, 23.0 mW
     - 0.46%, 23.1 mW
   * - coverage (lines, branches)
     - 100%, 98.5%
     - 100%, 98.7%
   * - mutants (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20

The worst setup path runs from bank 0's write buffer ``valid[9]`` into the
counter SRAM's ``wd_in[58]``. Gate-level simulation, equivalence with the
synthesized netlist and with the RTL fail on one cause. The scan restitch
left the end of each chain on a net still named after its ``scan_out``
port, and in run 42 repair buffers drive the nets of chains 1 and 3, so the
written netlist joins those chain ends, which also feed logic, to the
ports. Equivalence then finds ``event_data[54]`` and bank 2's counter SRAM
``addr_in[3]`` different, the bench run ``slices`` reads a wrong tick in an
event, and the project's scan shift check reads X at ``scan_out[1]`` and
``scan_out[3]`` (the other ten chains pass). The layout's own connectivity
passes LVS. Commit f0bfd88 keeps each output port on its own net, as the
inputs already are. The project's clock slew check finds 116 pins over 60
ps at SS, worst 127.6 ps at the input of bank 0's counter SRAM tap buffer,
with no ECO sizing on this layout.

ECO with repair
---------------

On the extracted wires the routed slice read -11.5 ps of setup at SS and
+3.7 ps of hold at FF, with 200 clock pins over 55 ps at SS. The ECO sized
the clock drivers, then repaired setup by Vt swap, sizing and pin swap from
-18.9 ps to +0.1 ps (on the extracted wires, with estimates for the nets it
changed), and hold with 23 delay cells (34 cells resized for setup). Its
detailed route of the changed nets counted 634 markers at 30% of its first
pass and 1,831 at 80%, and the machine stopped it there for lack of memory
(25 GB resident, beside a sign-off run and the top's global route). No
database of the repaired ECO was written.
