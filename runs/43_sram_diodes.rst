===================================================
Run 43: diodes at the SRAM pins, from a clean clone
===================================================

1. Outcome
==========

Run 43 built the levels from a clean clone of commit 50b2ddf, whose flow
puts a diode beside every SRAM input that logic drives and beside every gate
that an SRAM output drives (runs/42_gds_antennas.rst, doc/plan.rst section
9.9), with::

    make -j3 -k signoff SIGNOFF_FLAGS=--record

at the default 7 threads, from 02:01 to 07:20. The frozen design's routing stages then
met three faults in turn, each fixed in the flow and the clone brought to
the fixed commit, and make was started again in the same build folder, where
the stages before the changed one kept their results (section 3). From the
restart at commit 86c478c, make was given the three released levels only::

    make -j3 -k signoff_frozen signoff_eco signoff_interval SIGNOFF_FLAGS=--record

so level ``pfm_power`` was not built in this run. Level ``pfm`` gave SIGNOFF
PASS and passed every own check, the antenna check on its GDS among them.
The release B ECO stopped in its third repair round on one overflowing
global-route edge, so the run gives no result for ``pfm_eco`` or
``pfm_interval``.

2. Diodes
=========

The global route stage added 984 diodes for 3,149 SRAM pins and gate inputs
that SRAM outputs drive; the other 2,165 are tied inputs with a tie cell
beside them. After legalization 8 pins had no diode within 40 um, and the
timing ECO's stage gave those and the pins that its buffers moved 12 more::

    global_route: 3149 SRAM pins and their loads, 984 diodes added
    global_route: 8 of 3149 SRAM pins and their loads without a diode or tie cell within 40 um
    timing_eco: 3149 SRAM pins and their loads, 12 diodes added

Setup on the global-route estimates read -0.458 ns against -0.629 ns in run
42's build of 44b022e, and the timing ECO's input extraction -0.015 ns
against -0.030 ns.

3. Faults in the frozen design's routing stages
===============================================

Shorts at a macro's pin edge. The detailed route left six Metal4 shorts
between ``net29853`` and the ``VDD!`` and ``VSS!`` pins of hunt bank 3, at
its pin edge (y 547.955 to 548.230 um), and the timing ECO's route left two::

    violation type: Short
        srcs: net:VDD net:net29853
        bbox = (387.7400, 547.9550) - (387.9400, 548.2300) on Layer Metal4

Later stages reroute only the nets that they change, so these would have
reached the GDS. Routing the net again alone laid the same via twice (commit
da19339), and closing the marker's box with an obstruction after the stage's
first detailed route changed nothing, since the router reads obstructions
only in its first run of a session (commit d741a1a). A scratch session that
closed the box before its first route routed the net clean. The antenna
stage now reads the last route's markers, closes the boxes that touch a
supply pin, and routes the marked nets first (commit 86c478c)::

    eco_antennas: 1 nets with router markers routed afresh, 2 boxes closed
    eco_antennas: 0 router violations

Stale global routes in the second repair round. The timing ECO left setup at
-0.086 ns and seven SRAM inputs over their slew limit, so the second round
(eco_repair) repaired, and its resizer stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'wire32950/X' and net 'net32942' at grid (946800, 961200): found route to 7 pins, expected 8

The net's saved global route misses the diode ``ANTENNA_66`` that the
antenna stage had added, as in run 26a. With those nets routed afresh first
(commit d741a1a) the resizer stopped on the next stale net, ``_16942_``,
whose load the timing ECO had resized. The round now estimates the nets that
it changes from the placement, as the power ECO does, and every other net
keeps its extracted values (commit b6e5445). A scratch run of that stage on
the same input repaired to +0.054/+0.058 ns after its reroute.

A slew miss that the estimates hid. With placement estimates the round
repaired, but sign-off's electrical check failed on the read enables of the
three context banks, one net of about 400 um from a ``buf_2`` with six SRAM
pins::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_context_bank1.u_macro/A_REN 1.068 ns (at most 0.5952)

The stage's input extraction had them at 0.92 to 0.94 ns; the repair changed
the net, and its estimate put them under the 0.54 ns at which the round
buffers an SRAM input beside its pin. The round now buffers every SRAM input
that its input extraction puts over 0.54 ns as well (commits 37b644b and
5da01d5).

4. Results
==========

The following table compares level ``pfm`` with run 35's release figures
(commit a37ef4b) and run 42's antenna reading of the same stages.

=============================== ======================= =======================
Figure                          Run 35 (run 42)         Run 43
=============================== ======================= =======================
Sign-off                        PASS, 29 checks         PASS, 29 checks
Setup, slow corner              +0.048 ns               +0.052 ns
Hold, fast corner               +0.044 ns               +0.052 ns
Cell area                       572,124 um2             577,968 um2
Placed cells                    35,340                  36,353
Power, typical corner           74.74 mW                74.80 mW
Worst antenna net in the GDS    260.6, Metal4 (run 42)  200.1, Metal4
Own checks                      passed                  passed
=============================== ======================= =======================

The antenna check read::

    gds_antennas: stands Ant.b_Metal4     200.1 against 200, 4 rules, 2 gates, first at (1028.835,1066.66;...)
    gds_antennas: 1 nets marked, 0 over 1.10 times the limit, 1 within it
    gds_antennas: PASS

The net that stands has its gates in the logic band, not in a macro. The
second repair round (eco_repair) buffered 12 SRAM inputs and added 14 diodes,
and read +0.052/+0.055 ns after its reroute, with no router marker. Sign-off's
DRC took 2,248 s of the level's run.

The release B ECO's first stage added 6 diodes for pins that its buffers
moved, and its rounds read::

    eco_rounds: eco_round_1 setup +0.004 -> -0.001 ns, hold +0.040 -> +0.070 ns, slew misses 0, capacitance misses 0
    eco_rounds: eco_round_2 setup -0.001 -> +0.036 ns, hold +0.070 -> +0.070 ns, slew misses 0, capacitance misses 0

The second round ended 0.004 ns short of the exit margin, and the third
stopped after its repair (three diodes added for moved pins, 6 cells in
all), when the incremental global route of its changed nets left one
overflowing edge on Metal2::

    global_route: eco_round_3 overflow 1
    Error: eco_round.tcl, 110 global_route: eco_round_3 leaves 1 overflowing edges

The rounds stop on any overflow before detailed routing, while the frozen
global route stage falls back to a full global route. The rounds were not
changed in this run.

5. Not checked
==============

The release B, interval and power levels have no sign-off or antenna result
from this run; make ended with status 2 at 07:20. The frozen design's stages before the routing stages ran once,
from the clean clone; the stages from ``eco_antennas`` or ``eco_repair`` on
ran again after each fix, in the same build folder, so the build is not one uninterrupted
``make`` from a clean checkout. The scratch sessions named in section 3 ran
outside the flow and wrote nothing that the build read.
