=====================================================
Run 38: the power ECO's stages on run 35's database
=====================================================

1. Outcome
==========

Run 38 wrote and ran the power ECO's stages (``flow/power.mk``, section 14.5
of the plan) on a copy of run 35's build folder, whose ``pfm_interval``
database is release 1.1.1's. The stages ran under make at 7 threads, with
the released levels' stages held by ``make -o``, since the rounds' driver
gained two options and would otherwise have rebuilt the release B rounds.
Six trials stopped in the tool or in the flow (section 3); the seventh
resized, rerouted and extracted cleanly, and its figures are those below.

The resize stage took 519 clock leaves and 1,645 signal cells one or two
sizes down, removed the 300 dummy loads, and after its repair and reroute
read +0.057 ns of setup at the slow corner and +0.051 ns of hold at the
fast one on the three-corner extraction, with no leaf outside the
acceptance rule. The ``clk`` mean insertion delay moved +0.0136 ns at the
slow and +0.0029 ns at the fast corner on the timer before the reroute. Its
power, computed with sign-off's activity of run 35's ``pfm_interval`` and
the flow's typical extraction, fell from 74.8 to 66.6 mW; the flow's
typical extraction reads 0.7 mW below sign-off's own on the same database,
so the figure is about 67.3 mW in sign-off's terms, against the goal of
67.9 mW. One SRAM output had gone from 60 to 70.6 fF on the extraction
after the reroute, over the macro's limit.

The first repair round, which buffered that output, ended at +0.035 ns
(section 4): the acceptance rule had sent leaves back to ``buf_16`` whose
registers missed 0.05 ns at their data inputs, which makes their capture
clock earlier and their setup worse. The rounds' driver kept the resize
stage's database. That database then went through fill, stream-out, the
views and the level's checks (section 5).

2. The resize
=============

The stage's own lines (``power_resize.log``):

::

    power_resize: before setup 0.0845 hold 0.0483 slew 0 capacitance 0 rule 0 deficit 0.0000 met 1
    power_resize: 448 free and 71 held clk leaves, 3263 clk registers
    power_resize: clk mean 2.7616 ns slow, 1.1889 ns fast, 16 macro clock pins, 21 held registers
    power_resize: every leaf at buf_8 moves the mean -0.0064 ns slow, -0.0047 ns fast
    power_resize: free leaves at buf_4 move it +0.0270 ns slow, +0.0081 ns fast
    power_resize: 69 gated leaves kept from buf_4
    power_resize: 291 leaves chosen for buf_4, predicted mean +0.0139 ns slow, +0.0031 ns fast
    power_resize: 21 of 21 held registers keep buf_8 leaves
    power_resize: 291 buf_4 leaves, mean +0.0136 ns slow, +0.0029 ns fast, leads within 0.0136/0.0029 ns
    power_resize: leaves by size sg13g2_buf_8 228 sg13g2_buf_4 291
    power_resize: 300 dummy loads removed
    power_resize: 1870 signal cells to try
    power_resize: signal cells downsized, by master before: sg13g2_buf_8 798 sg13g2_buf_16 223
      sg13g2_buf_4 408 sg13g2_sdfrbpq_2 153 sg13g2_inv_8 17 sg13g2_inv_4 46
    power_resize: 3705 changed nets, 0 unreadable wires, 127 nets routed afresh
    power_resize: 0 router violations
    power_resize: after setup 0.0574 hold 0.0508 slew 10 capacitance 1 rule 0 deficit 0.0000 met 0

The means are the latest rising arrivals at the 3,263 ``clk`` register clock
pins on the flow's extraction, so they differ from the clock tree check's
middle of early and late; only their changes are used. The ten slew misses
after the reroute are against the flow's 0.8 ns repair target, not a
Liberty limit. Repair in the stage fixed 50 slew and one capacitance miss
(45 cells resized, 13 buffers), one setup endpoint and 18 hold endpoints
(18 hold buffers).

Two findings of the trials changed the choice of leaves:

- A leaf below a clock gate saves little: with sign-off's activity of run 35,
  the ``buf_4`` leaves that the first trial placed below clock gates took
  0.000 mW each at levels 11 to 14, since their gates are closed on most of
  the workload, while ungated ``buf_4`` leaves take about 8 uW. They had
  taken a share of the mean's budget, so gated leaves now take ``buf_8``
  only.
- 103 leaves of the first trial, and 71 of the seventh, sit on a net that
  also holds a register. Run 37 left them as they were. Taken to ``buf_8``
  with a check on the held registers' offsets (at most 0.01 ns of change),
  all 21 registers kept their offsets, and those leaves add about 0.6 mW of
  saving.

Power of the resize, with sign-off's parasitics of run 35's ``pfm_interval``
and before any routing, went from 68.2 mW in the first trial's plan (gated
leaves at ``buf_4``, held leaves untouched) to 67.3 mW in the second's; the
seventh trial's database after its reroute took 66.6 mW on the flow's own
typical extraction (section 1).

3. Tool stops on the way
========================

The stage was written in six trials on the same database; each stop and its
fix follows, in order.

- First trial: the resize was made inside the incremental global route,
  after ``estimate_parasitics -global_routing``, as the release B rounds make
  their repairs. Destroying the dummy loads there left the estimator
  inconsistent, and ``repair_design`` stopped with ``[ERROR EST-0104]
  inconsistent parasitics state``. Before it stopped, the stage's own
  reading after the resize gave a worst setup slack of -7.084 ns; the same
  database read again with the same extraction gave +0.09 ns. This is the
  timer's stale required time that section 11 of the plan describes for the
  release B rounds, and the stage now reads slack only after a full pass of
  required times (``sta::find_requireds``). The resize is since planned and
  made on the extraction alone, before the router's and the estimator's
  sessions open (``flow/power_plan.tcl``).
- Second and third trials: ``repair_design`` stopped with ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin '_43421_/Y' and net
  '_16942_' ... found route to 1 pins, expected 2``. The net drives
  ``rebuffer30610``, a ``buf_8`` downsized to ``buf_4``, whose input pin lies
  2.1 um further east. The routes saved with the database are those before
  the resize. Reconnecting one pin of each changed net inside an incremental
  route (``refresh_nets``), as the release B rounds do for their diodes, did
  not stop it; a session with only that one cell resized reproduced the stop
  in ``repair_design`` while ``estimate_parasitics -global_routing`` itself
  passed. The estimator keeps the resized nets as changed from before its
  first estimate and builds them again from the incremental router's routes
  in ``repair_design``. Marking the nets inside the repair's own incremental
  session instead stopped the estimator with EST-0104 again. In the power
  ECO's sessions the nets that repair changes are therefore estimated from
  the placement (``estimate_parasitics -placement``), every other net keeps
  its extracted values, and the one-cell session then repaired cleanly. The
  rounds judge everything on the next extraction, as before.
- The rounds' driver was given ``--corners slow,typ,fast`` inside make's
  ``$(call run,...)``, whose commas split the call's arguments; the list is a
  variable now.
- Fourth trial, first round: the acceptance rule sent three resized leaves
  back, and one of them was ``eco_release_b_clock_delay_buffer33571``, the
  last ``buf_2`` of a release B delay chain, which the stage had taken for a
  leaf and made a ``buf_8``. Its chain's offset would have moved with it. A
  leaf is now a ``buf_16`` of the tree that is neither a release B delay
  buffer nor one of the flow's clock sink buffers: 448 free and 71 held
  leaves in place of 483 and 103. Swapping the leaves back inside the
  repair's incremental session also stopped the estimator (EST-0104), so the
  rounds undo before the router's and estimator's sessions open, as the
  resize stage resizes.

4. The first round
==================

The round read the resize's extraction, buffered the two SRAM outputs over
58 fF (``u_context_bank1.u_macro/A_DOUT[29]`` at 70.6 fF and
``u_hunt_bank2.u_macro/A_DOUT[5]`` at 60.7 fF), repaired, and rerouted 491
changed nets. In the first try the buffers were inserted after the repair
and the round ended at +0.033 ns; inserted before it, at +0.035 ns. Its
driver's lines, for the second try:

::

    eco_rounds: power_round_1 setup +0.057 -> +0.035 ns, hold +0.051 -> +0.071 ns, slew misses 0,
      capacitance misses 0, rule misses 1
    eco_rounds: power_round_1 did not lower the deficit (0.000 -> 0.005 ns), rounds stopped
    eco_rounds: kept the input, setup +0.057 ns, hold +0.051 ns, deficit 0.000 ns, met 0

The worst path after the round is the UPDATE loop, from
``u_hunt.coarse_copy[8]`` to ``pointer_source[11]`` (+0.035 ns). Before the
repair the round had sent three leaves back one size, since registers below
them read 0.041 to 0.046 ns: ``clkbuf_leaf_163_clk_regs`` and
``clkbuf_leaf_45_clk_regs`` to ``buf_16``, and, in the trial before the
delay buffers were excluded, a release B delay buffer. The rule as written
takes the worst setup through the register, at its data input as well as
its output. Where the worst path is one that the register captures, a later
clock helps it, and sending the leaf back makes that register's clock
earlier and its setup worse, as here. The rule's intent (finding P2) is the
path that a register launches; section 6 gives the trial that reads it so.

5. Fill, views and checks on the kept database
==============================================

The database that the rounds kept (the resize's) went through fill, the
chain report, the GDS and the views, then through the level's own checks,
run one by one at the same commit (``make power_checks`` calls make again,
which would have rebuilt the release B rounds in this folder), and through
``signoff run signoff/pfm_power.toml``. Every own check passed:

::

    eco_changes: changed     2473 of 35528 frozen instances, 6.96% (limit 15.00%)
    eco_changes: PASS
    withdrawn_cells: PASS
    frozen_geometry: PASS (0 differences)
    clock_tree_check: PASS
    check_floorplan: PASS (0 failures)
    clock_gates: PASS 17 clock gates, 15 on clk, 2 on reg_clk, buffers only
    scan_shift: PASS all 8 chains shift
    four_state: PASS 1540 samples, no X or Z after 1000 cycles

The clock tree check moved the ``clk`` mean by +0.012 ns at slow and +0.003
ns at fast, and no figure by more than 0.02 ns in either mode; the largest
was a macro port's lead, ``u_hunt_bank3.u_macro/A_CLK``, at +0.020 ns at the
slow corner, since the register mean went later while the macro taps went
0.008 ns earlier on the extraction after the reroute. The plan had counted
the lead within 0.0136 ns, before the dummy loads' removal and the reroute
had lightened the taps' nets. Sign-off gave SIGNOFF FAIL with 29 checks
passed: ``electrical`` failed on that SRAM output (70.59 fF, at most 64),
which the kept database had not buffered, and ``record`` found no recorded
row for the level. Its power check passed at 67.29 mW against the goal of
67.9 mW:

============================== ========== ==========
Class                          Cells      mW
============================== ========== ==========
SRAM macros                    9          30.62
Flops                          3,327      15.19
Clock buffers and inverters    1,026      14.51
Signal buffers and inverters   9,109      4.95
Combinational logic            18,685     1.79
Hold and delay cells           608        0.20
Clock gates                    17         0.03
Total                                     67.29
============================== ========== ==========

Against run 35's ``pfm_interval`` (75.50 mW), the clock network gave 7.75 mW,
the flops 0.12 mW and the signal buffers and inverters 0.33 mW.

6. A last trial: the rule on launched paths, and the dummy loads first
=======================================================================

A last trial ran in a separate clone of commit d78eb8d on the same build
folder, after release 1.2's build had started, with three changes: the
acceptance rule reads only a register's launched paths (the slack at its
output), the dummy loads go before any leaf is sized so that the budget sees
their effect on the macro taps, and the budget is 0.012 ns. The resize read
+0.059/+0.059 ns after its reroute with no rule miss and no capacitance miss,
and the first round found the margins met. Sign-off passed 30 checks, among
them ``electrical`` and ``power`` (67.15 mW), and failed only ``record``,
since the level had no recorded row. The clock tree check failed, however:

::

    lead       u_counters.u_counter_set1.u_macro/A_CLK            slow       0.157     0.178    +0.020 FAIL
    lead       u_hunt_bank0.u_macro/A_CLK                         slow       0.149     0.175    +0.026 FAIL
    lead       u_hunt_bank0.u_macro/B_CLK                         slow       0.149     0.175    +0.026 FAIL
    insertion  clk                                                slow       2.606     2.594    -0.012 ok

The plan had predicted the ``clk`` mean at +0.0116 ns and every lead within
it; the extraction put the mean at -0.012 ns. The clock tree check's levels
show the whole tree 0.023 ns earlier at the slow corner from its first
buffer on (0.803 ns before, 0.780 ns after, against 0.804 ns in the seventh
trial), so the root net changed, not the leaves. Why the root net changed
with the dummy loads removed first was not found in this session. The
trial's changes were therefore not taken into the flow: release 1.2 keeps
the order of the seventh trial, which the clock tree check passed, and the
rule as written (section 4). The launch-only rule had no miss to act on in
this trial, so it stays untried.

The own checks' test, ``tests/interval_checks_test.sh``, ran on this
trial's database against ``pfm_interval`` with the environment that ``make
power_checks_test`` gives it: the database passed every check, and each
broken copy (5,685 instances moved, a withdrawn cell, a macro, port and
outline moved, an unscanned flop, a clock gate's clock open, a short chain
report and a flop's data open) failed, and the test ended with
``interval_checks_test: PASS``.

7. Commands
===========

The build folder was a copy of run 35's (``/var/cache`` on this machine),
linked as ``build``. Each trial ran ``make -o build/pfm/eco/eco_rounds.odb -o
build/pfm/interval/rounds.odb build/pfm/power/rounds.odb`` at the default 7
threads, then ``make ... build/pfm/power/final.gds power_views``; the own
checks ran one by one as make runs them, and sign-off as ``signoff run
signoff/pfm_power.toml -D build=build/pfm``. Power before routing was
computed with sign-off's activity annotation and port constraints of run 35's
``pfm_interval`` and ``report_power``, as in run 37.
