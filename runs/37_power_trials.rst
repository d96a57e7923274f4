==================================================
Run 37: clock tree resize trials on release 1.1
==================================================

1. Outcome
==========

Run 37 resized the clock tree of run 33's ``pfm_interval`` database in
scratch copies, without routing, to find how much power each measure of
section 14 of the plan recovers and what it costs in insertion delay. Every
trial kept the nets and routes, so sign-off's own extractions of the level
still applied, with the pin capacitances of the new cells. Power is the
workload's at the typical corner, computed as sign-off computes it (the
level's activity annotation and port constraints), and the clock figures
are ``scripts/clock_tree_report.tcl``'s against the unchanged database. No
trial was repaired, rerouted or signed off, so the figures are bounds on
what an ECO with these resizes would give, not results.

No trial met both the power goal and the insertion delay rule with room
for the reroute. Leaves at ``buf_4`` with the dummy loads removed reach
67.3 mW, under the goal of 67.9 mW, but move the ``clk`` mean 0.025 ns
later at the slow corner against the 0.02 ns allowed, and leaves sized by
their measured cost (t7) keep the mean within 0.009 ns at 68.1 mW. The
last 0.2 mW, and what the repair rounds add, must come from part of the
trunk or from the flops (section 4). The release 1.2 ECO
stays open (section 4).

2. Trials
=========

A leaf is a ``buf_16`` that drives only register clock pins and dummy loads.
Leaves that feed a release B delay chain, and leaves below a net that holds a
register (release B's advanced registers and eight that the clock tree stage
placed there), were left as they are, 42 in all, so that release B's offsets
do not move. Trunk levels count from the ``clk`` port. The following table
gives the trials. The mean is the ``clk`` insertion delay at the registers in
ns (2.614 at the slow and 1.119 at the fast corner before), and the last
column counts the figures that moved by more than 0.02 ns.

=====  =========================================  ========  ==============  =============  =======
Trial  Change                                     Power     Mean, slow      Mean, fast     Moved
                                                  (mW)      (change)        (change)
=====  =========================================  ========  ==============  =============  =======
none   run 33, ``pfm_interval``                   75.5      2.614           1.119          
b8     496 leaves to ``buf_8``                    71.4      -0.005          -0.004         0
b4     496 leaves to ``buf_4``                    69.1      +0.029          +0.009         17
t4     b4, and the 300 dummy loads removed        67.3      +0.025          +0.007         17
t5     480 leaves to ``buf_4``, those of 7 or     67.3      +0.020          +0.002         17
       8 sinks to ``buf_8``, level 14 to
       ``buf_8``, dummy loads removed
t6     as t5 with leaves of 6 sinks at ``buf_8``  67.0      +0.028          +0.002         11
       and levels 13 and 14 at ``buf_8``
t2     480 leaves to ``buf_4``, levels 12 to 14   67.0      +0.061          +0.012         3
       to ``buf_8``
t3     t2, and the dummy loads removed            65.2      +0.056          +0.009         3
t1     480 leaves to ``buf_4``, levels 3 to 14    66.4      +0.216          +0.031         5
       to ``buf_8``
t7     352 leaves to ``buf_4`` chosen by their    68.1      +0.009          +0.001         0
       measured cost, 144 to ``buf_8``,
       dummy loads removed
t8     t7, and the 245 signal ``buf_16`` to       67.9      +0.009          +0.001         0
       ``buf_8`` without regard to timing
=====  =========================================  ========  ==============  =============  =======

In t1, t2 and t3 only the means and a few leads moved by more than
0.02 ns, because the macro taps sit among the downsized trunk levels and
slowed with the registers. Every moved figure of b4, t4 and t5 is the
``clk`` mean or a macro port's lead, which follows the register mean since
the macros' own buffers were not touched. No delay chain or advanced
register offset moved.

3. Findings
===========

A ``buf_16`` leaf loads its parent with 15.9 fF, and a ``buf_8`` leaf is
faster than a ``buf_16`` one once its parent sees the lighter input: trial
b8 saves 4.1 mW and moves the mean 0.005 ns earlier. Going on to ``buf_4``
saves 2.3 mW more and costs 0.033 to 0.045 ns per leaf at the slow corner,
nearly independent of the leaf's load (a leaf of 2 sinks 0.033 ns, of 8 sinks
0.045 ns), so the slow mean grows with the share of registers on ``buf_4``
leaves. The ``buf_4`` leaves' clock-pin slew stays at most 102 ps at the slow
corner and 64 ps at the typical one, within both caps of section 14.3. The
300 dummy loads take 1.8 mW with their nets and hold the mean back by
0.005 ns. Downsizing trunk stages to ``buf_8`` costs 0.011 to 0.016 ns per
level at the slow corner and about a tenth of that at the fast one (t2 and t1
against b4), so it adds delay where the leaves already do.

4. Next step
============

Each leaf's cost was measured by timing the three databases of trials none,
b8 and b4 leaf by leaf: a ``buf_4`` leaf costs 0.033 ns at the slow corner
over a ``buf_8`` one with 2 sinks and 0.045 ns with 8, and saves 4.6 uW
whatever its load, so the leaves with few sinks give the most power for the
least delay. Trial t7 took the leaves to ``buf_4`` in that order until the
predicted slow mean reached +0.010 ns, and measured +0.009 ns and 68.1 mW,
with every figure of the clock tree check within 0.02 ns and the ``buf_4``
leaves' slew at most 92 ps at the slow corner. The signal ``buf_16``
repeaters are worth only 0.2 mW together (t8), and trial t5 shows that
level 14 at ``buf_8`` buys 0.9 mW for 0.016 ns. The 208 ``sdfrbpq_2`` flops
take 1.2 mW.

The ECO's clock stage should therefore choose each leaf's and each trunk
buffer's size one at a time, largest saving per delay first, on the timer's
own arrivals, until the goal is met with the mean within about 0.012 ns at
both corners, and leave the rest of the 0.02 ns to the reroute. Part of
level 14 and the ``sdfrbpq_2`` flops whose paths have slack are the next
savings after t7. A repeater removed where its wire is
short gives back delay at both corners, but about 0.05 ns at the fast one
for 0.11 ns at the slow one, while the resizes above cost mostly at the slow
corner, so it does not balance them alone. None of this was run, and the
repair rounds, reroute, typical-corner check and sign-off of section 14
follow once a resize meets the goal and the rule together. Trials t7 and t8
are the only part that was measured.

5. Commands
===========

The trials ran in a scratch folder at one thread, one OpenROAD session per
database, on run 33's sign-off exports of ``pfm_interval``
(``layout/final.odb`` and ``parasitics``). Each trial database was written by
a short OpenDB script that swaps masters or destroys the dummy loads, its
power by sign-off's activity annotation with ``report_power``, and its clock
figures by ``scripts/clock_tree_report.tcl`` with the unchanged database as
reference. The scratch scripts were not kept in the repository, since they
are trials and not stages.
