=====================================================
Run 34: ECO rounds that end on their own extraction
=====================================================

1. Cause
========

Up to release 1.1 the release B ECO ran a fixed sequence: the first round,
antennas, and two repair rounds, the last of which ran only for a miss. Each
round repaired to 0.05 ns of setup on global-route estimates of the nets that
it changed and was judged on the extraction after its reroute, but nothing
judged the last one: the ECO ended wherever that round landed. Whether
``pfm_eco`` passed therefore depended on which frozen database the build
made. Two clean builds of one commit part in the first timing ECO round of the
frozen flow (section 6), and the weaker kind, run 27a's (+0.010 ns at
sign-off), reads -0.294 ns on release B's views. Run 30h ran release 1.0's
stages on that database, and its rounds read as follows on the extraction
after each reroute::

    eco: after                 worst slack max -0.105    (first round, after antennas)
    eco_repair: after          worst slack max -0.034
    eco_repair_2: after        worst slack max  0.001

Sign-off then read +0.001 ns of setup and +0.052 ns of hold (row 30h in the
table of runs). The rounds were converging, but their count, not their
result, ended the ECO, and 1 ps was all that was left. No build on this
machine ended below zero, so the new rule is shown on this database.

2. Exit rule
============

The rounds are now one stage, ``eco_rounds`` (``interval_rounds`` for the
interval ECO). ``flow/eco_rounds.py`` runs ``flow/eco_round.tcl`` as one
OpenROAD session per round and reads each round's status line. A round first
reads the extraction that the stage before it left, after a full pass of
required times. If setup at the slow corner and hold at the fast one keep
0.04 ns and no slew or capacitance limit is missed, it passes its input on.
Otherwise it plans its clock moves for every endpoint below the repair
margin from one timing snapshot, repairs to 0.08 ns of setup and 0.07 ns of
hold, reroutes the changed nets, repairs antennas, extracts, and reads the
margins again. The rounds stop when that reading meets the exit margins,
when a round lowers neither the deficit by 2 ps nor the count of limit
misses, or after six rounds, and the database whose extraction read best is
kept. The margins and the bound are derived in section 11 of the plan, and
the clock move rule is given there too.

Every slack reading of the release B stages now follows a full pass of
required times (``sta::find_requireds``). The first round's reading after its
clock delays, which release 1.1's logs gave as -3.157 ns from a stale
required time, now reads the real worst slack::

    eco_release_b: delayed
    worst slack max -0.265

3. Margin
=========

``scripts/endpoint_slacks.tcl`` writes every endpoint's setup slack at the
slow corner and hold slack at the fast one for a database and its
extraction. It was run on run 33's ``pfm_eco`` database with the release B
ECO's last extraction, and on the interval ECO's database after its change
and antenna stage with that stage's extraction. The interval change
rerouted only its own nets, their neighbours and wires that the router cannot
read back, and gives no new pin to any UPDATE loop net (run 33). The
following table gives the movement of setup slack at endpoints that the
change did not touch, against the first extraction.

================================  ==========  ==================
Endpoints                         Count       Setup slack change
================================  ==========  ==================
``pointer_source``                4 moved     -0.001 to +0.011 ns
``u_context.forward_context``     69 moved    -0.028 to +0.012 ns
``u_ingress.word_phase``          448 moved   -0.007 to +0.015 ns
within 0.3 ns, touched included   124         mean +0.000 ns, 95% within 0.015 ns
================================  ==========  ==================

Hold at the fast corner moved by less than 0.004 ns at 99% of the endpoints
within 0.3 ns. The exit margin of 0.04 ns therefore covers the largest
movement seen at an untouched endpoint (0.028 ns) with room, and a level that
passes the rounds keeps positive slack through the next level's reroute.

4. Run 34a: the new rounds on run 27a's database
================================================

Run 34a ran the release B stages of commit a37ef4b, from the working tree
before the commit and with the same code, on run 27a's frozen
database in a scratch folder at 7 threads. The first round planned its clock
moves for 51 capturing and 18 launching cells below 0.08 ns, added 53 clock
delay buffers and moved 12 launching registers one stage earlier. The
following table gives the readings on each extraction.

======================  ===========  ==========  ========================================
Step                    Setup (ns)   Hold (ns)   Work
======================  ===========  ==========  ========================================
trial                   -0.294       +0.039      42 failing endpoints
first round, antennas   -0.083       +0.051      53 delay buffers, 12 advances, repair
eco_round_1             +0.029       +0.048      6 delay buffers, 2 advances, 22 cells added,
                                                 one SRAM input slew miss (0.63 ns)
eco_round_2             +0.065       +0.071      3 cells added, margins met
======================  ===========  ==========  ========================================

The driver's lines::

    eco_rounds: eco_round_1 setup -0.083 -> +0.029 ns, hold +0.051 -> +0.048 ns, slew misses 1, capacitance misses 0
    eco_rounds: eco_round_2 setup +0.029 -> +0.065 ns, hold +0.048 -> +0.071 ns, slew misses 0, capacitance misses 0
    eco_rounds: margins met after 2 rounds

The first round lost 0.051 ns of setup between its repair on estimates and
the extraction of its new routes, which is why repair aims 0.04 ns above the
exit margin. The ECO changed 215 of the 35,337 frozen instances (0.61%). A
sign-off timing run on the result (``signoff run signoff/pfm_eco.toml
--only timing`` on a scratch build folder) read +0.0645 ns of setup and
+0.0536 ns of hold, against +0.001 ns of setup for release 1.0's rounds on the
same database (run 30h).

5. Run 34b: a clean build of the weaker kind
============================================

Run 34b is a clean clone at 7 threads: ``make gds`` built the frozen design
at commit cdd8438, and ``make -j3 -k signoff`` then built both ECOs and
judged the three levels at commit a37ef4b, in the same folder. No input of a
frozen stage differs between the two commits, so make rebuilt none of them.
Its first timing ECO stage fell into run 27a's outcome (``Found 7 endpoints
with setup violations``), and its frozen level signed off at +0.010 ns, so
it is the weaker kind that release 1.1's rounds closed by 1 ps in run 30h.
Its release B stages repeated run 34a, and the interval ECO then needed a
round of its own, because the change and its antennas left hold at
+0.005 ns, which release 1.1's rounds would have passed on unrepaired. The
following table gives each extraction's reading.

==========================  ===========  ==========  ==========================================
Step                        Setup (ns)   Hold (ns)   Work
==========================  ===========  ==========  ==========================================
frozen, sign-off            +0.010       +0.043      first timing ECO round found 7 endpoints
release B trial             -0.294       +0.039      42 failing endpoints
first round, antennas       -0.084       +0.051      53 delay buffers, 12 advances
eco_round_1                 +0.029       +0.048      6 delay buffers, 2 advances
eco_round_2                 +0.072       +0.071      margins met
``pfm_eco``, sign-off       +0.072       +0.054      215 of 35,337 instances changed (0.61%)
interval change, antennas   +0.009       +0.005      the change of section 13 of the plan
interval_round_1            +0.065       +0.050      4 delay buffers, 1 advance, 28 cells added,
                                                     margins met
``pfm_interval``, sign-off  +0.065       +0.062      63 of 35,485 ``pfm_eco`` instances
                                                     changed (0.18%)
==========================  ===========  ==========  ==========================================

``make signoff`` gave SIGNOFF PASS at ``pfm`` (30 checks), ``pfm_eco`` (31)
and ``pfm_interval`` (31), and every own check passed at the three levels
(floorplan, clock gates, scan shift, four-state, and the ECOs' changed
share, withdrawn cells and frozen geometry). Power at the typical corner
was 74.7, 75.5 and 75.5 mW. The ECO stages and sign-off took 84 minutes
after the frozen design.

6. Repeatability of the frozen stages
=====================================

Two clean builds of one commit at 7 threads still part in the frozen
design's first timing ECO stage. Runs 31 and 33, and run 27a before them,
have byte-identical detailed-route databases, and their extractions differ
only in the date line. Their timing ECO logs first differ at the start of
setup repair::

    run 31:   [INFO RSZ-0094] Found 11 endpoints with setup violations.
    run 33:   [INFO RSZ-0094] Found 9 endpoints with setup violations.
    run 27a:  [INFO RSZ-0094] Found 7 endpoints with setup violations.

Run 34r replayed the stage on run 31's detailed-route database in scratch
folders, cut after the incremental global route that ends the repair, with
the environment that make gives it and 4 threads unless stated. Every replay
fell into one of these three outcomes, with identical cells, routing guides
and demand within an outcome. The following table gives the pairs.

==================================================  ==============  =============
Setting                                             Endpoints       Garbled file
==================================================  ==============  =============
as the flow                                         7, 7            yes, yes
address space randomization off (``setarch -R``)    7, 11           yes, yes
one thread after pin access                         7, 9            yes, yes
report file named on every ``global_route`` call    11, 11          no, no
one thread for the whole session                    7               yes
one thread and ``setarch -R``, three runs           9, 9, 9         yes
==================================================  ==============  =============

Slack and TNS are identical after the first global route, the diodes' route,
the estimate and the extraction, and so is repair_design's log. The first
difference is the usage table of the incremental route that ends
repair_design (``Total 764326 3957`` against ``Total 764230 3946``), after
which TNS reads -0.898 or -0.664 ns with the same WNS of -0.213 ns, and
setup repair sets out from different endpoints. The outcome follows memory
addresses inside the incremental router and the resizer: it moved with
address randomization at one thread and with thread scheduling without it.
Only the session at one thread without address randomization repeated, three
times out of three, at twice the time (16 instead of 7.5 minutes for the
replay).

The garbled marker file has a separate cause. The router keeps the pointer
that the last named report file gave it, and a bare ``global_route
-start_incremental`` leaves that pointer stale, so the markers of the
incremental session go to whatever bytes it then points at (one to six
bytes, once with a slash, which gave the ODB-0269 stop of run 33). Naming a
report file on every ``-start_incremental`` call removed the files in every
replay, and the markers then went to the file named at the start call, never
to the one named at ``-end_incremental``. It did not make the replays repeat.

The frozen stages keep their scripts in release 1.1.1, so make still builds
the released databases. A later release of the frozen design would name a
report file on each ``global_route -start_incremental`` (``timing_eco.tcl``
and ``refresh_diode_routes``), and if repeatable builds matter more than
time, run the timing ECO stage at one thread under ``setarch -R``; its
detailed route was not tried at one thread. The release B and interval
rounds call ``refresh_diode_routes`` too, so they can write such a file, as
run 34a's second round did in the folder that it ran in. Their report files
are named in release 1.2's new stages. Until then, the frozen database of
record is the one that each whole sign-off run names.

7. Port constraints in the ECO sessions
=======================================

The hold miss that run 34b's interval change left (+0.005 ns) was at the
input flops of ``dm_*``, which had +0.185 ns on the release B ECO's last
extraction, and no cell on those paths had changed::

    u_ingress.in_word[15]$_DFF_PN0_/D   hold +0.1847 ns (pfm_eco)   +0.0054 ns (interval change)
    u_ingress.in_word[16]$_DFF_PN0_/D   hold +0.1921 ns             +0.0129 ns

The port budgets of the constraints are set against a reference register
that ``at_mean_arrival`` chooses as the one nearest the mean clock arrival
at every corner. The ECO sessions read the constraints right after the
database, before the extraction, so the choice is made on clock arrivals
without parasitics and moves with small changes of the tree. Timed alone,
the two databases gave the following reference registers for ``clk``.

==========================================  ==========================  ==============================
Database                                    Before the extraction       After the extraction
==========================================  ==========================  ==============================
``pfm_eco``, last round's extraction        ``pd_data[2]``              ``u_hunt.update_state[3]``
interval change and antennas                ``read_phase[4]``           ``u_hunt.update_state[3]``
==========================================  ==========================  ==============================

Sign-off measures the mean on the extracted layout, so its port budgets
match the second column, and the rounds' port readings can differ from it
by the two reference registers' distance from the mean: here 0.18 ns at the
input flops. The round repaired the reading with hold buffers, which sign-off
did not need, and a real port miss could just as well be hidden from the
rounds. It did not cost a sign-off miss in runs 34a, 34b or 35. The fix, for
the next release of the ECO stages, is to read the constraints again after
each extraction is read, so that the reference is chosen on the same
parasitics as sign-off's. The frozen stages read the constraints in the
same order and would take the same fix in a later release of the frozen
design. Release 1.1.1 keeps its stages as they ran in its release build.
