# Tulcea-PFM frame and path monitor

Tulcea-PFM monitors 64 DS3 and E3 tributaries that a demapper delivers as one 32-bit word per cycle, each tagged with
its channel number. It frames every channel (DS3 M23, DS3 C-bit parity or G.832 E3), checks the path overhead, counts
errors per second and reports through a register port, which in revision 1.1 also raises an interrupt at the end of
every one-second interval. Each word passes through unchanged at a fixed latency of 6 cycles, with a 32-bit overhead
mask and a frame-start flag. The block, `pfm_top`, is closed flat in IHP SG13G2 at 117.5 MHz with nine SRAM macros of
the kit, and is delivered at four levels: `pfm`, the frozen design on the installed kit; `pfm_eco`, the same database
after the ECO that absorbs kit release B; `pfm_interval`, the `pfm_eco` database after the functional ECO that adds
the interval interrupt (revision 1.1 of the interface); and `pfm_power`, release 1.2, the `pfm_interval` database
after an ECO that lowers its power and keeps its function, pins and clock relations.

![Routed layout of level pfm_power](runs/layout.png)

The picture shows the routed layout of level `pfm_power` of run 38's last trial from its GDS: the four hunt macros at the west,
the three context macros at the east and the two counter macros at the south-east, with the logic band between them.
The macros stand in facing pairs across channels that hold the flops beside their pins, and context bank 0 stands
alone beside the context pair.

## 1. Targets and results

The targets are the specification's, and the four levels are judged against the same limits, with a power goal of at
most 67.9 mW for `pfm_power`. The figures of the three released levels below come from run 35, release 1.1.1: one
`make -j3 -k signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit a37ef4b at 7 threads, followed by `signoff
run --release` on each level at commit 4b2bc18 (runs/35_release_1_1_1.rst). Run 39, the same command from a clean
checkout of commit d78eb8d for the four levels (runs/39_release_1_2.rst), gave `pfm` exactly run 35's figures and
SIGNOFF PASS (29 checks, then 30 with `--release`), but SIGNOFF FAIL at `pfm_eco` and `pfm_interval`: their
`electrical` check found one SRAM output, `u_context_bank1.u_macro/A_DOUT[29]`, at 64.14 fF against 64 fF, left by
the third of the release B ECO's rounds (run 35 needed two). Its `pfm_power` gave SIGNOFF PASS (30 checks) at 67.34 mW against
the goal of 67.9 mW, with +0.052 ns of setup and +0.071 ns of hold, and passed every own check but the clock tree
check, which failed on four macro leads (+0.025 to +0.027 ns at the slow corner); its figures are recorded (commit ed60b05),
and `signoff run --release` on it in run 39's clone at that commit gave SIGNOFF PASS, 31 checks. Make took 224 minutes and ended with status 2.
Run 41 ran the same command from a clean checkout of commit 170eac3, whose stage inputs are those of d78eb8d, on a replaced
machine (runs/41_clean_build.rst). It gave SIGNOFF PASS with every own check passed at `pfm` (+0.038/+0.044 ns),
`pfm_eco` (+0.083/+0.054 ns) and `pfm_interval` (+0.059/+0.055 ns), the frozen design parting from run 35's in its
first timing ECO stage as two clean builds can, and no SRAM output over its load. Its `pfm_power` gave SIGNOFF PASS at
67.25 mW with +0.016 ns of setup, but its repair rounds did not reach the exit margins and its clock tree check failed
(clk mean -0.032 ns, four leads of two hunt macros +0.020 to +0.023 ns at the slow corner). Its figures were not recorded.
The layouts of these builds were not checked for antennas on the GDS. Sign-off's antenna check counts neither the wire
nor the gates inside a macro, and the project's antenna check on the GDS (`make
gds_antennas`, doc/plan.rst section 12) found `u_context_bank0.u_macro/A_ADDR[5]` at 260.6 against 200 on Metal4 in
`pfm` of a clean build of commit 44b022e, whose stages are those of release 1.1.1 (run 42, runs/42_gds_antennas.rst).
The flow now puts a diode beside every SRAM input that logic drives and beside every gate that an SRAM output drives
(section 9.9). Run 43 built the levels with them from a clean clone of commit 50b2ddf, brought to commit 5da01d5 as
three faults of the frozen routing stages were fixed during the run (runs/43_sram_diodes.rst). Its `pfm` gave SIGNOFF
PASS (29 checks) with +0.052 ns of setup and +0.052 ns of hold, 74.80 mW and 36,353 placed cells, and passed every own
check, the antenna check on the GDS among them (one net at 200.1 against 200, within the 220 that may stand); its
figures are recorded in runs/signoff.csv. Its release B ECO stopped in its third repair round (setup -0.001 ns, then
+0.036 ns after two rounds): the incremental global route of that round's changed nets left one overflowing Metal2
edge, on which a round stops. Run 43 therefore gives no result for `pfm_eco` or `pfm_interval`, and `pfm_power` was
not built in it.
Sign-off reads the kit's own cell Liberty and SRAM views for `pfm`, and release B's cell Liberty and extraction rules, written
by scripts/release_b.py, for the other three.

| Target | Specification | `pfm` (installed kit) | `pfm_eco` (release B) | `pfm_interval` (release B) |
|---|---|---|---|---|
| Throughput | at least 3,760 Mb/s | 3,760.3 Mb/s | 3,760.3 Mb/s | 3,760.3 Mb/s |
| Latency | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles |
| Core clock, slow corner | 8.51 ns (117.5 MHz), no negative slack | WNS +0.048 ns | WNS +0.063 ns | WNS +0.085 ns |
| Hold, fast corner | no negative slack | +0.044 ns | +0.054 ns | +0.053 ns |
| Register-port clock | 16.0 ns (62.5 MHz) | met | met | met |
| Scan shift clock | 40.0 ns (25 MHz), mode `shift` | met | met | met |
| Outline | die at most 2,753,200 um2, width over height 1.386 to 1.414 | 1,963.20 x 1,402.38 um (2,753,152 um2, 1.3999) | the same | the same |
| Utilization at the start | 56% | 59.05% placed, 62.60% routed | 62.69% routed | 62.71% routed |
| Placed instances, fill left out | about 30,000 | 35,340 routed | 35,490 routed | 35,528 routed |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | no net above Metal5 | no net above Metal5 |
| Static IR drop | at most 3% per rail | 0.056% (0.67 mV) | 0.057% (0.68 mV) | 0.057% (0.68 mV) |
| Power, typical corner, workload | | 74.7 mW | 75.5 mW | 75.5 mW |
| Release B cells | none in the ECOs | 0 (frozen design) | 0 (scripts/withdrawn_cells.py) | 0 (scripts/withdrawn_cells.py) |
| Instances changed by the ECO | at most 15% | | 212 of 35,340 frozen instances, 0.60% (scripts/eco_changes.py) | 41 of 35,490 `pfm_eco` instances, 0.12% |
| Macros, pins and outline moved by the ECO | none | | none: 9 macros, 216 ports, die and core as frozen (scripts/frozen_geometry.py, sign-off `frozen`) | none against `pfm_eco`, by the same checks |
| Logic | | equal to its synthesis (sign-off `equiv`) | the frozen synthesis (sign-off `equiv`) | the patched RTL's synthesis (sign-off `equiv`) |
| UPDATE loop slack at placement | at least +0.2 ns (plan) | -0.079 ns | | |
| Antenna ratio in the GDS, SRAM wire and gates included (own check) | at most 200 (220 may stand) | 260.6 on Metal4 (run 42, the same stages); 200.1 with the SRAM diodes (run 43) | not measured | not measured |
| Sign-off, `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Sign-off, `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Own checks | pass | floorplan, clock gates, scan shift, four-state: pass | the same, and the changed share, withdrawn cells, macros, pins and outline: pass | the same against `pfm_eco`, scan shift by the ECO's own chain report: pass |

Before run 39, level `pfm_power` was signed off on a copy of run 35's build folder (run 38, runs/38_power_eco.rst).
Its seventh trial, with the stages of commit d78eb8d except that the SRAM outputs were buffered only in the repair
rounds, passed every own check, the clock tree check included (largest change a macro port's lead, +0.020 ns), and
gave 67.29 mW with setup +0.057 ns and hold +0.051 ns, but sign-off failed its `electrical` check on one SRAM output
at 70.59 fF (at most 64), which that database had not buffered, and its `record` check. Its last trial, with three
changes that release 1.2 did not take, passed every sign-off check but `record` at 67.15 mW, +0.059/+0.059 ns, and
failed the clock tree check on three macro leads (+0.020 to +0.026 ns).

The power of each level by cell class, at the typical corner on the workload, from sign-off's per-instance figures
sorted by scripts/power_breakdown.py (mW): run 35 for the released levels, run 38's seventh trial (scratch) and run 39
(clean checkout, clock tree check failed) for `pfm_power`.

| Class | `pfm` | `pfm_eco` | `pfm_interval` | `pfm_power` (run 38) | `pfm_power` (run 39) |
|---|---|---|---|---|---|
| SRAM macros | 30.65 | 30.65 | 30.62 | 30.62 | 30.62 |
| Clock buffers and inverters | 21.90 | 22.26 | 22.27 | 14.51 | 14.54 |
| Flops | 15.27 | 15.30 | 15.31 | 15.19 | 15.19 |
| Signal buffers and inverters | 4.96 | 5.28 | 5.29 | 4.95 | 4.96 |
| Combinational logic | 1.76 | 1.81 | 1.81 | 1.79 | 1.79 |
| Hold and delay cells | 0.17 | 0.19 | 0.19 | 0.20 | 0.21 |
| Clock gates | 0.03 | 0.03 | 0.03 | 0.03 | 0.03 |
| Total | 74.74 | 75.52 | 75.50 | 67.29 | 67.34 |

## 2. Status

A clean build of release 1.1.1's stages breaks the technology LEF's antenna rule at an SRAM input in its GDS (run
42), which sign-off did not see. Commit 5da01d5 puts a diode beside every SRAM pin that logic drives and beside every gate that an SRAM
output drives, and checks each level's GDS for antennas in `make signoff`. Run 43 built the levels with it:
its `pfm` gave SIGNOFF PASS and passed every own check, the antenna check on the GDS among them, but its release B
ECO stopped in its third round on one overflowing global-route edge, and `pfm_interval` and `pfm_power` were not
built. No
`signoff run --release` was run, so nothing replaces the released levels yet.

Release 1.2 is not signed off, and its work is deferred. Its candidate is commit d78eb8d, the power ECO's stages; run 39's `make signoff` of
the four levels from a clean checkout of it failed `pfm_eco` and `pfm_interval` on one SRAM output's load (64.14 fF,
at most 64), a limit of release 1.1.1's ECO rounds that this build met and run 35 did not, and its `pfm_power` failed
the clock tree check on four macro leads. The released levels therefore stay those of release 1.1.1 (run 35). The
commits after d78eb8d add the run records and documents and change no input of a stage. Release 1.1.1 stays commit a37ef4b, release 1.1
commit 3155399 and release 1.0 commit e264baf. The RTL is frozen at commit 1ef22ae with `CHANNELS` = 64, and the
constraints and flow of release 1.0 build the frozen database; the release B ECO is the script in flow/eco.mk on that
database, the interval ECO the script in flow/interval_eco.mk on the release B ECO's database, with the RTL, model and
bench changes of revision 1.1 held as patches in eco/, and the power ECO the script in flow/power.mk on the interval
ECO's database.

Release 1.2 recovers power without a new implementation (doc/plan.rst, section 14). The frozen clock tree stage made
every leaf and repeater a `buf_16` (runs/36_power_analysis.rst), so about 30% of the block's power was its clock
network. The power ECO times the slow, typical and fast corners together and reads the constraints after the
extraction. It measures each `clk` leaf's cost, the delay that `buf_4` adds over `buf_8` at its registers, takes the
cheapest ungated leaves to `buf_4` while the mean insertion delay and every macro clock port's lead stay within a
budget of the 0.02 ns allowed, takes the other leaves to `buf_8` where the held registers' offsets keep their place,
removes the tree's 300 dummy loads, downsizes signal buffers, inverters and two-drive flops where setup keeps
0.10 ns, buffers SRAM outputs over 58 fF, repairs, and reroutes only the changed nets; repair rounds with release
1.1.1's exit rule follow, and each round sends back a resized leaf whose registers miss 0.05 ns of setup or the
clock-pin slew caps (130 ps typical, 200 ps slow). The frozen flow, the release B ECO and the interval ECO are those
of release 1.1.1; the rounds' driver, flow/eco_rounds.py, gained a script and a corner option whose defaults keep
their behaviour. The following table gives the builds of this release.

| Build | `pfm_power` resize, after reroute | Rounds | Sign-off | Clock tree check |
|---|---|---|---|---|
| Run 38, seventh trial (stages of d78eb8d but SRAM outputs buffered in rounds only), scratch | +0.057/+0.051 ns, one SRAM output at 70.6 fF | round 1 ended +0.035 ns, input kept | FAIL: `electrical` (that output), `record`; 67.29 mW | PASS |
| Run 38, last trial (launch-only rule, dummy loads first, budget 0.012 ns), scratch | +0.059/+0.059 ns | met at round 1 | 30 checks passed, `record` failed; 67.15 mW | FAIL, three macro leads |
| Run 39, clean checkout of d78eb8d (release 1.2 build) | +0.023/+0.057 ns, 3 rule misses | 3 leaves sent back, met at round 1, +0.052/+0.071 ns | SIGNOFF PASS, 30 checks, 67.34 mW, +0.052/+0.071 ns | FAIL, four macro leads +0.025 to +0.027 ns |
| Run 41, clean checkout of 170eac3 (same stage inputs), replaced machine | +0.016/+0.055 ns, 3 rule misses | 3 leaves sent back, +0.006 then -0.052 ns, input kept | SIGNOFF PASS, 30 checks, 67.25 mW, +0.016/+0.055 ns | FAIL, clk mean -0.032 ns and four macro leads +0.020 to +0.023 ns |

Closed:
- The antenna check on the GDS (`make gds_antennas`), which `make signoff` runs at every level beside its other
  checks: it failed on run 42's `pfm` of commit 44b022e (260.6 against 200 on Metal4 at an SRAM address input) and
  passed on run 43's `pfm` with the SRAM diodes.
- The specification (doc/plan.rst, with the functional ECO in section 13 and the power recovery in section 14, and
  the reframe times and false locks measured on the reference model in run 40), the interface with both revisions (doc/interface.rst), the integration notes (doc/integration.rst, with release 1.2's
  views, insertion delays and power in section 11) and the review table with the rows of the closure and ECO review
  (C1 to C5), of the release 1.1 review (I1 to I7) and of the release 1.2 review (P1 to P6).
- The reference model (model/), the ten generated cases in tests/cases/, and the RTL of every unit at full size.
- The testbench: all twelve runs pass on the RTL and on both netlists of each level; line and branch coverage is
  100%, and the mutant bars pass (29 of 30 at the default seed, 20 of 20 in control logic), at revision 1.0 and, on
  the patched copy, at revision 1.1.
- The whole flow under make, from synthesis to a routed, filled GDS, the release B ECO, the interval ECO, the power
  ECO and the hand-off views of the four levels.
- The three released levels signed off by one `make signoff` from one clean checkout (run 35), then by `signoff run
  --release` on each; and by a second clean build of the weaker kind (run 34b).
- The ECOs' own checks: changed share, withdrawn cells, and macros, pins and outline against the database each ECO
  started from; each is seen to fail on a bad input (tests/eco_checks_test.sh, tests/interval_checks_test.sh, the
  latter also on run 38's last `pfm_power` database against `pfm_interval`, as `make power_checks_test` runs it). The
  clock tree check (scripts/clock_tree_report.tcl,
  `make clock_tree_check`) holds each clock's mean insertion delay, each macro clock port's lead and each release B
  move's offset of `pfm_power` to `pfm_interval` in both modes; it is seen to fail on a copy with one trunk buffer
  resized (tests/clock_tree_report_test.sh), and it failed run 38's last trial on three macro leads.

Open:
- Antennas of the released levels: a clean build of release 1.1.1's stages breaks the rule at an SRAM input (run 42), and the levels rebuilt
  with the SRAM diodes in run 43 are not released. `pfm_power` has not been built with them; its stages call the same
  diode step. The release B and interval ECOs with the diodes have no sign-off result yet: run 43's release B ECO
  stopped in its third repair round, whose incremental global route left one overflowing Metal2 edge. The rounds
  stop on any overflow, while the frozen global route stage falls back to a full route; the rounds were not changed.
- Estimates in the repair rounds: the global routes saved with a database miss pins that the stage before added or
  moved, and the resizer stops on such a net (RSZ-0074, run 43). The frozen design's second round now estimates its
  changed nets from the placement and buffers the SRAM inputs that its input extraction puts over 0.54 ns; the
  release B and interval rounds keep the global-route estimates and were not changed.
- Release 1.2: run 39, the clean-checkout `make signoff` of the four levels at commit d78eb8d, failed `pfm_eco` and
  `pfm_interval` on `u_context_bank1.u_macro/A_DOUT[29]` at 64.14 fF (at most 64). The release B ECO buffers SRAM
  outputs over 58 fF only in its first stage; its rounds route again without looking at them, and the flow's own
  extraction read the net at 63.6 to 64.1 fF without counting a miss. The fix, for the next release of the release B
  and interval rounds, is the step that the power ECO's stages already take in every stage and round: buffer each
  SRAM output over 58 fF ahead of repair. It is not made. Run 41, a later clean build of the same stages, left no SRAM
  output over its load, so whether the limit is met depends on the build. `pfm_power` of runs 39
  and 41 passed sign-off but not its own clock tree check.
- The power ECO's clock: in run 39 and in run 38's last trial the whole `clk` tree came 0.023 ns earlier at the slow
  corner from its first buffer on (run 41: 0.038 ns, with the port net's extraction 13.7 fF lower), on the extraction after the reroute, although the resize's timer had put the mean
  at +0.0136 ns; the macro taps moved earlier than the register mean, and four (run 39) or three (run 38) macro leads
  moved by more than 0.02 ns, so the clock tree check failed. Run 38's seventh trial did not show it. The tree's
  0.023 ns is the `clk` port's net: its extracted capacitance fell from 0.1817 to 0.1729 pF on the same route
  (coupling from rerouted neighbours), and the constraints drive the port with a `buf_2`. The hunt banks' taps moved a
  further 0.02 ns earlier than the registers, for a reason not found. The resize reads the leads before the dummy
  loads go and before the reroute, so its budget does not hold them.
- The power ECO's acceptance rule reads the worst setup through a register at its data inputs as well as its output.
  Where a register's worst path is one that it captures, sending its leaf back makes that path worse; in run 38 a round
  went from +0.057 to +0.035 ns this way. The rule that reads only launched paths was tried but had nothing to act on.
- Repeatability: two clean builds still part in the frozen design's first timing ECO stage, inside the incremental
  global router (runs/34_eco_exit_rule.rst, section 6). The power ECO's stages name a report file on every
  incremental global route; the frozen stages keep their scripts.
- The release B and interval rounds read the constraints before the extraction, so `at_mean_arrival` chooses the port
  reference register on arrivals without parasitics (runs/34_eco_exit_rule.rst, section 7); the power ECO's sessions
  read them after it.
- The UPDATE loop shows -0.079 ns at placement against the +0.2 ns that the plan asks for (signoff/pending). Release
  B costs the routed loop about 0.25 ns, and the release B ECO recovers it by clock moves.
- The mutant that inverts a clock gate's clock survives at both revisions. The bench may not reach inside the
  design, and the mutant's effect does not reach the ports in zero-delay simulation. scripts/clock_gates.py checks
  the implemented netlist for it.
- The bench's twelve runs take 47 to 58 s together on the patched copy (46.6 s at revision 1.0), over the 40 s that
  sign-off advises for gate-level simulation and mutants; the 8,200-frame counter-saturation second takes most of it.

## 3. Building

The flow is the project's own OpenROAD Tcl stages and Python on OpenDB under make. Each stage saves a database under
the build folder (build/pfm/ unless `BUILD` is set) and reruns only when the content of its inputs changes. The
release B ECO's databases, views and reports are under build/pfm/eco/, and the interval ECO's under
build/pfm/interval/, with the patched copy of the sources in build/pfm/interval/source/, and the power ECO's under
build/pfm/power/.

| Target | Result |
|---|---|
| `make synth` | synth.v and the cell report |
| `make place` | placed database and the placed timing report at the slow corner |
| `make gds` | clock tree, global and detailed routing, the two timing ECO rounds, fill, final.odb and final.gds |
| `make views` | hand-off views of `pfm`: netlist, SPEF and Liberty for each corner, LEF, SDC of each mode, GDS |
| `make release_b` | the release B copy of the kit's views in the build folder (scripts/release_b.py) |
| `make eco_trial` | the routed frozen database timed on release B at every corner in both modes |
| `make eco` | the release B ECO on the frozen database: the first round, antennas, repair rounds until the exit margins hold (at most six), fill |
| `make eco_gds`, `make eco_views` | the release B ECO's GDS, and its hand-off views with the release B script beside them |
| `make eco_checks` | the release B ECO's own checks: changed share, withdrawn cells, macros and pins |
| `make interval_source` | the patched copy: eco/ patches applied, cases written by the patched model, its design.json |
| `make interval_synth` | the patched copy's synthesis by the frozen script, the reference for equivalence |
| `make interval_eco` | the interval ECO on the release B ECO's database: the change, antennas, repair rounds with the same exit rule, fill, chain report |
| `make interval_gds`, `make interval_views` | the interval ECO's GDS, and its hand-off views with the release B script beside them |
| `make interval_checks` | the interval ECO's own checks against `pfm_eco`: changed share, withdrawn cells, macros, pins and outline |
| `make power_eco` | the power ECO on the interval ECO's database: three-corner extraction, the resize with its repair and reroute, repair rounds with the same exit rule and the acceptance rule, fill, chain report |
| `make power_gds`, `make power_views` | the power ECO's GDS, and its hand-off views with the release B script beside them |
| `make power_checks` | the power ECO's own checks against `pfm_interval`: changed share, withdrawn cells, macros, pins and outline, and the clock tree check (`make clock_tree_check`) in both modes |
| `make signoff` | the four levels: each one's GDS, views, own checks and whole sign-off run |
| `make scan_shift`, `make four_state` | gate-level shift through all eight scan chains, and an Icarus run in which no output may be unknown after reset |
| `make gds_antennas` | the antenna check on a GDS (`GDS_ANTENNA_GDS`, the frozen design's unless set): the kit's antenna deck, copied at run time to count a driver or diode only from the metal that joins it, and its markers read by net (scripts/gds_antennas.py) |
| `make layout_image` | runs/layout.png from the power ECO's GDS |
| `make ci` | the test command below |
| `python3 model/cases.py` | regenerates the model's cases in tests/cases/ |
| `python3 scripts/fit_wire_rc.py DEF SPEF` | per-layer wire resistance and capacitance fitted to an extraction |

`make -j3 -k signoff` judges the four levels side by side, each as soon as its layout and views are built, and
judges every level even when one fails. `SIGNOFF_FLAGS` adds options to the four sign-off runs, and another build
folder is judged with `signoff run signoff/NAME.toml -D build=FOLDER`.

## 4. Required tools

The following tools must be on the PATH, with the IHP SG13G2 PDK under `$PDK_ROOT`.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off, configured in signoff/ for the four levels |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing, ECOs and timing |
| Yosys (with read_slang) | synthesis |
| Verilator | testbench |
| Icarus Verilog | scan shift and four-state checks |
| KLayout | GDS, the antenna check on the GDS and the layout picture |
| GNU make, patch, Python 3 with NumPy | flow, patched copy, checks, model and the wire fit |

Stages run on `THREADS` threads (7 unless set on make's command line), at which runs 26, 27, 31, 33, 34b, 35, 38, 39,
41, 42 and 43 ran.
Two clean builds at that count are identical up to the detailed route and part in the first timing ECO round
(runs/34_eco_exit_rule.rst, section 6). `make -j3 -k signoff` took 146 minutes for three levels in run 35, and 224 and 198 minutes for four in runs 39 and 41. The antenna check on a level's GDS takes about 14 minutes. Icarus 13 cannot compile the RTL's SystemVerilog, so the four-state check
simulates the routed netlist with cell models taken from the Liberty.

## 5. Testing

The test command, which continuous integration runs on every landing, is:

    make ci

It runs the sign-off checks of the sources, testbench, coverage and mutants, the flow through global placement, the
early constraint and tap checks on the placed database, the floorplan check (scripts/check_floorplan.py), which also
holds the cells that release B withdraws to at most 8% of instances, and the clock-gate check. It then validates the
release B ECO's configuration, runs the release B script's test (tests/release_b_test.sh), writes the release B
views and runs the early checks of level `pfm_eco` on the placed database. For level `pfm_interval` it validates the
configuration, builds the patched copy, runs its lock, design and bench checks, synthesizes it and runs the early
checks on that netlist. For level `pfm_power`, which keeps revision 1.1's logic, it validates the configuration and
runs the lock, design and bench checks and the early checks on the same copy. tests/eco_checks_test.sh,
tests/interval_checks_test.sh, tests/clock_gates_test.sh, tests/clock_tree_report_test.sh and
tests/unreadable_wires_test.tcl read routed databases or sign-off exports and run by hand (`make interval_checks_test`
for the second).

## 6. Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of revision 1.0, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| tb/ | the self-checking top-level testbench of revision 1.0 |
| model/ | the Python reference model and the case generator of revision 1.0 |
| eco/ | revision 1.1 as patches to rtl/, model/ and tb/ |
| tests/ | generated stimulus and expected outputs (cases/), the netlist benches, and the tests of the release B script and the own checks |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis, floorplan, macros, pins, grid, scan, placement, clock tree, routing, the three ECOs, stream-out and views |
| scripts/ | the floorplan and clock-gate checks, the scan chain tracer and lengths, the netlist writer, the wire fit, the release B script, the patched copy's design.json, the ECO checks, the build comparison, the endpoint slack table, the power breakdown and the clock tree report |
| signoff/ | sign-off configuration of the four levels, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records, recorded sign-off figures and the layout pictures |
