==========================================
Runs 18 to 20: registered counter reads
==========================================

1. Outcome
==========

The RTL of commit 1ef22ae registers the held counter word beside the macro
before the field select. Runs 18 to 20 took it through the flow changed
after run 17: scan chains that end on ungated flops, no full reroute after
repair, and the timing ECO stage on the routed database. Run 20, with no
soft blockage over the counter channel, is the design of this commit, and
its sign-off run is in section 4.

=====================  ============  ============  ============
Figure                 Run 19        Run 20
=====================  ============  ============  ============
Counter channel        soft blocked  open          (section 3)
WNS after the tree     not kept      -0.034 ns     flow estimate
WNS at global route    -0.406 ns     -0.509 ns     flow estimate
Hold at global route   +0.032 ns     -0.113 ns     flow estimate
Router violations      6             0
WNS before the ECO     -2.016 ns     -1.551 ns     extracted, x1.12
WNS after ECO repair   -1.819 ns     -0.433 ns     resizer's figure
Endpoints left         29            3
=====================  ============  ============  ============

2. Runs 18 and 19
=================

Run 18 stopped at its first global route with one Metal2 edge over capacity
at the mouth of a hunt channel, beside hunt bank 1, after 50 extra
iterations::

    comment: capacity:17 usage:18 overflow:1
    bbox = (741.6000, 1065.6000) - (748.8000, 1072.8000) on Layer -

The router now gets 40% of the Metal2 tracks instead of 35%, and every
global route of runs 19 and 20 had no overflow.

In run 19 the counter channel was under a soft blockage, as the hunt and
context channels are. The 128 flops that capture both sets' read data
(read_word, old_word) stood between x = 1,091 and 1,564 um, while the pins
run from 1,152 to 1,936 um, so the far pins reached them over up to 400 um.
After the timing ECO's repair on extracted parasitics the flush capture
still missed::

    final | ... |   -1.819 |     -256.7 |      -20.4 |     29 | u_counters.old_word\[22\]$_DFF_P_/D

The stage then aborted in repair_antennas after its detailed route
(grt::GlobalRouter::removeWireUsage), in the same session as its global
routes. The ECO now puts diodes in on its global routes before routing, and
a stage of its own repairs what routing leaves.

3. Run 20
=========

Without the soft blockage the capture flops stand in the channel, between
y = 155 and 215 um and spread along the pins (x = 1,188 to 1,912 um for
old_word), and global routing still had no overflow. The counter paths left
the failing endpoints. The worst paths at global route were the UPDATE loop
(u_context.forward_context, -0.44 ns) and, after the ECO's repair, the hunt
read addresses into u_hunt_bank1 (-0.43 ns, 3 endpoints). Detailed routing
left no violations after two antenna rounds (12 nets, then 3, then none).

The stages ran on 6 threads up to detailed routing and on 10 from the ECO
on, since the run was resumed after run 19 stopped.

4. Sign-off of run 20
=====================

The whole sign-off run (signoff 1.6d, on build folder r20) ended SIGNOFF
FAIL: routing, DRC, clocks, electrical rules and the record failed, and
setup stood open under its pending row. The other 24 checks passed, among
them equivalence, crossings, LVS, gate-level simulation of both netlists,
power (73.4 mW) and static IR drop (0.03%). The table gives the misses.

=============  ==========================================================
Check          Result
=============  ==========================================================
slack          setup -0.674 ns at the slow corner, 31 of 7,306 endpoints,
               9.18 ns in all; hold +0.052 ns
electrical     14 slew and 31 capacitance misses at the slow corner
clocks         clock slew 330 ps against 150 ps at the typical corner,
               11 pins; port skew 0.32 ns, within 0.5
routing        9,467 minimum-area markers, 8 Metal2 spacing, 5 nets on
               TopMetal1
drc            29,426, 4,901 and 1,957 minimum-area markers on Metal2 to
               Metal4, 3 Metal2 spacing (M2.b)
record         no recorded run
=============  ==========================================================

The setup misses are the UPDATE loop into u_context.forward_context, the
hunt pointer (pointer_source) and read address into u_hunt_bank1, and the
channel event decode::

    max setup -0.674323 u_context.forward_context[225]$_DFF_PN0_/D
    max setup -0.601669 u_hunt_bank1.u_macro/A_ADDR[1]
    max setup -0.501273 pointer_source[8]$_DFF_PN0_/D
    max setup -0.109298 u_regs.channel_event[171]$_DFF_PN0_/D

The minimum-area markers come from the ECO antenna stage, which wrote its
database after extraction, and sign-off noted that no wire had a patch. The
five nets on TopMetal1 follow antenna jumpers that the ECO's repair put in
with the global router's range, which reaches TopMetal1. Commit 04150b8
writes the database before extraction and lets the ECO insert diodes only.
Section 5 gives its partial sign-off run.

The own checks on the routed netlist of run 20 pass: make scan_shift shifts
all eight chains (465 to 466 flops each, and 64 on reg_clk), and make
four_state sees no X or Z on any output after reset in 1,540 samples.

5. Run 21: the corrected ECO stages
===================================

Run 21 repeated the timing ECO and its antenna stage of run 20 with commit
04150b8, and then fill and stream-out. The ECO's figures repeated exactly
(22 cells added, 202 added or resized). A partial sign-off run (routing,
antenna, slack, electrical rules, clocks, LVS) was made on it in the time
left.

=============  ========================  ========================
Check          Run 20                    Run 21
=============  ========================  ========================
routing        9,467 minimum area,       4 nets on TopMetal1
               8 spacing, 5 nets on
               TopMetal1
setup, slow    -0.674 ns, 31 endpoints   -0.633 ns, 32 endpoints
electrical     14 slew, 31 capacitance   22 slew, 29 capacitance
clock slew     330 ps, 11 pins           336 ps, 9 pins
antenna        pass                      pass
lvs            pass                      pass
=============  ========================  ========================

Writing the database before extraction removed every minimum-area and
spacing marker of the router's checker. Four of the five nets on TopMetal1
remain although the ECO now inserts diodes only. The detailed-route
database of run 20 has no wire on TopMetal1 and the timing ECO's output has
five, so the ECO stage puts them there; the step within it is not traced
yet. DRC and the other checks were not run on run 21.
