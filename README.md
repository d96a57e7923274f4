# Tulcea-PFM frame and path monitor

Tulcea-PFM monitors 64 DS3 and E3 tributaries that a demapper delivers as one 32-bit word per cycle, each tagged with
its channel number. It frames every channel (DS3 M23, DS3 C-bit parity or G.832 E3), checks the path overhead, counts
errors per second and reports through a register port. Each word passes through unchanged at a fixed latency of
6 cycles, with a 32-bit overhead mask and a frame-start flag. The block is one level, `pfm` (top module `pfm_top`),
closed flat in IHP SG13G2 at 117.5 MHz with nine SRAM macros of the kit.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run 27a from its GDS: the four hunt macros at the north-west and the three
context macros at the east stand unrotated in facing pairs across channels that open into the logic band, and the two
counter macros face each other at the south-east across a channel that holds the flops beside their pins.

## 1. Targets and results

The targets are the specification's. Each measured figure names the run that gave it, and runs/ holds the records.
Sign-off reads the kit's own cell Liberty (revision 0.1.4) and SRAM views at every corner. The whole sign-off run of
run 27a judged the RTL of commit 1ef22ae with the flow of commit 383b0db, which builds the frozen database for the
ECO; later commits change documents and comments, and no stage's function.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 3,760 Mb/s | 3,760.3 Mb/s | run 27a, sign-off bench `+test=workload` |
| Latency | at most 7 cycles | 6 cycles | run 27a, sign-off bench `+test=workload` |
| Core clock, slow corner | 8.51 ns (117.5 MHz), no negative slack | WNS +0.010 ns | run 27a, sign-off |
| Hold, fast corner | no negative slack | +0.043 ns | run 27a, sign-off |
| UPDATE loop slack at placement | at least +0.2 ns (plan) | -0.079 ns | runs 26 to 28, placed |
| Register-port clock | 16.0 ns (62.5 MHz) | met | run 27a, sign-off |
| Scan shift clock | 40.0 ns (25 MHz) | met | run 27a, sign-off, mode `shift` |
| Utilization at the start | 56% | 59.05% placed | run 27a |
| Outline | die at most 2,753,200 um2, width over height 1.386 to 1.414 | 1,963.20 x 1,402.38 um (2,753,152 um2, 1.3999) | run 27a, sign-off goals |
| Placed instances | about 30,000 | 31,686 placed before the clock tree, 35,337 routed | run 27a |
| Release B cells in the frozen design | at most 8% (specification) | 0 placed, 0 routed | run 27a |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | run 27a, sign-off |
| Static IR drop | at most 3% per rail | 0.056% (0.67 mV), fed over the TopMetal1 pins | run 27a, sign-off |
| Power, typical corner | | 74.7 mW on the workload run | run 27a, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels, faults and record do not apply | run 27a (whole run with `--record`) |
| Release B, frozen database timed on it | (exit condition of the closure) | -0.294 ns, TNS -5.11 ns, hold met | run 27a, `make eco_trial` |
| Release B, scratch ECO | non-negative slack, at most 15% changed | -0.207 ns after the first round | run 27a, scratch |

A second clean build of the same commit, run 27b, read +0.048 ns of setup and +0.044 ns of hold at sign-off's
timing. The two builds are identical up to the detailed route and part in the first ECO round (section 4).

## 2. Status

RTL freeze is declared at commit 1ef22ae, with `CHANNELS` = 64. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit.

Closed:
- The specification (doc/plan.rst), the interface (doc/interface.rst), integration notes and the review table,
  with the rows of the closure and ECO review (C1 to C5).
- The reference model (model/), the ten generated cases in tests/cases/, and the RTL of every unit at full size.
- The testbench: all twelve runs pass on the RTL and, in the whole sign-off run, on both netlists; line and branch
  coverage is 100%, and the mutant bars pass (29 of 30 at the default seed, 20 of 20 in control logic).
- The whole flow under make, from synthesis to a routed, filled GDS, with two ECO rounds that reroute only the nets
  they change, and the hand-off views.
- Sign-off on the kit's own views: the whole run of run 27a with `--record` gave SIGNOFF PASS and wrote
  runs/signoff.csv. The own checks passed on the same build: floorplan, clock gates (17, each clocked from clk or
  reg_clk through buffers only), scan shift through all eight chains, and four-state outputs (1,540 samples).
- The release B script (scripts/release_b.py) with its failure test, the trial (`make eco_trial`), the ECO stages
  (`make eco`), the ECO's own checks (`make eco_checks`) and the ECO's sign-off configuration (signoff/pfm_eco.toml).

Open:
- The UPDATE loop shows -0.079 ns at placement against the +0.2 ns that the plan asks for (signoff/pending, own
  check).
- Release B (signoff/pending, own check): the frozen design of run 27 does not carry the margin that release B needs.
  The scratch ECO's first round repaired to -0.190 ns on estimates and read -0.207 ns extracted, and its second round
  stopped in the resizer (RSZ-0074, and GRT-0183 when every net is routed again first). Run 28 tightened the repair
  targets of the whole design for that margin; its global route ended at -1.088 ns, and it was stopped
  (runs/26_kit_views.rst, sections 7 to 9).
- Repeatability: two clean builds part in the first ECO round's incremental global route, inside the tool; the
  spread of their sign-off figures is 0.038 ns of setup and 0.001 ns of hold (runs/26_kit_views.rst, section 6).
- The mutant that inverts a clock gate's clock survives. The bench may not reach inside the design, and the mutant's
  effect does not reach the ports in this design's use, since the gated registers are read no earlier than a cycle
  after they are written. scripts/clock_gates.py checks the implemented netlist for it instead.
- The production release B ECO, its sign-off at level `pfm_eco` and release 1.0 have not been run.

## 3. Building

The flow is the project's own OpenROAD Tcl stages and Python on OpenDB under make. Each stage saves a database under
the build folder (build/pfm/ unless `BUILD` is set) and reruns only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make synth` | synth.v and the cell report |
| `make place` | placed database and the placed timing report at the slow corner |
| `make gds` | clock tree, global and detailed routing, the two ECO rounds, fill, final.odb and final.gds |
| `make views` | hand-off views: netlist, SPEF and Liberty for each corner, LEF, SDC, GDS |
| `make signoff` | the GDS, the views, the floorplan and clock-gate checks, the scan shift and four-state checks, and the whole sign-off run |
| `make release_b` | the release B copy of the kit's views in the build folder (scripts/release_b.py) |
| `make eco_trial` | the routed frozen database timed on release B at every corner in both modes |
| `make eco` | the release B ECO on the frozen database: repair rounds, antennas, fill, eco/final.odb |
| `make eco_gds`, `make eco_checks` | the ECO's GDS, and its own checks (changed share, withdrawn cells, macros and pins) |
| `make scan_shift` | gate-level shift through all eight scan chains of the routed netlist |
| `make four_state` | Icarus run of the routed netlist in which no output may be unknown after reset |
| `make layout_image` | runs/layout.png from the GDS |
| `make ci` | the test command below |
| `python3 model/cases.py` | regenerates the model's cases in tests/cases/ |
| `python3 scripts/fit_wire_rc.py DEF SPEF` | per-layer wire resistance and capacitance fitted to an extraction |

`make signoff` passes the build folder to the command, and `SIGNOFF_FLAGS` adds options, such as
`SIGNOFF_FLAGS="--record --out build/so"` for a run whose figures are recorded in runs/signoff.csv.

## 4. Required tools

The following tools must be on the PATH, with the IHP SG13G2 PDK under `$PDK_ROOT`.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off, configured in signoff/ |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing and timing |
| Yosys (with read_slang) | synthesis |
| Verilator | testbench |
| Icarus Verilog | scan shift and four-state checks |
| KLayout | GDS |
| GNU make, Python 3 with NumPy | flow, checks, model and the wire fit |

Stages run on `THREADS` threads (7 unless set on make's command line), at which runs 26 to 28 ran. Two clean
builds at that count are identical up to the detailed route and part in the first ECO round (runs/26_kit_views.rst,
section 6). Another build folder is judged with `signoff run signoff/pfm.toml -D build=FOLDER`. Icarus 13 cannot
compile the RTL's SystemVerilog, so the four-state check simulates the routed netlist with cell models taken from the
Liberty.

## 5. Testing

The test command, which continuous integration runs on every landing, is:

    make ci

It runs the sign-off checks of the sources, testbench, coverage and mutants, the flow through global placement, the
early constraint and tap checks on the placed database, the floorplan check (scripts/check_floorplan.py), which also
holds the cells that release B withdraws to at most 8% of instances, and the clock-gate check. It then validates the
ECO's configuration, runs the release B script's test (tests/release_b_test.sh), writes the release B views and runs
the early checks of level `pfm_eco` on the placed database. tests/eco_checks_test.sh, tests/clock_gates_test.sh and
tests/unreadable_wires_test.tcl read a routed database and run by hand.

## 6. Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the case generator |
| tests/ | generated stimulus and expected outputs (cases/), the netlist benches, and the tests of the release B script and the own checks |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis, floorplan, macros, pins, grid, scan, placement, clock tree, routing and stream-out |
| scripts/ | the floorplan and clock-gate checks, the scan chain lengths, the netlist writer, the wire fit, the release B script, the ECO checks and the build comparison |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and the layout picture |
