===========================================================
Run 32: the interval interrupt ECO on run 31's database
===========================================================

1. Outcome
==========

Run 32 developed the functional ECO of release 1.1 (plan, section 13) in a
scratch folder, on the routed ``pfm_eco`` database of run 31 and its release B
views, with the stages of ``flow/interval_eco.mk`` run by hand at 4 threads.
Run 32a was the first whole pass. The equivalence check rejected it, and the
new read path of bit 1 missed setup once extracted. Run 32b, with both fixed,
read +0.052 ns of setup and +0.048 ns of hold on the extraction after the
change, needed no repair round, and passed every check of a whole sign-off
run as level ``pfm_interval`` but the record, which held no row of that level
yet (section 6). The figures are given in the following table.

============================================ ============= ============= =============
Figure                                       Run 31 ECO    Run 32a       Run 32b
============================================ ============= ============= =============
Setup, global route, before clock delay                    +0.026 ns     +0.026 ns
``port_rdata[1]``, global route, after                     +0.114 ns     +0.114 ns
Setup, extraction after the change           +0.046 ns     -0.024 ns     +0.052 ns
Hold, extraction after the change            +0.048 ns     +0.048 ns     +0.048 ns
Repair rounds that ran                                     1, stopped    0
Cells added (change, delay, diodes)                        33            34
Equivalence with the patched synthesis                     failed        passed
============================================ ============= ============= =============

2. The change and the first tool stops
======================================

``flow/interval_eco.tcl`` adds 30 cells by name (plan, section 13.2). The
first pass ran ``repair_design`` right after the cells had been connected by
OpenDB and stopped::

    [ERROR EST-0104] inconsistent parasitics state

The estimator had marked the reconnected nets for a new estimate while the
extracted values of the others were loaded. The change stage now repairs
nothing itself: it routes the changed nets globally, estimates every net on
the global routes, reads the ``pfm_eco`` extraction back for the nets that it
holds, and times the new paths there. Repair is left to the rounds on the
extraction after the route, as in the release B ECO. A clock leaf search that
kept only nets of type SIGNAL found no leaf (the tree's nets are of type
CLOCK) and stopped the script, which now takes every net that is not a supply.

3. Run 32a
==========

At global route the OR on read data bit 1 left ``port_rdata[1]`` with
+0.026 ns, against +0.198 ns on the ``pfm_eco`` extraction. One ``buf_2`` stage
on its clock pin brought it to +0.114 ns at global route and its hold to
+0.059 ns; the hold limit for the stage was set to 0.09 ns after the first two
tries stopped at 0.2 and 0.13 ns, because the new short path from the counter
read flag leaves 0.101 ns. On the extraction after the detailed route the path
read -0.024 ns::

    0.421    3.240 v u_regs.access_address[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    ...
    0.451   10.382 v _26803_/X (sg13g2_a21o_1)
    0.300   10.682 v interval_read_or/X (sg13g2_a21o_1)
            -0.024   slack (VIOLATED)

The address flop's output took 0.078 ns more than at global route, where its
net still had its old extracted load: the decode gate on address bit 3 sat at
the middle of the upper address flops, some 50 um away, and that bit starts
the tightest register read paths (0.17 ns on release B). Bit 3 now has a
``buf_2`` beside its flop, as bits 0 to 2 had.

The equivalence check of the change alone failed on one register::

    fail registers: 1 of 3327 registers' next states differ from the synthesised netlist: u_regs.interval_event

``init_active`` resets to 1, and synthesis holds it in a clearing flop with
its data and output inverted, so that flop's output is high once
initialization has ended. The first change had taken it as ``init_active``
itself and set INTERVAL only during initialization. The script now checks
that the register is held so and uses the flop's output directly. Run 32a's
first repair round, which had started on the miss above, was stopped during
its detailed route once the equivalence failure was known.

4. Run 32b
==========

The global-route figures repeated run 32a's, since the address bit's new load
only shows once extracted. After the detailed route (0 violations, 4 minutes)
and the antenna round (2 violations, 3 diodes) the extraction read::

    worst slack max 0.052
    worst slack min 0.048
    interval_repair: 0 slew and 0 capacitance misses, setup 0.052 ns, hold 0.048 ns
    interval_repair: nothing to repair

``port_rdata[1]`` read +0.060 ns, and the worst path is one that the change did
not touch. Both repair rounds passed their input extraction on.

5. Checks
=========

The own checks on run 32b against run 31's ``pfm_eco`` database all passed:
34 of 35,475 instances changed (0.10%), none of them resized or moved; no
withdrawn cell; die, core, 9 macros and 216 ports as before; the floorplan
check with chain 0 at 467 flops; 17 clock gates; scan shift through all eight
chains by the ECO's own chain report; no unknown output after reset in the
four-state run. ``signoff run signoff/pfm_interval.toml`` on the scratch build
gave the verdict in section 6.

6. Sign-off
===========

``signoff run signoff/pfm_interval.toml`` on the scratch build (run 32b's
databases, the patched copy and its synthesis, run 31's ``pfm_eco`` database
as the frozen start) passed 30 checks and failed only the record check::

    PASS  equiv        6 of 6 items passed, 454 s
    PASS  frozen       4 of 4 items passed, 206 s
    PASS  lvs          12 of 12 items passed, 808 s
    PASS  drc          3 of 3 items passed, 1523 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pfm_interval: run once with --record, and commit it
    figures: ... setup_slack_ns=0.052003 hold_slack_ns=0.050036 ... power_mw=75.512 ...

The bench in that run was the bench patch of commit ddbac20, whose bound on
the latency of ``irq`` was looser than the interface then stated. With the
stated bound of three ``reg_clk`` cycles the ``port_protocol`` run failed
(53.9 ns), which showed that the statement left out the core's own interrupt
register. The interface now gives one ``clk`` cycle and three ``reg_clk``
cycles for both revisions, and the bench checks that bound (run 33).

Not run here: the hand-off views, which make writes. ``tests/interval_checks_test.sh``
ran on run 32b's databases and saw each own check fail on its bad input.
