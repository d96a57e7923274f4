# Tulcea-PFM frame and path monitor

Tulcea-PFM monitors 64 DS3 and E3 tributaries that a demapper delivers as one 32-bit word per cycle, each tagged with
its channel number. It frames every channel (DS3 M23, DS3 C-bit parity or G.832 E3), checks the path overhead, counts
errors per second and reports through a register port. Each word passes through unchanged at a fixed latency of
6 cycles, with a 32-bit overhead mask and a frame-start flag. The block, `pfm_top`, is closed flat in IHP SG13G2 at
117.5 MHz with nine SRAM macros of the kit, and is delivered at two levels: `pfm`, the frozen design on the installed
kit, and `pfm_eco`, the same database after the ECO that absorbs kit release B.

![Routed layout of the ECO](runs/layout.png)

The picture shows the routed layout of level `pfm_eco` of run 31 from its GDS: the four hunt macros at the west, the
three context macros at the east and the two counter macros at the south-east, with the logic band between them. The
macros stand in facing pairs across channels that hold the flops beside their pins, and context bank 0 stands alone
beside the context pair.

## 1. Targets and results

The targets are the specification's, and both levels are judged against the same limits. Every figure below comes
from run 31, which `make -j2 -k signoff` built in a clean clone of the repository, at commit e264baf (release 1.0) for
every stage that it ran, and runs/31_release.rst gives its record. Sign-off reads the kit's own cell Liberty and SRAM views for `pfm`, and
release B's cell Liberty and extraction rules, written by scripts/release_b.py, for `pfm_eco`.

| Target | Specification | `pfm` (installed kit) | `pfm_eco` (release B) |
|---|---|---|---|
| Throughput | at least 3,760 Mb/s | 3,760.3 Mb/s | 3,760.3 Mb/s |
| Latency | at most 7 cycles | 6 cycles | 6 cycles |
| Core clock, slow corner | 8.51 ns (117.5 MHz), no negative slack | WNS +0.043 ns | WNS +0.046 ns |
| Hold, fast corner | no negative slack | +0.043 ns | +0.053 ns |
| Register-port clock | 16.0 ns (62.5 MHz) | met | met |
| Scan shift clock | 40.0 ns (25 MHz), mode `shift` | met | met |
| Outline | die at most 2,753,200 um2, width over height 1.386 to 1.414 | 1,963.20 x 1,402.38 um (2,753,152 um2, 1.3999) | the same |
| Utilization at the start | 56% | 59.05% placed, 62.59% routed | 62.67% routed |
| Placed instances | about 30,000 | 35,327 routed | 35,466 routed |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | no net above Metal5 |
| Static IR drop | at most 3% per rail | 0.056% (0.67 mV) | 0.057% (0.68 mV) |
| Power, typical corner, workload | | 74.7 mW | 75.5 mW |
| Release B cells | none in the ECO | 0 (frozen design) | 0 (scripts/withdrawn_cells.py) |
| Instances changed by the ECO | at most 15% | | 179 of 35,336 frozen instances, 0.51% (scripts/eco_changes.py) |
| Macros, pins and outline moved by the ECO | none | | none: 9 macros and 216 ports as frozen (scripts/frozen_geometry.py, sign-off `frozen`) |
| UPDATE loop slack at placement | at least +0.2 ns (plan) | -0.079 ns | |
| Sign-off, `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| Sign-off, `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Own checks | pass | floorplan, clock gates, scan shift, four-state: pass | the same, and the changed share, withdrawn cells, macros and pins: pass |

## 2. Status

Release 1.0 is commit e264baf. The RTL is frozen at commit 1ef22ae with `CHANNELS` = 64, and the constraints and
flow of commit e264baf build the frozen database; the release B ECO is the script in flow/eco.mk on that database.

Closed:
- The specification (doc/plan.rst), the interface (doc/interface.rst), the integration notes (doc/integration.rst)
  and the review table with the rows of the closure and ECO review (C1 to C5).
- The reference model (model/), the ten generated cases in tests/cases/, and the RTL of every unit at full size.
- The testbench: all twelve runs pass on the RTL and on both netlists of each level; line and branch coverage is
  100%, and the mutant bars pass (29 of 30 at the default seed, 20 of 20 in control logic).
- The whole flow under make, from synthesis to a routed, filled GDS, and the hand-off views of both levels.
- The frozen design on the kit's own views, and the release B ECO on release B's views, both signed off by one clean
  `make signoff` (run 31).
- The ECO's own checks: changed share, withdrawn cells, and macros and pins against the frozen database.

Open:
- The UPDATE loop shows -0.079 ns at placement against the +0.2 ns that the plan asks for (signoff/pending). Release
  B costs the routed loop about 0.25 ns, and the ECO recovers it by clock moves (runs/30_release_b_clock_moves.rst).
- Repeatability: two clean builds part in the first ECO round's incremental global route, inside the tool
  (runs/26_kit_views.rst, section 6). Run 31 read +0.043 ns of setup where runs 27a and 27b read +0.010 and +0.048 ns.
- The mutant that inverts a clock gate's clock survives. The bench may not reach inside the design, and the mutant's
  effect does not reach the ports in this design's use. scripts/clock_gates.py checks the implemented netlist for it.
- The first ECO round's estimate after the clock delay read -3.167 ns before repair in run 31, where the extraction
  after the round read -0.038 ns; its cause was not looked for (runs/31_release.rst, section 3).

## 3. Building

The flow is the project's own OpenROAD Tcl stages and Python on OpenDB under make. Each stage saves a database under
the build folder (build/pfm/ unless `BUILD` is set) and reruns only when the content of its inputs changes. The ECO's
databases, views and reports are under build/pfm/eco/.

| Target | Result |
|---|---|
| `make synth` | synth.v and the cell report |
| `make place` | placed database and the placed timing report at the slow corner |
| `make gds` | clock tree, global and detailed routing, the two timing ECO rounds, fill, final.odb and final.gds |
| `make views` | hand-off views of `pfm`: netlist, SPEF and Liberty for each corner, LEF, SDC of each mode, GDS |
| `make release_b` | the release B copy of the kit's views in the build folder (scripts/release_b.py) |
| `make eco_trial` | the routed frozen database timed on release B at every corner in both modes |
| `make eco` | the release B ECO on the frozen database: up to three repair rounds with clock moves, antennas, fill |
| `make eco_gds`, `make eco_views` | the ECO's GDS, and its hand-off views on release B with the release B script beside them |
| `make eco_checks` | the ECO's own checks: changed share, withdrawn cells, macros and pins |
| `make signoff` | both levels: the frozen design's GDS, views, own checks and whole sign-off run, then the ECO's GDS, views, own checks and whole sign-off run |
| `make scan_shift`, `make four_state` | gate-level shift through all eight scan chains, and an Icarus run in which no output may be unknown after reset |
| `make layout_image` | runs/layout.png from the ECO's GDS |
| `make ci` | the test command below |
| `python3 model/cases.py` | regenerates the model's cases in tests/cases/ |
| `python3 scripts/fit_wire_rc.py DEF SPEF` | per-layer wire resistance and capacitance fitted to an extraction |

`make -j2 -k signoff` runs the frozen level's sign-off while the ECO is built, and judges both levels even when one
fails. `SIGNOFF_FLAGS` adds options to both sign-off runs, and another build folder is judged with
`signoff run signoff/pfm.toml -D build=FOLDER` (or `signoff/pfm_eco.toml`).

## 4. Required tools

The following tools must be on the PATH, with the IHP SG13G2 PDK under `$PDK_ROOT`.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off, configured in signoff/ for both levels |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing, ECO and timing |
| Yosys (with read_slang) | synthesis |
| Verilator | testbench |
| Icarus Verilog | scan shift and four-state checks |
| KLayout | GDS and the layout picture |
| GNU make, Python 3 with NumPy | flow, checks, model and the wire fit |

Stages run on `THREADS` threads (7 unless set on make's command line), at which runs 26, 27 and 31 ran. Two clean builds
at that count are identical up to the detailed route and part in the first timing ECO round (runs/26_kit_views.rst,
section 6). Icarus 13 cannot compile the RTL's SystemVerilog, so the four-state check simulates the routed netlist
with cell models taken from the Liberty.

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
| flow/ | synthesis, floorplan, macros, pins, grid, scan, placement, clock tree, routing, ECO, stream-out and views |
| scripts/ | the floorplan and clock-gate checks, the scan chain lengths, the netlist writer, the wire fit, the release B script, the ECO checks and the build comparison |
| signoff/ | sign-off configuration of both levels, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records, recorded sign-off figures and the layout picture |
