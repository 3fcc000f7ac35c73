Slice: the write buffer's drain choice
======================================

Slice run 51 ended global route at -29.9 ps (TNS -466.1 ps) at SS, and 32
of its 34 failing endpoints were the ``drain_select`` flops of banks 0 and 1,
reached from ``final_write_back`` through 23 cells::

     3    5.3   76.7   90.6  469.2 ^ bank_loop[0].u_bank.final_write_back$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     8    9.4   27.8   36.6  505.9 ^ place15488/Y (BUFx6f_ASAP7_75t_L)
     ...
     1    0.7   28.1   15.8 1285.4 ^ _68875_/Y (AOI21x1_ASAP7_75t_L)
                             -29.9   slack (VIOLATED)

The write enters the choice as the entry it takes, which joins the occupied
and quiet sets ahead of their priority chains, so the write register's wide
fanout stood at the head of the deepest logic in the bank. Read on run 51's
tree with placement estimates, the worst path into ``drain_select`` from any
other register was -0.9 ps (from the queue head) and from ``valid`` +4.4 ps.

The same reading showed the rule select behind ``drain_select`` as a chain
of 15 OA21 cells into the counter SRAM's address (+2.2 ps in bank 0, whose
SRAM is clocked 91 ps before the flops). The loop that ORs the sixteen
entries into ``rule_taken``, ``rule_drained`` and ``word_or`` was built as a
chain through the entries, and the mapper kept it so.

Change
------

a79d783 finds the quiet and occupied sets, and from them the lowest and
second quiet and the lowest occupied entry, once without the write's entry
and once with it, and the write picks between the two results at the end.
The three selects are written as OR reductions over the entries, which
synthesis builds as trees.

The module was synthesized alone with the flow's script and timed in sta at
SS with ideal wires and clocks, the write arriving 130 ps after the edge and
the next lookup rule, drain and forward take 200 ps after it:

================================  ========  ===============  ========
worst slack (ps)                  before    choice for both  and the
                                            write values     OR trees
================================  ========  ===============  ========
write into ``drain_select``       +90.6     +276.0           +305.5
``valid`` into ``drain_select``   +162.1    +237.9           +252.7
next lookup rule into it          +279.7    +303.0           +312.0
``drain_select`` to read outputs  -0.7      +10.3            +138.6
cells                             6,632     7,443            7,349
area (um2)                        1,104.7   1,175.8          1,166.3
================================  ========  ===============  ========

The OR trees alone (without the choice for both values) gave +101.1 ps for
the write and +219.9 ps to the read outputs.

Equivalence
-----------

Yosys (0.69) proved the new module equal to that of d5f695d
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``,
``equiv_status -assert``): 5,228 equivalence cells, all proven. For the
proof each entry's clock gate was written in both modules as the enable it
implements (the entry loads when its write is asserted or the test enable is
high), since the gate cell has no model there. With the alternate choice
made on any quiet entry instead of a quiet pair, the same script leaves 48
cells unproven and fails. The slice unit bench at three banks (19 runs) and
the bench keys of both levels pass on a79d783.

Run 54
------

Run 54 takes a79d783 from synthesis on eight threads in a build folder of
its own, with detailed routing on twelve.

==============================  =============================================
stage                           figures
==============================  =============================================
synthesis and placement         49,882 cells, 11,570 scan flops, 54.24%
                                (run 51: 48,238 cells, 54.20%); setup -5.2 ps
                                (TNS -15.7 ps) at SS on ideal clocks, into
                                ``probe_rearm_tick`` (run 51: -5.4 ps, TNS
                                -110.2 ps); 12 chains of 964 to 965 flops
clock tree                      181 clock pins over 50 ps before the sizing,
                                80 after; registers 292.9 to 375.2 ps at SS
                                (spread 82.4 ps), 1,829 clock buffers, 1,368
                                hold buffers, 57,219 instances, 55.98%; after
                                the repair -1.5 ps (TNS -8.1 ps), hold met
                                (run 51: -14.7 ps, -34.5 ps)
global route                    overflow 0 after the full route below,
                                553,491 um; -15.3 ps (TNS -600.0 ps) at SS,
                                hold +25.2 ps at SS and +10.1 ps at FF (run
                                51: -29.9 ps, -466.1 ps)
==============================  =============================================

No ``drain_select`` path is among the failing ones at global route. They
now run from ``issue_counter_early`` into the counter SRAMs of banks 1 and
2 (-15.3 ps and -14.4 ps).

The stage's last repair, on the final guides, ended at +0.2 ps with hold
met after 140 hold buffers at the counter SRAMs' ``wd_in`` pins, and the
incremental route that follows it stopped with five edges over (four on M2,
one on M3)::

    [ERROR GRT-0116] Global routing finished with congestion.

The stage now catches that error and routes every net from the access
points (840b137). That route ended with no overflow, and the repair's
+0.2 ps read -15.3 ps on its guides. Detailed routing started from it.

The detailed route on twelve threads took 2 h 14 min (25.5 GB at its
peak), with 17,215, 2,300, 1,762, 63, 8, 8 and 0 router markers after its
seven passes, 451,211 um of wire and no antenna violation. Extracted, the
routed slice read -22.0 ps at SS and hold -1.5 ps at SS, +179.3 ps and
+4.1 ps at FF.

ECO
---

The first ECO round repaired to +0.1 ps (hold +16.6 ps at SS, +8.2 ps at FF)
on estimates for its 65 changed nets, renamed ``scan_out[3]``'s internal net
and left 43 clock pins and 20 other pins over the slew limit on estimates.
Its detailed route stopped in its third pass, after 1,269 and 620 markers::

    [ERROR DRT-1231] Pin bank_loop\[0\].u_bank.u_buffer.entry_loop\[5\].word\[94\]$_DFF_P_/SI does not have access point

The flop's SI net had not been touched by the repair. The ECO now also
destroys the wires of every signal net of each cell in a changed cell's row
within 0.5 um of it, clock nets excepted, and reports their count. The round
was started again with that change, from the same routed database.

The second try (1bcb7de) rerouted 277 nets, 212 of them beside changed
cells, and stopped at the same pin in the same pass. On the legalized
database of that round, ``pin_access`` gave the SI pin one access point, its
net (``_07554_``) still had its wire, and no cell within 1 um of the flop
had changed. The ECO now takes a list of cells whose signal nets are routed
anew as well (``ECO_REROUTE_INSTS``, 16c589c), and the slice's first round
names that flop. The third try rerouted 281 nets and routed to 0 markers
(2,137 markers after the first pass). Extracted, in that session and again
in one of its own, the round read -18.0 ps at SS (hold +16.7 ps), +189.7 ps
and +8.4 ps at FF, against +0.1 ps on the repair's estimates.

The second round's first try swapped 34 cells to a faster Vt and gave the
three counter SRAMs' clock taps the RVT BUFx8, moved no cell and skipped the
detailed route. Its repair read +2.7 ps, yet the finished slice read -26.1
ps at SS, into bank 1's counter SRAM with its clock 25.6 ps earlier than
before the round. The finished slice's extraction held 101 fewer nets than
the first round's: the nets of the swapped cells had come out of the repair
and the incremental route without their wires, and the tap's input net was
timed with its pins alone (5.9 fF against 24.9 fF). The ECO now routes every
signal net that has no wires (6e913e2), and the second round was run again
with that change.

The second try of the second round routed the 101 nets to 0 markers and
read +2.9 ps at SS (hold +16.6 ps), +189.6 ps and +8.1 ps at FF after
extraction. The finish stage read setup and hold met at both corners, with
54,906 cells, 56.54% of the core, and the clock pins of the registers at
277.1 to 360.1 ps at SS.

Sign-off
--------

The sign-off run of the finished slice (``signoff run`` with ``--record``,
bench of fefc643, twelve threads, beside the new run of the second round
below on ten) ended::

    SIGNOFF FAIL qee_slice (not signed off): 26 passed; failed: electrical

=====================  ==========================================
check                  result
=====================  ==========================================
slack                  setup +2.9 ps at SS, +133.3 ps at TT,
                       +189.7 ps at FF; hold +17.1, +13.1 and
                       +7.7 ps; shift mode +4,568.7 ps at SS
electrical             slew and capacitance pass at every mode
                       and corner; port_buffers fails on
                       ``cfg_in_valid``
ir                     0.46% (2.91 mV) on VDD, 0.41% on VSS
power                  23.571 mW
mutants                26 of 30, control 19 of 20
coverage               100% of lines, 98.9% of branches
bench                  12 runs in 57 s
=====================  ==========================================

DRC, LVS, routing, equivalence, gate-level bench, crossings and the rest
pass. ``cfg_in_valid`` drives the AND2 of ``chain_in_valid``'s synchronous
reset, so the port meets logic with no buffer between; every other input
reaches a buffer, an HB delay cell or a register. The ECO's second round now
gives such an input a BUFx4 at its pin (``ECO_PORT_BUFFERS=1``, 6a98ec9),
which on the first round's database finds ``cfg_in_valid`` and
``scan_mode``. That round was started again from the first round's database.
It buffered both ports, rerouted 12 nets (8 beside changed cells) and the
113 without wires, and routed to 0 markers at +2.9 ps at SS (hold +16.6 ps,
+8.1 ps at FF). The first sign-off run on it passed the electrical
check's 13 slew, capacitance and port buffer items but failed the check on
the pending row written for ``cfg_in_valid``, which no longer covered a
failure, and was stopped; the row was removed and a second whole run
started.

The project's checks on this sign-off run: the scan shift passes through all
12 chains, and the clock slew check fails at 24 pins over 60 ps at SS (5 at
TT, 3 at FF), worst 86.6 ps at the input of bank 1's limits SRAM tap buffer,
none at a register's clock pin.

The second whole run on the same database, with the row removed and
fourteen threads, ended::

    SIGNOFF PASS qee_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +2.9 ps at SS, +135.1 ps at TT and +189.2 ps at FF, hold +16.6
ps at SS and +8.1 ps at FF, shift mode +4,569.2 ps at SS, IR drop 0.46%
(2.91 mV), 23.571 mW, mutants 26 of 30 and control 19 of 20, coverage 100%
of lines and 98.9% of branches. runs/signoff.csv holds its figures. On this
run's netlist the project's scan shift passes through all 12 chains and the
clock slew check at SS reads the same 24 pins over 60 ps (worst 86.6 ps);
its TT and FF runs were made on the first sign-off run's netlist only.

