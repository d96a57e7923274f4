==================================================
Runs 22 to 25: fitted parasitics, ECO rounds
==================================================

1. Outcome
==========

Runs 22 and 23 took the frozen RTL (commit 1ef22ae) through the whole flow
again with wire parasitics fitted to the extraction, buffers for clock
sinks far from their branch buffer, and a second ECO round that repairs on
the rerouted layout. Run 22 is the first run whose partial sign-off run had
no net above Metal5 and only four misses. Run 23 adds the fixes for those
misses, and its whole sign-off run failed only two slew limits at SRAM
inputs. Run 24 repeats run 23's second ECO round with a buffer beside each
such input and is the design of this commit. Both whole runs are in
section 8.

The table gives each stage's figures at the slow corner. Flow figures use
the kit's cell Liberty (revision 0.1.4), sign-off figures the one that
sign-off installs (revision 0.1.3), as section 7 explains.

=========================  ==========  ==========  ==========  ==========
Figure                     Run 21      Run 22      Run 23      Run 24
=========================  ==========  ==========  ==========  ==========
UPDATE loop, placed        -0.04 ns    -0.095 ns   -0.095 ns   run 23's
WNS at global route        -0.51 ns    -1.03 ns    -1.35 ns    run 23's
WNS after detailed route   -1.55 ns    -0.48 ns    -0.63 ns    run 23's
WNS after the ECO          -0.88 ns    -0.29 ns    -0.09 ns    -0.08 ns
Hold after the ECO, fast   +0.01 ns    -0.04 ns    +0.002 ns   +0.000 ns
Slew and cap misses, ECO   22 and 30   0 and 1     2 and 0     0 and 0
Setup, sign-off            -0.633 ns   -0.034 ns   +0.059 ns   +0.065 ns
Hold, sign-off             +0.050 ns   -0.008 ns   +0.030 ns   +0.028 ns
Clock slew, typical        336 ps      244 ps      55 ps       55 ps
Nets above Metal5          4           0           0           0
Sign-off verdict           partial     partial     FAIL        PASS
=========================  ==========  ==========  ==========  ==========

Run 21's figures up to the detailed route are run 20's, which it shares,
made with the old wire values.

2. DRC of run 21
================

Sign-off's DRC on the GDS of run 21, which the previous records left
unchecked, found no marker, with the macros read as black boxes and
density not checked. Its only failing item was the pending row that still
expected markers. Writing the ECO database before extraction removed the
36,287 markers of run 20.

3. Wire parasitics
==================

Repair read a layout quite unlike the extracted one. On the routed
database of run 21, the flow's estimate gave -0.31 ns and one electrical
miss, and its extraction -0.88 ns and 52. The layer values that the flow
had carried gave Metal5 half the capacitance that extraction finds, and
Metal2 four times the resistance. scripts/fit_wire_rc.py fits resistance
and capacitance per layer, and per via, to the routed DEF and the SPEF by
least squares over the 10,827 nets of 50 um and more::

    # 10827 nets, median capacitance error 8.4%
    set_layer_rc -layer Metal2 -resistance 6.575E-04 -capacitance 1.691E-04
    set_layer_rc -layer Metal3 -resistance 4.698E-04 -capacitance 1.712E-04
    set_layer_rc -layer Metal4 -resistance 4.916E-04 -capacitance 2.091E-04
    set_layer_rc -layer Metal5 -resistance 4.140E-04 -capacitance 1.931E-04
    # per via: 15.6 ohm, 0.077 fF

The SPEF was the slow corner's, with capacitance times 1.12, so the values
serve repair at that corner. With them the placement estimate of the same
database read -0.91 ns and 43 misses. Global-route repair keeps 15% slew
and capacitance margins for the vias' capacitance and the fit's scatter.

In run 22 the extraction after detailed routing read -0.48 ns and TNS
-0.95 ns, against -1.55 ns and -76 ns in run 20. The global route's own
figure (-1.03 ns) is now the pessimistic one.

4. Clock sinks far from their branch buffer
===========================================

The nine clock pins over 150 ps in run 21 were registers beside the
context macros driven straight from level-7 branch buffers, which had been
legalized to the macros' west edge::

    clkbuf_7_127_0_clk_regs/X (sg13g2_buf_16) (1239, 573)
      u_context.bank_data[54]$_DFF_PN0_/CLK (1761, 1189)

A step after the tree now gives registers over 150 um from their driver a
buffer of their own, one for each group within 100 um. In run 22 the step
planned 21 groups, but get_pins found no pin behind the escaped names of
20 of them and the buffers were not made, without an error. Sign-off then
read one pin over the limit (pointer_source[6], 244 ps). Pins are now
found with sta::find_pin, and the stage stops unless every planned buffer
is in the design.

5. Nets on TopMetal1
====================

The four nets on TopMetal1 in run 21 were short jogs of the ECO's detailed
router, with a TopVia1 at each end::

    NEW TopMetal1 ( 1545020 354900 ) ( * 375480 )
    NEW Metal5 ( 1545020 354900 ) TopVia1EWNS

The router takes its layer range when pin access first runs in a session.
The ECO ran pin access after setting the global router's range, which
reaches TopMetal1 with no capacity, and set Metal2 to Metal5 only before
routing. Pin access now runs with the signal layers. Runs 22 to 24 have
no wire above Metal5.

6. The ECO rounds
=================

After its repair the timing ECO routes every signal net afresh, so the
repair works on parasitics that the new routes replace. A second round,
eco_repair, now repairs on the extraction of the rerouted layout and
reroutes only what it changes. Four faults were met on the way:

- Nets that a repair changes lose their extracted parasitics, and with no
  estimate loaded they counted no wire at all. Run 22's first ECO saw
  +0.002 ns and its extraction -1.38 ns. Changed nets now take the
  global-route estimate, and the others keep their extracted values.
- Extraction in the session that later routes drops the router's patches:
  the next detailed route found 364,885 violations in its first pass. The
  round reads the previous stage's SPEF instead.
- The router cannot read back its own wires at the off-grid pins of the
  macros and ports::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(37.565, 548.1)
        end=(36.48, 548.52), layer Metal2 on net net24256

  Every net on a macro or port pin is routed afresh in the round, 2,500 or
  so besides the changed ones.
- Removing a buffer that repair_design added in the same session stopped
  the incremental global router (GRT-0013). The ECO's setup repair keeps
  buffers.

On the database of run 21, eco_repair took setup from -0.88 to -0.33 ns,
TNS from -16.0 to -2.4 ns and the slew and capacitance misses from 52 to
10, with hold at +0.031 ns. In run 22 the first round ended at -0.27 ns
and the second at -0.29 ns: its repair stalled at -0.22 ns on
status_value[1], and rerouting gave back what it gained.

7. Run 22 at sign-off, and the Liberty revision
===============================================

A partial sign-off run on run 22 (routing, antenna, slack, electrical
rules, clocks, DRC, LVS) left four misses:

=============  ======================================================
Check          Result
=============  ======================================================
slack          setup -0.034 ns, 2 endpoints (status_value[1]); hold
               -0.008 ns on one scan path (stale_set1[5]/SCD)
electrical     u_context_bank1 A_DOUT[9] at 68.9 fF against 64
clocks         pointer_source[6] at 244 ps, typical corner
routing        pass, no net above Metal5
antenna, lvs   pass
drc            pass, no marker
=============  ======================================================

The setup path runs through a nand3_1 that drives 80 fF of wire to one
load (0.93 ns). The resizer leaves the SRAMs' output limit unrepaired.
Run 23 therefore buffers each SRAM output whose loads lie over 200 um
from its pin (55 of them), and repairs hold in the ECO with a margin of
0.06 ns instead of 0.03, since rerouting moved hold by up to 0.07 ns.
Breaking wires over 400 um in repair_design was tried and dropped: the
resizer warned that any length under 2,827 um lengthens the delay
(RSZ-0065).

Sign-off times with the cell Liberty of its own installation, revision
0.1.3, while the flow reads the kit's, revision 0.1.4. On the layout of
run 21 the flow's timer gave -0.882 ns with revision 0.1.4 and exactly
sign-off's -0.633 ns with revision 0.1.3, so the kit's later revision is
up to 0.25 ns slower on these paths. The flow keeps the kit's revision,
which leaves it on the safe side of sign-off.

8. Run 23
=========

Run 23 ran the flow of commit 2213482 from synthesis on 10 threads. Its
first attempt stopped in global routing with signal 11, inside
repair_design, where the global router updated the nets of the SRAM
output buffers, which had been put in after the first route. They now go
in before it, and the stage was run again. The clock tree made all 21
sink buffers, and global routing buffered 55 SRAM outputs. The first ECO round repaired to -0.32 ns
on its own estimate, added 112 cells and resized 18, and routed 32,921
nets afresh; its extraction read -0.19 ns. The second round added 28 cells,
resized 7, rerouted 3,302 nets and ended at -0.094 ns and +0.002 ns of
hold. The log of the first ECO round was overwritten when a later make
restarted the stage, because the stage's list of inputs had grown by
eco_steps.tcl while it ran; its content was unchanged, the restart was
stopped, and the figures above were read from the log before.

The whole sign-off run of run 23 (make signoff with --record) gave::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_hunt_bank2.u_macro/A_ADDR[0] 0.642 ns (at most 0.5952),
      u_hunt_bank1.u_macro/B_BM[30] 0.6298 ns (at most 0.5952)
    SIGNOFF FAIL pfm (not signed off): 28 passed; failed: electrical

Setup was +0.059 ns, hold +0.030 ns, DRC found no marker and LVS passed.
The two SRAM inputs are driven by an xor2_1 and a nand4_1 over 20 fF,
which have no larger size, so repair_design left them. The second ECO
round now puts a buffer beside every SRAM input over 0.54 ns.

Run 24 is run 23 with that second round (commit 7d452dc). Its build folder
was copied from run 23's, whose stages up to the first ECO's antenna stage
make found current for that commit, and only the second round, fill and
stream-out ran again, on 10 threads. The round repeated run 23's repair
exactly (28 cells, 7 resized) and buffered 7 SRAM inputs, then rerouted
3,241 nets with no router violation. Its whole sign-off run (make signoff
with --record) gave::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS pfm: 29 passed; not applicable: frozen, rebuilt, levels,
      faults, record

==================  ========================================
Figure              Run 24, sign-off
==================  ========================================
Setup, slow         +0.065 ns (func); 27.49 ns (shift)
Hold, fast          +0.028 ns (func and shift)
Clock slew          55 ps at the typical corner
Port skew           0.20 ns
Static IR drop      0.05% (0.58 mV)
Power, typical      73.8 mW on the workload run
Cells               34,342 placed, 549,878 um2 of cell area
Wire                2,553,983 um, 267,048 vias, none above Metal5
==================  ========================================

The floorplan check, make scan_shift (all eight chains) and make
four_state (1,540 samples, no X or Z) passed on the same build.

9. Run 25, a clean rebuild
==========================

A clean clone of commit 3f9a3c4, whose flow is that of run 24, was built
with make gds at the default 10 threads. Synthesis, placement, the clock
tree, global and detailed routing and the first ECO round's repair gave
run 23's figures exactly (-1.345 ns at global route, -0.627 ns extracted
after detailed routing, 112 cells added and 18 resized by the repair). The
first round then routed 32,899 nets afresh where run 23 had routed 32,921,
and the two layouts differ from there:

=========================  =============  =============
Figure                     Run 24         Run 25
=========================  =============  =============
WNS after the first round  -0.190 ns      -0.150 ns
WNS after the second       -0.084 ns      -0.131 ns
Hold after the second      +0.000 ns      +0.002 ns
SRAM inputs buffered       7              5
Sign-off                   PASS           PASS
=========================  =============  =============

The whole sign-off run of run 25 (make signoff, not recorded) gave
SIGNOFF PASS with 29 checks, setup +0.072 ns and hold +0.030 ns, and its
record check passed all 17 items against the figures of run 24 in
runs/signoff.csv. One command therefore rebuilds a signed-off layout from
the committed files, but not run 24's exact layout, since the first ECO
round's full reroute does not repeat exactly.

10. Not run
===========

The UPDATE loop reads -0.095 ns at placement against the +0.2 ns that the
plan asks for, and stands in signoff/pending as an own check. The flow's
own timer, on the kit's later Liberty, reads -0.084 ns of setup on run 24.
The DRC ran with the SRAMs as black boxes and did not check density. The
release B ECO was not started.
