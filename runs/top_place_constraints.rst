Top: crossing constraints, scan order and scan ports at placement
=================================================================

The first placement of the top on the slice's placed views missed by 222.5 ps
at SS. Its two worst groups had one cause. The scan swap in the placement
script destroys every plain flop and creates its scan twin under the same
name, after the constraints are read, so the bounds on the ``clk`` to
``ring_clk`` crossings, which name the crossing registers, went with the old
flops. The flow then timed the crossings as synchronous paths between edges
5 ps apart::

    910054.8 ^ u_config.access_data[81]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    910170.4 v u_ring_node.hold_data[81]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
     -222.5   slack (VIOLATED)

``repair_timing`` isolated the crossing branch of each ``access_data`` bit and
strung 33 ``BUFx2`` cells on the other branch, the register's own shift path,
which then failed by 205.9 ps. The top now reads its constraints after the
swap. Read a second time over the stale exceptions, they crash OpenSTA in
``PathDelay::mergeable``, so the top reads them once, after the swap.

Three more groups had causes of their own:

- ``scan_out[38]`` (-219.7 ps) came from the tick's capture flop at the north
  edge, since the last chain of the serpentine order ended there, 490 um from
  its port. The top's chains now run out over every other flop and back over
  the rest, so each ends beside its start.
- ``scan_in`` of the upper slices' chains (-53 to -105 ps) ran about 400 um from
  the south edge to the slices' pins, with 471.5 ps of input delay, a 123 ps
  setup inside the slice and 33 fF on the slice's pin. Sign-off's ``func`` mode
  times these ports at half the 943 ps period as well, because neither the
  slice's timing view nor the flops' Liberty tie the scan input's check to
  ``scan_en``, so the flow keeps that timing. The ports of chains 8 to 23 now
  sit on the west edge at the row channel, 140 to 170 um from the pins.
- ``u_merger.probe_slot`` and ``choose`` (-42.1 and -36.4 ps) started at the
  upper slices' completion outputs, which passed a slot decode and a 16-way
  select by the head pointer before the priority pick. The merger now compares
  the arriving tags with the four window entries directly. Yosys proves the
  new merger equivalent to the old one (``equiv_induct``), and the bench gives
  the same results as before, with ``test=banks`` still the only failing run.

``u_dispatch.range_errors`` (-171.1 ps) met timing without a change once the
repair no longer spent itself on the crossings.

==============================  ==============  ==============
figure (SS, placed)             before          after
==============================  ==============  ==============
WNS                             -222.5 ps       -1.5 ps
TNS                             -52,855 ps      -8.8 ps
failing endpoints               30              9
hold WNS (FF, ideal clocks)     -9.8 ps         -9.8 ps
cells (without taps)            25,932          25,169
cell and tap area               4,735 um2       4,639 um2
core utilization                73.49%          73.43%
==============================  ==============  ==============

The top's chains 32 to 38 hold 834 or 835 flops and chain 39 holds 429. The
remaining misses are the merger's choice into the report output register
(-1.5 ps) and a dispatcher bank depth (-0.9 ps). Hold at FF is left to the
repair after the clock tree. The floorplan and scan check passes all 78 items.

Both runs used the slice's views written from its placed database with ideal
clocks, and the fakerams' typical-only views, so every figure is an estimate.
No clock tree, global route or extraction had run. The "before" column is
the flow's own report on working tree a2da752 with the top's floorplan edits,
except the endpoint count, which comes from its placed database with the
constraints read afresh. The "after" column is the same tree with the changes
above.
