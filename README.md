# Tulcea-PFM frame and path monitor

Tulcea-PFM monitors 64 DS3 and E3 tributaries that a demapper delivers as one 32-bit word per cycle, each tagged with
its channel number. It frames every channel (DS3 M23, DS3 C-bit parity or G.832 E3), checks the path overhead, counts
errors per second and reports through a register port. Each word passes through unchanged at a fixed latency of
6 cycles, with a 32-bit overhead mask and a frame-start flag. The block is one level, `pfm` (top module `pfm_top`),
closed flat in IHP SG13G2 at 117.5 MHz with nine SRAM macros of the kit.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run 24 from its GDS: the four hunt macros at the north-west and the three
context macros at the east stand unrotated in facing pairs across channels that open into the logic band, and the two
counter macros face each other at the south-east across a channel that holds the flops beside their pins.

## 1. Targets and results

The targets are the specification's. Each measured figure names the run that gave it, and runs/ holds the records.
The whole sign-off run of run 24 judged the RTL of commit 1ef22ae with the flow of commit 7d452dc; the figures in
this section come from that commit's flow. Later commits change documents, the pending list and the default thread
count (to the 10 that runs 23 and 24 used), and no stage's input.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 3,760 Mb/s | 3,760.3 Mb/s | run 24, sign-off bench `+test=workload` |
| Latency | at most 7 cycles | 6 cycles | run 24, sign-off bench `+test=workload` |
| Core clock, slow corner | 8.51 ns (117.5 MHz), no negative slack | WNS +0.065 ns | run 24, sign-off |
| Hold, fast corner | no negative slack | +0.028 ns | run 24, sign-off |
| UPDATE loop slack at placement | at least +0.2 ns (plan) | -0.095 ns | runs 22 to 24, placed |
| Register-port clock | 16.0 ns (62.5 MHz) | met | run 24, sign-off |
| Scan shift clock | 40.0 ns (25 MHz) | met | run 24, sign-off, mode `shift` |
| Utilization at the start | 56% | 55.95% at global placement, 59.07% placed | run 24 |
| Outline | 1.4:1 | die 1,963.20 x 1,402.38 um, core 1.4:1 | run 24 |
| Placed instances | about 30,000 | 31,778 with the 9 macros before the clock tree, 34,342 routed | run 24 |
| Release B cells in the frozen design | at most 8% (specification) | 0 placed, 0 of 34,342 routed | run 24 |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | run 24, sign-off |
| Static IR drop | at most 3% per rail | 0.05% (0.58 mV), fed over the TopMetal1 pins | run 24, sign-off |
| Power, typical corner | | 73.8 mW on the workload run | run 24, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels, faults and record do not apply | run 24 (whole run) |

The flow times with the kit's cell Liberty (revision 0.1.4), while sign-off reads the copy that it installs
(revision 0.1.3). The kit's revision is up to 0.25 ns slower on the worst paths, and the flow's own extraction of run
24 reads -0.084 ns of setup where sign-off reads +0.065 ns (runs/22_fitted_parasitics.rst, section 7).

## 2. Status

The frozen design is signed off: the whole sign-off run of run 24 (signoff 1.6d) gave SIGNOFF PASS. What follows
was run on the committed sources.

RTL freeze is declared at commit 1ef22ae, with `CHANNELS` = 64. Synthesis gives 26,830 cells (23,871 without the
buffers that ABC leaves, 3,325 flops, 17 clock gates and the 9 macros), and placement 31,498 instances in run 20
(31,778 in runs 22 to 24, with the wire values that the flow now fits to the extraction). The die of
1,963.20 x 1,402.38 um follows from the 56% rule and the 1.4:1 outline, and the design holds no instance of
`sg13g2_buf_1`, `sg13g2_inv_1` or `sg13g2_dlygate4sd1_1`, which release B withdraws. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Closed:
- The specification (doc/plan.rst), the interface (doc/interface.rst), integration notes and the review table.
- The reference model (model/) and the ten generated cases in tests/cases/.
- The RTL of every unit, at full size with `CHANNELS` = 64.
- The testbench: all twelve runs pass on the RTL and, in the whole sign-off run, on both netlists; line and branch
  coverage is 100%, and the mutant bars pass (29 of 30 at the default seed, 20 of 20 in control logic). The one
  survivor inverts the clock of a clock gate, which a zero-delay simulation cannot see.
- The whole flow under make, from synthesis to a routed, filled GDS, with two ECO rounds on the routed database, and
  the hand-off views. Every global route of runs 22 to 24 had no overflow, and every detailed route no violation.
- In the whole sign-off run of run 24: setup and hold in modes `func` and `shift` at the slow, typical and fast
  corners, clocks (clock slew 55 ps at the typical corner, port skew 0.20 ns), electrical rules, routing with no net
  above Metal5, antennas, DRC with no marker, LVS, equivalence, crossings, structure, placement, macros, grid, power,
  static IR drop, parasitics, corners, the SDC checks, gate-level simulation of both netlists, bench, coverage,
  mutants and goals.
- Own checks on the routed netlist of run 24: `make scan_shift` shifts all eight chains, `make four_state` shows no
  X or Z on any output after reset (1,540 samples), and the floorplan check passes on the placed database.
- runs/signoff.csv holds the figures of run 24's whole run, written with `--record`.

Open:
- The UPDATE loop shows -0.095 ns at placement against the +0.2 ns that the plan asks for (signoff/pending, own
  check). The routed design meets timing, but the margin that the plan keeps for routing and release B is not there;
  runs 09 to 14, 20 and 22 record the paths and the RTL changes tried.
- Setup on the kit's own cell Liberty (signoff/pending, own check): sign-off times with an older revision than the
  kit's, on which the flow's extraction of run 24 misses setup by 0.084 ns (section 1).
- Weaknesses: the second ECO round reroutes every net on a macro or port pin, because the router cannot read back
  its wires at their off-grid pins. The mutant that inverts a clock gate's clock survives.
- The release B ECO has not started.

## 3. Building

The flow is the project's own OpenROAD Tcl stages and Python on OpenDB under make. Each stage saves a database under
the build folder (build/pfm/ unless `BUILD` is set) and reruns only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make synth` | synth.v and the cell report |
| `make place` | placed database and the placed timing report at the slow corner |
| `make gds` | clock tree, global and detailed routing, the two ECO rounds, fill, final.odb and final.gds |
| `make views` | hand-off views: netlist, SPEF and Liberty for each corner, LEF, SDC, GDS |
| `make signoff` | the GDS, the views, the floorplan check, the scan shift and four-state checks, and the whole sign-off run |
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

Stages run on `THREADS` threads (10 unless set on make's command line). Runs 23 and 24 ran on 10 threads up to the
GDS. Run 25, a clean rebuild of commit 3f9a3c4 (this commit's flow) at that count, repeated run 23's figures up to
the first ECO round's repair and differed after its full reroute (-0.150 ns against -0.190 ns after the round,
runs/22_fitted_parasitics.rst, section 9), so the ECO stages do not repeat exactly. Its whole sign-off run also gave
SIGNOFF PASS (setup +0.072 ns, hold +0.030 ns), and its record check passed against run 24's figures. Another build folder is judged with
`signoff run signoff/pfm.toml -D build=FOLDER`. Icarus 13 cannot compile the RTL's SystemVerilog, so the four-state
check simulates the routed netlist with cell models taken from the Liberty.

## 5. Testing

The test command, which continuous integration runs on every landing, is:

    make ci

It runs the sign-off checks of the sources, testbench, coverage and mutants, the flow through global placement, the
early constraint and tap checks on the placed database, and the floorplan check (scripts/check_floorplan.py), which
also holds the cells that release B withdraws to at most 8% of instances.

## 6. Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis, floorplan, macros, pins, grid, scan, placement, clock tree, routing and stream-out |
| scripts/ | the floorplan check, the scan chain lengths, the netlist writer and the wire fit |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and the layout picture |
