=========================================================
Run 33: the three levels from a clean clone, release 1.1
=========================================================

1. Outcome
==========

Run 33 built the frozen design, its release B ECO and the interval ECO in one
build folder from clean clones of the repository, at 7 threads, and judged
the three levels with ``make -j3 -k signoff``. A first clone started ``make
-j2 -k gds place views eco_gds eco_views`` at commit 98adafa, the last commit
of release 1.0's flow. A second clone, whose ``build`` folder is a link to the
first clone's, was then taken at commit 5b91146 and ran ``make interval_gds
interval_views interval_synth``. It was advanced to commit 2241e88 for ``make
-j3 -k signoff SIGNOFF_FLAGS=--record``, and to commit 3155399, which holds the
recorded figures, for the release runs. No input of a frozen or release B
stage differs between these commits, so make rebuilt none of those stages in
the second clone; between 5b91146 and 2241e88 only the bench patch changed
among the interval stages' inputs, and make built the patched copy again.
The three levels gave SIGNOFF PASS in that run (29, 30 and 30 checks, the
record check not applicable while recording), the own checks passed on all
three, and ``signoff run --release`` then gave SIGNOFF PASS on each of them
(section 5).

The following table gives each level's sign-off figures.

=============================== ================== ================== ==================
Figure                          ``pfm``            ``pfm_eco``        ``pfm_interval``
=============================== ================== ================== ==================
Kit views                       installed          release B          release B
Setup, slow corner              +0.048 ns          +0.043 ns          +0.043 ns
Hold, fast corner               +0.044 ns          +0.049 ns          +0.048 ns
Cell area                       572,124 um2        574,336 um2        574,773 um2
Power, typical corner           74.7 mW            75.5 mW            75.5 mW
Static IR drop                  0.67 mV            0.68 mV            0.68 mV
Throughput, latency             3,760.3 Mb/s, 6    3,760.3 Mb/s, 6    3,760.3 Mb/s, 6
DRC, LVS                        clean              clean              clean
=============================== ================== ================== ==================

2. Frozen design
================

The frozen stages repeated runs 27a and 31 up to the detailed route. The
first timing ECO stage stopped once in the global router's incremental pass
that refreshes the diodes' routes::

    [INFO GRT-0009] rerouting 0 nets.
    [ERROR ODB-0269] Unable to open `��/V to write markers
    Error: timing_eco.tcl, 43 ODB-0269

The file name is garbage: the router writes its congestion markers to a name
that it no longer holds. Earlier runs left such files, with names of one or
two control characters, in the folder that make runs in; this time the
garbage held a slash and the file could not be opened. The stage passed when
make ran again. It is a fault of the tool, and the flow's scripts stayed as
they were, since they are inputs of the released stages. The first timing ECO
round then read +0.048 ns of setup and +0.044 ns of hold, and the second had
nothing to repair::

    eco_repair: 0 slew and 0 capacitance misses, setup 0.048 ns, hold 0.044 ns
    eco_repair: nothing to repair

3. Release B ECO
================

The trial on release B read -0.213 ns (``port_rdata[26]``), with the UPDATE
loop's worst endpoint ``pointer_source[12]`` at -0.167 ns. The first round
added 61 clock delay buffers (``port_rdata[26]`` took three stages), moved 4
READ flops one stage earlier and buffered one SRAM output. The second round
started at -0.058 ns and repaired it, and the third found nothing to do::

    eco_repair_2: 0 slew and 0 capacitance misses, setup 0.043 ns, hold 0.051 ns
    eco_repair_2: nothing to repair

The ECO changed 177 of 35,340 frozen instances (0.50%): 139 added, 38
resized, 17 of them also moved.

4. Interval ECO
===============

The change (plan, section 13) added its 30 cells at the same places as in run
32b and stitched the two flops between ``u_regs.channel_event[193]`` and
``[194]`` of chain 0, which now holds 467 flops. At global route
``port_rdata[1]`` read -0.035 ns, against +0.026 ns in run 32b, since the read
path has less slack in this build, and its clock delay stage brought it to
+0.053 ns with 0.056 ns of hold::

    interval_eco: port_rdata\[1\]$_DFF_P_ D setup -0.035 ns, D and SCD hold 0.098 ns
    interval_eco: port_rdata\[1\]$_DFF_P_ clocked later, D setup 0.053 ns, hold 0.056 ns, SCD hold 0.130 ns

The detailed route had no violation, the antenna round added one diode, and
on the extraction ``port_rdata[1]`` read +0.050 ns and the design +0.043 ns of
setup and +0.051 ns of hold, the figures of ``pfm_eco``. Both repair rounds had
nothing to repair. The ECO added 32 instances to the 35,479 of ``pfm_eco``
(0.09%) and removed, resized and moved none.

Comparing every net's pins between the ``pfm_eco`` and ``pfm_interval``
databases of this build, the change gave new loads only to nets of the
register unit (access address, write flag, write data, decode stage, counter
wait, read data bits 0 and 1, interrupt, the chain link from
``u_regs.channel_event[193]``), to the active set select's D and Q, to the
``init_active`` flop's output (one buffer input beside it), to one ``clk``
leaf, one response clock leaf, one core reset net and two scan enable nets,
and one diode on address bit 7. No net of the hunt READ flops or of the
UPDATE loop has a new pin.

5. Sign-off
===========

``make -j3 -k signoff SIGNOFF_FLAGS=--record`` ran each level's own checks and
whole sign-off run side by side and recorded the figures in
``runs/signoff.csv``, which renewed the rows of ``pfm`` and ``pfm_eco`` from run
31 and gave ``pfm_interval`` its first. The make run ended with::

    SIGNOFF PASS pfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff_frozen: own checks passed
    SIGNOFF PASS pfm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff_eco: own checks passed
    SIGNOFF PASS pfm_interval: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff_interval: own checks passed

With the recorded file committed (commit 3155399), ``signoff run --release``
on each level in the same clone and build gave SIGNOFF PASS with 30,
31 and 31 checks passing, the lock and record checks included.
The own checks of ``pfm_interval`` read: 32 instances added, none removed,
resized or moved (0.09%); no withdrawn cell; die, core, 9 macros and 216
ports as in ``pfm_eco``; the floorplan check with chain 0 at 467 flops; 17
clock gates; all eight chains shifted by the ECO's own chain report; no
unknown output after reset in the four-state run. ``make
interval_checks_test`` on the same databases then showed each of these checks
failing on its bad input (5,677 instances moved, a withdrawn buffer, a macro,
a pin and the outline moved, a flop without scan, an open clock-gate clock, a
chain report two flops short and the interrupt flop's data left open)::

    interval_checks_test: PASS

6. The first release B round's estimate
=======================================

Right after its clock delay the first release B round reads a worst slack of
-3.157 ns in this build, as it read -3.167 ns in run 31, while the extraction
after the round reads about -0.05 ns. The -3.167 ns of run 31 was traced in a
scratch session on run 31's database. It is not a delay of any cell or net.
The timer's running worst slack keeps one endpoint whose required time was
left at zero after a clock pin changed, so its slack reads as minus its
arrival: ``port_rdata[4]`` SCD, whose own path reports +7.433 ns and whose
arrival is 3.167 ns at the slow corner (1.325 ns, the fast figure, at the fast
corner). A full pass of required times (``sta::find_requireds``) gives
-0.207 ns at once, the sum of the real path slacks, and the extraction of the
same netlist after its reroute read -0.200 ns.

The stale figure did not steer the repair: with and without the full pass,
``repair_design`` and ``repair_timing`` made the same changes and ended at the
same slack. The release B stages therefore keep their scripts, and so their
released results. The interval ECO, which also changes a clock pin, times its
new paths after a full pass.

7. Not done
===========

- The bench's twelve runs took 47 to 58 s on the patched copy, over the 40 s
  that sign-off advises; the check does not fail on it.
- The global router's garbled marker file is not worked round (section 2).
