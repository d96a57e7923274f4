====================================================
Run 30: release B ECO rounds with clock moves
====================================================

1. Outcome
==========

Run 30 is a series of scratch ECO rounds on run 27a's routed frozen
database, on release B's cell Liberty, layer values and extraction rules, at
7 threads unless stated. Repair alone had stalled at -0.190 ns on estimates
and read -0.207 ns extracted after its first round (runs 26 to 28, section
7). With clock delay at the capturing registers and SRAM ports, the third
round read +0.020 ns of setup and +0.060 ns of hold on the flow's extraction,
with no slew, capacitance or fanout miss, after changing 233 of the 35,337
frozen instances (0.66%). That meets the exit condition of the closure. The
production ECO in the clean build of run 31 uses these stages.

2. Cause
========

The trial of run 27a failed 42 endpoints. The table gives, for the worst of
them, the endpoint's slack, the worst setup slack of the paths that its
register launches, and its hold slack at the fast corner, read on the
trial's extraction.

==================================== ========= ============== ==========
Endpoint                             Slack     Own outputs    Hold
==================================== ========= ============== ==========
``pointer_source[12]``               -0.294    +0.287         +0.392
``pointer_source[11]``               -0.267    +0.011         +0.369
``port_rdata[26]``                   -0.221    +7.554         +0.249
``u_regs.channel_event[199]``        -0.206    +5.083         +0.265
hunt bank 1 ``A_ADDR[1]``            -0.166    (SRAM)         +0.975
``u_context.forward_context[276]``   -0.158    +0.202         +0.529
``u_context.forward_context[225]``   -0.107    +3.622         +0.460
==================================== ========= ============== ==========

The UPDATE loop's paths start at one hunt READ flop, ``u_hunt.bank_data[118]``,
whose input from the SRAM had 0.819 ns to spare, and the register-read and
event paths end at registers with over 4 ns after them. The clock tree puts
these registers within 0.06 ns of each other, so the slack lay on the other
side of each register. The resizer cannot move a clock, and it stalled on
the first endpoint that it could not mend (``forward_context[225]``).

3. Fix
======

flow/clock_skew.tcl gives each round two moves, in plan section 11:

- Before repair, a register or SRAM port that captures a failing path gets
  ``buf_2`` stages on its clock pin while its outputs keep 0.05 ns of setup
  slack and its inputs 0.06 ns of hold slack, at most three.
- After the round's last resizer command, a register that launches a path
  short of 0.05 ns on the round's input extraction, and whose inputs have
  0.35 ns of setup slack and its outputs 0.21 ns of hold slack, moves to the
  net above its leaf clock buffer.

The first attempt moved the launching registers in the database before the
round's estimates, and three tool stops followed. The estimator refused the
next resizer command after a connection changed under it
(``[ERROR EST-0104] inconsistent parasitics state``). ``insert_buffer`` then
stopped with a floating-point exception in ``Opendp::pointOffMacro``, since
the detailed placer had not yet built its grid in the session, and one
detailed placement with every cell locked now builds it. Last, with the
moved registers' nets routed again globally, repair_design stopped on an
untouched net:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43421_/Y'
    and net '_16942_' at grid (1148400, 831600): found route to 1 pins, expected 2

Run 30b repeated it with the launch move alone and stopped on the same net,
and run 30c, with the capture delay alone, repaired through. The launch move
was therefore put after the resizer, where it needs no estimate.

4. Rounds
=========

The following table gives each run's rounds, with the figures of the flow's
extraction after the round's reroute and antenna repair. The estimate is
repair_timing's last worst slack on global-route parasitics.

====== ============================ ============ ========== ========== ==========
Run    Round                        Estimate     Setup      TNS        Hold
====== ============================ ============ ========== ========== ==========
27a    trial, unchanged             none         -0.294     -5.113     +0.039
27a    first round, repair only     -0.190       -0.207     not kept   +0.059
30c    first, delay (4 threads)     -0.015       -0.141     -0.494     +0.005
30d    first, delay (8 threads)     -0.015       -0.160     -0.577     +0.005
30d    second, delay                -0.195       -0.077     -0.131     +0.049
30e    second, delay and advance    -0.195       -0.079     -0.098     +0.049
30f    third, delay and advance     +0.016       -0.159     -0.159     +0.057
30g    third, SRAM port delay too   -0.112       +0.020     0.000      +0.060
====== ============================ ============ ========== ========== ==========

The first round put 64 delay buffers on 35 registers, the second 5, and the
third of run 30g two on hunt bank 1's ``A_CLK``, whose read address from
``context_read_address[2]`` was the last miss (-0.159 ns in run 30f, where
its arrival grew by 0.088 ns as neighbouring nets were routed again and took
diodes). The launch move took ``u_hunt.bank_data[91]`` and ``read_word[2]``
in run 30e and ``u_context.bank_data[83]`` in run 30f. The estimates missed
the extraction by up to 0.175 ns either way, so each round is judged on the
extraction after its reroute, as the flow does.

Run 30g's final database, checked with the ECO's own scripts against run
27a's:

::

    eco_changes: added        172  (ANTENNA_90, ANTENNA_91, ANTENNA_92, ...)
    eco_changes: resized       61  (_23156_, _23202_, _23800_, ...)
    eco_changes: moved         27  (_23156_, _23800_, _23814_, ...)
    eco_changes: changed      233 of 35337 frozen instances, 0.66% (limit 15.00%)
    withdrawn_cells: PASS
    frozen_geometry: PASS (0 differences)

Run 30h repeated the whole ECO on run 27a with the stages of commit
2943329, as make runs them (the SRAM port delay in every round, three
rounds): -0.105 ns after the first round, -0.034 ns after the second and
+0.001 ns of setup and +0.054 ns of hold after the third, with 243 instances
(0.69%) changed. Its whole sign-off run on release B passed every check but
``record``, for which level ``pfm_eco`` then had no recorded figures, with
+0.001 ns of setup and +0.052 ns of hold. Run 30i tried a target of 0.1 ns
for the clock moves instead of 0.05 ns; the first round's estimate after the
clock delay read -3.199 ns, and the run was stopped and the change dropped.

5. Run 29
=========

Before the clock moves, run 29 tried the cause on the launch side in the
frozen flow: in a scratch copy, global routing put a ``buf_16`` beside each
hunt READ flop whose loads lay over 200 um away (83 of 128). The table
compares it with run 27 on the installed kit.

=========================== ============ ============
Figure                      Run 27       Run 29
=========================== ============ ============
WNS at global route         -0.629 ns    -0.276 ns
TNS at global route         -6.4 ns      -6.16 ns
Hold at global route        -0.075 ns    -0.115 ns
Setup, detailed route       -0.030 ns    -0.138 ns
TNS, detailed route         -0.030 ns    -1.14 ns
Hold, detailed route        -0.060 ns    -0.156 ns
=========================== ============ ============

The worst path moved to a context READ flop (``u_context.bank_data[83]`` to
``forward_context[205]``), and the routed figures were worse, so the change
was not taken into the flow. Its release B trial was not run.

6. Not done
===========

Runs 30a to 30i are scratch runs outside make, on the flow files of their
time. The rounds' figures depend on the thread count through the detailed
router (runs 30c and 30d differ only in it). Run 30g's database had a timing
check at sign-off (+0.020 ns of setup, +0.053 ns of hold), whose parasitics
check failed because each clock delay buffer and its net shared a name
(fixed in commit 2943329), and run 30h's a whole sign-off run. The others
were judged on the flow's extraction only.
