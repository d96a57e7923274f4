=====================================================
Runs 26 to 28: the kit's own views, ECO scope, release B
=====================================================

1. Outcome
==========

Sign-off now reads the kit's own cell Liberty (revision 0.1.4) and SRAM
views, the ones that the flow closes on. On those views the routed database
of run 24 missed setup by 0.083 ns at the slow corner, behind a chain of 12
``buf_2`` cells that setup repair had strung in series. Runs 26 and 27 are
pairs of clean builds (a and b) of the RTL of commit 1ef22ae with the flow
changes below, each pair at 7 threads. The whole sign-off run of run 27a
passed every check on the kit's views except ``record``, whose figures were
those of run 24, and its own checks passed; a second whole run with
``--record`` gave SIGNOFF PASS (section 9). On release B's views run 27a
misses setup by 0.294 ns, and the ECO alone did not close it (section 7).
Run 28 tightened the repair targets for that margin and was stopped at
global route (section 8).

The table gives each stage's figures at the slow corner, hold at the fast
corner, with the kit's cell Liberty throughout.

===========================  ==========  ==========  ==========  ==========
Figure                       Run 26a     Run 26b     Run 27a     Run 27b
===========================  ==========  ==========  ==========  ==========
UPDATE loop, placed          -0.079 ns   -0.079 ns   -0.079 ns   -0.079 ns
WNS after the tree           -0.103 ns   -0.103 ns   -0.103 ns   -0.103 ns
WNS at global route          -0.629 ns   -0.629 ns   -0.629 ns   -0.629 ns
After detailed route         -0.030 ns   -0.030 ns   -0.030 ns   -0.030 ns
Hold after detailed route    -0.060 ns   -0.060 ns   -0.060 ns   -0.060 ns
After the first ECO round    +0.006 ns   +0.006 ns   +0.010 ns   +0.048 ns
Hold, first ECO round        +0.042 ns   +0.042 ns   +0.044 ns   +0.044 ns
After the second ECO round   RSZ-0074    -0.033 ns   not run     not run
Setup, sign-off              none        -0.033 ns   +0.010 ns   +0.048 ns
Hold, sign-off               none        +0.044 ns   +0.043 ns   +0.044 ns
Sign-off                     none        timing      whole run   timing
===========================  ==========  ==========  ==========  ==========

Runs 26 and 27 share every stage up to the detailed route; run 27 is run 26
rebuilt from the first ECO round on. The second ECO round of run 27 had no
miss of the Liberty's limits or of slack to repair (section 5).

2. Sign-off on the kit's views
==============================

signoff/pfm.toml names the kit's cell Liberty for each corner and the kit's
SRAM Liberty by role, and the kit's LEF and GDS of the 1P 256x64 SRAM, whose
copy installed with the flow scripts differs. Technology and cell LEF come
from the routed database, which the flow built from the kit's files. The
plan's section 12 gives both sides' files. On run 24's database, sign-off
timing then read::

    fail setup/func/slow_1p08V_125C: -0.083414 ns, pointer_select[0]$_DFF_PN0_/Q
      to u_context.forward_context[203]$_DFF_PN0_/D; 4 of 7306 endpoints miss

with hold at +0.004 ns. The worst path ran through ``rebuffer31312`` to
``rebuffer31301``, twelve ``buf_2`` cells in series, each driving only the
next (1.4 ns). The routed database held two chains of 12, two of 11 and one
of 8, all made by the setup repair after the tree. The next path ended at
``status_value[1]`` behind a ``nand3_1`` driving 74 fF at 1.02 ns of slew.

3. Chains and repair targets
============================

``flow/buffer_chains.tcl`` finds rebuffer cells that drive exactly one other
rebuffer cell, and the tree and global-route stages remove chains of three or
more and repair setup again. On run 24's tree this took the placed WNS from
-0.107 to -0.079 ns and TNS from -0.30 to -0.08 ns. Run 26 removed 46 such
buffers after the tree and left none.

The cells' Liberty allows 2.5 ns of transition, so repair left slow gates on
long nets. Runs 26 and 27 repair to 0.8 ns (``flow/slew_target.tcl``), which
at global route found 1,000 slew misses and inserted 1,366 buffers (1.7% of
the area). Global routing's last incremental update left 5 overflowing
edges, so the stage routed again in full, with 0.

4. The ECO rounds' reroute scope
================================

Every ECO round used to route each net on a macro or port pin afresh,
because the detailed router stopped with DRT-1010 on its own wires there.
The cause is in the router's reader of the database wires: where a path
turns into a point that carries a wire extension, it joins the points on
either side of the turn into one diagonal segment. The wires on macro and
port pins carry such extensions (3,175 nets in run 24's database), but no
wire of run 24 or run 27 has a turn into one, and a detailed route on run
24's routed database read every wire back and ended with no violation. A
round now destroys only the wires of the nets that it changed and of those
that hold the misread encoding, which ``tests/unreadable_wires_test.tcl``
shows the search finding.

The first ECO round of run 27 changed 2,285 nets and routed 1,459 afresh
(the rest were new), where run 23's had routed 32,921. It added 126 cells and
resized 11. Its repair estimated +0.056 ns of setup and +0.060 ns of hold,
and the extraction after its reroute read +0.010 ns and +0.044 ns (run 27a).
The macros' pin centres now lie on Metal3 tracks, which removed the three
macros' DRT-0418 warnings.

5. Estimates in the ECO rounds
==============================

Three faults were met:

- In run 26a the second round stopped in repair_design::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
        'wire32950/X' and net 'net32942': found route to 7 pins, expected 8

  The global routes saved with the database missed a diode that the antenna
  stage had just added. Run 26b, whose antenna stage added none, went on.
- Estimating the changed nets at placement instead read +0.052 ns in the
  first round and -0.358 ns once extracted: a ``buf_2`` that the repair added
  on a net that then routed long took 0.71 ns. The second round then ended
  at -0.458 ns. The rounds went back to global-route estimates, with the
  nets of the antenna diodes laid again first (section 9 gives the cases
  that this leaves).
- In run 26b the second round, run for 10 misses of the flow's own slew
  target, took setup from +0.048 to -0.033 ns. The second round now runs
  only for a miss of the Liberty's limits or of slack, which run 27 did not
  have.

The margins follow the measured movement: run 26b's second round repaired
setup to zero on estimates and read -0.033 ns extracted, so setup is repaired
with 0.05 ns of margin; hold moved by up to 0.018 ns against its 0.06 ns.

6. Repeatability
================

scripts/compare_builds.py compares two builds stage by stage. Runs 27a and
27b, two clean builds of the same commit at 7 threads:

================  ========================================================
Stage             Comparison
================  ========================================================
floorplan to cts  identical files
global_route      same instances, places and wires, other bytes
detail_route      identical files
timing_eco        same instances and places, 718 nets with other wires
eco_antennas      3 diodes only in 27b, 7 cells in other places, 723 nets
final             6 and 5 instances only in one, 723 nets with other wires
================  ========================================================

The first ECO round's repair made the same cells in the same places in
both, but its setup repair found 7 failing endpoints in 27a and 9 in 27b,
and the incremental global route after it gave other usage (10,437 against
10,399 Metal2 to Metal5 edges). Every input of the round was identical,
including its thread count and build folder, so the parting lies in the
incremental global router's routes of the repaired nets, inside the tool.
The spread of the two builds' sign-off figures is +0.010 and +0.048 ns of
setup and +0.043 and +0.044 ns of hold. The build that make gives is
therefore not byte for byte the same twice, and the frozen database of
record is the one that each whole sign-off run names.

7. Release B trial
==================

``make eco_trial`` times the routed frozen database, unchanged, on release
B's views (scripts/release_b.py). On run 27a, mode ``func``:

=======  ==========  ==========  ========  ==========
Corner   Setup WNS   TNS         Failing   Hold WNS
=======  ==========  ==========  ========  ==========
slow     -0.294 ns   -5.112 ns   42        +0.213 ns
typical  +2.706 ns   0           0         +0.106 ns
fast     +3.011 ns   0           0         +0.039 ns
=======  ==========  ==========  ========  ==========

The failing endpoints by class at the slow corner: the UPDATE loop 16
(worst -0.294 ns at ``pointer_source[12]``), the register read 16 (-0.221
ns at ``port_rdata[26]``), other register paths 8 (-0.206 ns at
``u_regs.channel_event[199]``), a hunt SRAM input 1 (-0.166 ns) and the
status path 1 (-0.074 ns). Mode ``shift`` met setup and hold at every
corner. One SRAM output lay over 58 fF (``u_hunt_bank0.u_macro/A_DOUT[13]``,
58.6 fF). The trial's report lists three fanouts of 9 against the limit of
8, each counting an antenna diode, which sign-off does not count as fanout.
The trial of run 24's database read -0.403 ns, with three outputs over 58 fF
(one at 64.5 fF).

The UPDATE loop's worst path starts at ``u_hunt.bank_data[118]``, whose flop
drives 204 fF of wire (0.75 ns), and passes ``nand4_1`` and ``nor3_1`` gates
at 0.57 to 0.60 ns of slew. The release B ECO's first round on run 27a
(scratch, build folder of run 27a) added 64 cells and resized 70, and
repaired to -0.190 ns on estimates, where its repair stopped; the extraction
after its reroute read -0.207 ns and TNS -0.80 ns. The ECO alone does not
reach the exit condition on run 27's frozen design.

8. Run 28
=========

Run 28 repaired to 0.6 ns of transition (the SRAM inputs' limit) and 0.1 pF
a driver, so that the flops and small gates on long nets of the UPDATE loop
would be buffered or sized in the frozen design. After the tree it read
-0.041 ns and TNS -0.047 ns (run 27: -0.103 and -0.324 ns), with 74 chain
buffers removed. At global route the targets found 1,510 slew and 1,569
capacitance misses and inserted 3,718 buffers (4.3% of the area), and a
later pass 668 more. The last incremental route then left 11 overflowing
edges, and the full route that follows it ended the stage at -1.088 ns,
TNS -58.3 ns and hold -0.111 ns (run 27: -0.629 ns, -6.4 ns and -0.075 ns).
The run was stopped in detailed routing as not converging, and the flow went
back to run 27's targets. The margin on the UPDATE loop stays open: the next
step is to buffer the long nets of the loop itself (the hunt READ flops'
outputs and the gates above 0.5 ns of slew on it) rather than every net in
the design.

9. Sign-off record
==================

A whole sign-off run of run 27a's build with ``--record`` gave SIGNOFF PASS
(29 checks; frozen, rebuilt, levels, faults and record do not apply) and
wrote runs/signoff.csv. Its own checks had passed on the same build in the
first whole run: the floorplan check, the clock-gate check, the scan shift
of all eight chains and the four-state check (1,540 samples). The release B
ECO's second round on run 27a stopped in the resizer::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'fanout28608/X' and net 'net28600': found route to 4 pins, expected 5

on a net whose saved routes did cover every pin, so the diodes' refresh does
not remove every case. Routing every net again globally first gave instead::

    [ERROR GRT-0183] Net net26024: heap underflow during 3D maze routing.

on a two-pin net between two ``buf_8`` cells. Both stop the ECO's second
round and stand open.
