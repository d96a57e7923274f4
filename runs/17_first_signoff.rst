========================================
Run 17: first routed pass and sign-off
========================================

1. Outcome
==========

The RTL of commit bd08e09 (flush read data registered ahead of the counter
sum) went through the whole flow on the facing-pair floorplan, with the
macros' pin edges cleared of the global router's cell boundaries and Metal5
over the macros closed to the global router (commits 609efea and b879803).
Every global route of the stage had no overflow, detailed routing took
4 minutes on 8 threads and left 6 markers, and the whole sign-off run was
made on the result for the first time. It ended SIGNOFF FAIL. Apart from the
rows of signoff/pending that no longer fail, the failing checks were routing
and LVS (one short), timing, electrical rules, port skew and the record.

2. Global routing
=================

The counter macros' pins had sat 0.18 um inside a routing cell that the
macro almost filled, and context bank 0's pin edge lay exactly on a cell
boundary. Each macro now moves by less than one 7.2 um cell, away from its
channel, so that its pin edge lies 1 um outside a boundary. The next
placement still left five Metal4 edges over capacity at hunt bank 1, where
nets ran on Metal5 over the macro and came down into the pin row through
Metal4 that the macro blocks. With Metal5 over every macro at no capacity
the first route had none::

    Metal4          278649         91140           32.71%             0 /  0 /  0
    Total          1033526        395782           38.29%             0 /  0 /  0
    global_route: first overflow 0

The incremental routes after repair also had none, and setup repair on
global-route parasitics went from -2.65 to -0.17 ns with 2 endpoints left.
The stage then routed every net afresh, which moved the repaired nets: the
estimate fell to -0.68 ns and 76 nets broke the antenna rule again. That
full route is now made only when an incremental route leaves overflow.

3. Sign-off
===========

The whole run (signoff 1.6d) read the routed database, the GDS
and the synthesized netlist. The table gives the checks that did not pass
on their own merits.

=============  ==========================================================
Check          Result
=============  ==========================================================
routing        2 Metal4 shorts of net25068 to VDD at hunt bank 1's pin
               edge (432.0, 1073.5 um)
lvs            the same short; otherwise clean, macros as black boxes
slack          setup -2.635 ns at the slow corner (398 of 7,175
               endpoints), hold -0.023 ns at the fast corner (6)
electrical     115 slew and 47 capacitance misses at the slow corner,
               worst 4.77 ns on a net whose repair the full route undid
clocks         port skew 0.80 ns against 0.5: scan chain 2 ended on a
               flop behind the counter flush clock gate
record         no recorded run yet
=============  ==========================================================

DRC (17 minutes), gate-level simulation of both netlists, equivalence,
crossings, power (74.3 mW) and static IR drop (0.05%, fed over the 64
TopMetal1 pin shapes of each rail) passed, as did placement, macros, grid,
antenna, parasitics, corners and the SDC checks. Their pending rows were
stale and failed as such.

The worst setup paths after the extracted run were the hunt write data
behind u_hunt.update_clear (-2.64 ns), the register read multiplexer
(-2.06 ns) and the channel event decode (-1.65 ns), each through a net with
several nanoseconds of slew, and the counter register reads (-1.17 ns)::

    -1.174453 counter_read_data[5]$_DFF_P_/D  u_counters.u_counter_set0.u_macro/A_DOUT[53]

4. Repair on the routed database
================================

A trial of the new timing ECO stage on this database (extracted parasitics
with the capacitance scaled by 1.12, repair of design rules, setup and hold)
brought setup from -2.81 to -1.08 ns with 8 endpoints left, all of them
counter register reads, and hold to +0.031 ns. Its incremental detailed
route then stopped on wires that the router had written at off-grid macro
pins (DRT-1010), so the stage routes every signal net afresh.

5. Changes that follow
======================

- The counter register read now registers the held word beside the macro
  pins and selects the field one cycle later (commit 1ef22ae).
- Each scan chain ends on a flop clocked straight from the tree.
- No full reroute after repair unless an incremental route overflows.
- The timing ECO stage between detailed routing and fill.
