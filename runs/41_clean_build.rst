=====================================================
Run 41: the four levels from one clean checkout again
=====================================================

1. Outcome
==========

Run 41 repeats run 39's command on a replaced machine whose build folders
were empty. A clean clone of commit 170eac3, with an empty home folder and
the build folder inside the clone, ran::

    make -j3 -k signoff SIGNOFF_FLAGS=--record

at the default 7 threads, from 11:27 to 14:45 (198 minutes), and make ended
with status 2. No input of a stage has changed since commit d78eb8d, the
commit of run 39, so the two runs built from the same sources.

The three released levels gave SIGNOFF PASS and passed every own check.
Level ``pfm_power`` gave SIGNOFF PASS at 67.25 mW, but its repair rounds did
not reach the exit margins and its clock tree check failed, so release 1.2
is again not signed off. The recorded figures stayed in the clone and were
not committed, since the released levels keep the figures of their release
run (run 35).

The following table gives each level's sign-off figures.

=============================== ================== ================== ================== ==================
Figure                          ``pfm``            ``pfm_eco``        ``pfm_interval``   ``pfm_power``
=============================== ================== ================== ================== ==================
Sign-off                        PASS, 29 checks    PASS, 30 checks    PASS, 30 checks    PASS, 30 checks
Setup, slow corner              +0.038 ns          +0.083 ns          +0.059 ns          +0.016 ns
Hold, fast corner               +0.044 ns          +0.054 ns          +0.055 ns          +0.055 ns
Cell area                       572,102 um2        574,517 um2        574,954 um2        542,533 um2
Power, typical corner           74.74 mW           75.50 mW           75.48 mW           67.25 mW
Instances changed by the ECO                       273 of 35,340      32 of 35,493       2,472 of 35,525
                                                   (0.77%)            (0.09%)            (6.96%)
ECO rounds                                         2                  1, input met       2, input kept
Own checks                      passed             passed             passed             clock tree failed
=============================== ================== ================== ================== ==================

2. Frozen design and release B
==============================

The frozen design did not repeat runs 35 and 39. Placement gave the same
UPDATE loop figure (-0.079 ns at ``forward_context[225]``), and the first
timing ECO stage found 6 endpoints with setup violations where run 35 found
9, then::

    eco_repair: 0 slew and 0 capacitance misses, setup 0.038 ns, hold 0.045 ns
    eco_repair: nothing to repair

This is the known split of two clean builds inside the incremental global
router (runs/34_eco_exit_rule.rst, section 6), now seen across two machines
as well. The release B ECO's first stage added 50 clock delay buffers, moved
11 launching registers one stage earlier and buffered one SRAM output
(``u_hunt_bank0.u_macro/A_DOUT[13]`` at 58.6 fF). Its rounds read::

    eco_rounds: eco_round_1 setup -0.025 -> +0.034 ns, hold +0.051 -> +0.050 ns, slew misses 0, capacitance misses 0
    eco_rounds: eco_round_2 setup +0.034 -> +0.083 ns, hold +0.050 -> +0.071 ns, slew misses 0, capacitance misses 0
    eco_rounds: margins met after 2 rounds

No SRAM output was over sign-off's 64 fF at ``pfm_eco`` or ``pfm_interval``.
Run 39's failure on ``u_context_bank1.u_macro/A_DOUT[29]`` did not recur,
but the rounds still do not look at SRAM outputs, so that limit of the
release B and interval rounds stays open. The interval round found its
input within the margins (+0.059 ns) and passed it on.

3. Power ECO
============

The resize took 294 leaves to ``buf_4`` (292 in run 39) and 225 to
``buf_8``, 69 of them gated leaves kept from ``buf_4``, removed the 300
dummy loads, moved 1,635 of 1,869 signal cells it tried one size down, and
buffered ``u_context_bank1.u_macro/A_DOUT[29]`` at 60.3 fF. After its reroute it read::

    power_resize: after setup 0.0157 hold 0.0553 slew 9 capacitance 0 rule 3 deficit 0.0243 met 0

The first round sent three leaves back (one of them ``reg_clk``'s
``clkbuf_2_0__f_u_regs.access_clk``, 0.016 ns at ``u_regs.access_address[3]``)
and read +0.006 ns, and the second read -0.052 ns, so the driver stopped and
kept the resize's database::

    eco_rounds: power_round_1 setup +0.016 -> +0.006 ns, hold +0.055 -> +0.071 ns, slew misses 1, capacitance misses 0, rule misses 0
    eco_rounds: power_round_2 setup +0.006 -> -0.052 ns, hold +0.071 -> +0.072 ns, slew misses 1, capacitance misses 0, rule misses 0
    eco_rounds: kept the input, setup +0.016 ns, hold +0.055 ns, deficit 0.024 ns, met 0

The clock tree check failed in both modes on five figures at the slow
corner::

    insertion  clk                                                slow       2.614     2.582    -0.032 FAIL
    lead       u_hunt_bank0.u_macro/A_CLK                         slow       0.152     0.175    +0.023 FAIL
    lead       u_hunt_bank0.u_macro/B_CLK                         slow       0.152     0.175    +0.023 FAIL
    lead       u_hunt_bank3.u_macro/A_CLK                         slow       0.156     0.176    +0.020 FAIL
    lead       u_hunt_bank3.u_macro/B_CLK                         slow       0.156     0.176    +0.020 FAIL

As in run 39, the whole ``clk`` tree came earlier from its first buffer
(0.773 against 0.811 ns at level 1, slow corner), and the flow's extraction
of the ``clk`` port's net fell at the resize, from 0.1820 to 0.1683 pF, with
the same two loads on the net. Run 39's net fell 8.8 fF and its tree 0.023
ns; this one fell 13.7 fF and its tree 0.038 ns. The cause of the fall was
not traced further.

4. Not done
===========

``signoff run --release`` was not run on any level, and no figure of this run
was recorded in runs/signoff.csv. The power ECO is unchanged; its lead
budget, its acceptance rule and the SRAM output step of the release B and
interval rounds remain the open items that the README lists.
