=====================================================
Run 35: release 1.1.1 from one clean checkout
=====================================================

1. Outcome
==========

Run 35 is release 1.1.1. A clean clone of commit a37ef4b, with an empty
home folder and the build folder inside the clone, ran one command::

    make -j3 -k signoff SIGNOFF_FLAGS=--record

at the default 7 threads. It built the frozen design, the release B ECO and
the interval ECO, wrote the three levels' views and judged each level, in
146 minutes, and make ended with status 0. Every level gave SIGNOFF PASS
(29, 30 and 30 checks, the record check not applicable while recording) and
every own check passed at the three levels. The recorded figures were then
committed (commit 4b2bc18), the clone was brought to that commit, whose
changes after a37ef4b touch no input of a stage, and ``signoff run
--release`` judged each level (section 5).

The following table gives each level's sign-off figures.

=============================== ================== ================== ==================
Figure                          ``pfm``            ``pfm_eco``        ``pfm_interval``
=============================== ================== ================== ==================
Kit views                       installed          release B          release B
Setup, slow corner              +0.048 ns          +0.063 ns          +0.085 ns
Hold, fast corner               +0.044 ns          +0.054 ns          +0.053 ns
Cell area                       572,124 um2        574,542 um2        575,094 um2
Power, typical corner           74.7 mW            75.5 mW            75.5 mW
Throughput, latency             3,760.3 Mb/s, 6    3,760.3 Mb/s, 6    3,760.3 Mb/s, 6
Utilization, routed             62.60%             62.69%             62.71%
Instances changed by the ECO                       212 of 35,340      41 of 35,490
                                                   (0.60%)            (0.12%)
=============================== ================== ================== ==================

2. Frozen design
================

The frozen stages repeated runs 31 and 33 up to the detailed route. The first
timing ECO stage fell into run 33's outcome (``Found 9 endpoints with setup
violations``, section 6 of run 34), and the second round had nothing to do::

    eco_repair: 0 slew and 0 capacitance misses, setup 0.048 ns, hold 0.044 ns
    eco_repair: nothing to repair

This build is therefore of the stronger kind, and run 34b of the weaker, so
the two clean builds of this release cover both outcomes that release B's
trial has shown (-0.213 and -0.294 ns).

3. Release B ECO
================

The trial read -0.213 ns at ``port_rdata[26]`` with 36 failing endpoints. The
first round planned its moves for every endpoint below 0.08 ns, added 52
clock delay buffers, moved 10 launching registers one stage earlier and
buffered one SRAM output. The rounds then read as follows on the
extraction after each reroute::

    eco_rounds: eco_round_1 setup -0.010 -> +0.021 ns, hold +0.058 -> +0.050 ns, slew misses 1, capacitance misses 0
    eco_rounds: eco_round_2 setup +0.021 -> +0.063 ns, hold +0.050 -> +0.071 ns, slew misses 0, capacitance misses 0
    eco_rounds: margins met after 2 rounds

The first round buffered three SRAM inputs and added 21 cells, the second 4.
The ECO changed 212 of the 35,340 frozen instances (0.60%): 150 added, 62
resized and 27 of them moved, none removed.

4. Interval ECO
===============

The interval change and its antennas read +0.030 ns of setup and +0.071 ns
of hold, below the exit margin, so one round ran::

    eco_rounds: interval_round_1 setup +0.030 -> +0.085 ns, hold +0.071 -> +0.071 ns, slew misses 0, capacitance misses 0
    eco_rounds: margins met after 1 rounds

It added 4 clock delay buffers and moved one register one stage earlier.
The ECO changed 41 of the 35,490 ``pfm_eco`` instances (0.12%): 38 added and
3 resized, one of them moved. Under release 1.1's rounds, which ran only for
a miss, the level would have ended at +0.030 ns.

5. Release runs
===============

``signoff run signoff/NAME.toml --release`` judged each level in the same
clone at commit 4b2bc18, with the recorded figures.

The following table gives the verdicts.

================== ====================================================
Level              ``--release``
================== ====================================================
``pfm``            SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and
                   faults not applicable)
``pfm_eco``        SIGNOFF PASS, 31 checks
``pfm_interval``   SIGNOFF PASS, 31 checks
================== ====================================================

The static IR drop was 0.67, 0.68 and 0.68 mV on the worse rail, and the
power by group at ``pfm_interval`` 22.30 mW of clock, 30.62 mW of macros,
15.31 mW of flops and 7.28 mW of logic.

6. Not checked
==============

The port budgets in the ECO rounds' own sessions are set against a reference
register chosen before the extraction is read (run 34, section 7), so the
rounds' port readings differ from sign-off's. Sign-off measured the ports on
the extraction and passed. The garbled congestion marker files of the global
router appeared in the clone's folder (four of them) and stopped no stage.
