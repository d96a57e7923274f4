# Tulcea-PFM frame and path monitor

Tulcea-PFM monitors 64 DS3 and E3 tributaries that a demapper delivers as one 32-bit word per cycle, each tagged with
its channel number. It frames every channel (DS3 M23, DS3 C-bit parity or G.832 E3), checks the path overhead, counts
errors per second and reports through a register port. Each word passes through unchanged at a fixed latency of
6 cycles, with a 32-bit overhead mask and a frame-start flag. The block is one level, `pfm` (top module `pfm_top`),
closed flat in IHP SG13G2 at 117.5 MHz with nine SRAM macros of the kit.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run 21 from its GDS: the four hunt macros at the north-west and the three
context macros at the east stand unrotated in facing pairs across channels that open into the logic band, and the two
counter macros face each other at the south-east across a channel that holds the flops beside their pins.

## 1. Targets and results

The targets are the specification's. Each measured figure names the run that gave it, and runs/ holds the records.
The whole sign-off run (run 20) judged the RTL of commit 1ef22ae with the flow of commit c47780f. Run 21 repeated
its timing ECO and antenna stages with the corrected ECO of commit 04150b8, which is this commit's flow, and was
judged only for routing, antennas, timing, electrical rules, clocks and LVS. The picture is of run 21.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 3,760 Mb/s | 3,760.3 Mb/s | bench `+test=workload` |
| Latency | at most 7 cycles | 6 cycles | bench `+test=workload` |
| Core clock, slow corner | 8.51 ns (117.5 MHz), no negative slack | WNS -0.633 ns, 32 of 7,306 endpoints, TNS -8.36 ns | run 21, sign-off |
| Hold, fast corner | no negative slack | +0.052 ns | run 20, sign-off |
| UPDATE loop slack at placement | at least +0.2 ns (plan) | -0.04 ns | run 20, placed |
| Register-port clock | 16.0 ns (62.5 MHz) | met | run 20, sign-off |
| Scan shift clock | 40.0 ns (25 MHz) | met | run 20, sign-off, mode `shift` |
| Utilization at the start | 56% | 55.95% at global placement, 58.9% placed | run 20 |
| Outline | 1.4:1 | die 1,963.20 x 1,402.38 um, core 1.4:1 | run 20 |
| Placed instances | about 30,000 | 31,498 with the 9 macros | run 20 |
| Release B cells in the frozen design | at most 8% (specification) | 0 of 31,498 | run 20, placed |
| Signal layers | Metal1 to Metal5 | 4 nets on TopMetal1 | run 21, sign-off |
| Static IR drop | at most 3% per rail | 0.03% (0.37 mV), fed over the TopMetal1 pins | run 20, sign-off |
| Power, typical corner | | 73.4 mW on the workload run | run 20, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, DRC, clock slew, electrical rules and the record failed, setup open | run 20 (whole run) |

## 2. Status

The design is not signed off. What follows was run on the committed sources.

RTL freeze is declared at commit 1ef22ae, with `CHANNELS` = 64. Synthesis gives 26,830 cells (23,871 without the
buffers that ABC leaves, 3,325 flops, 17 clock gates and the 9 macros), and placement 31,498 instances. The die of
1,963.20 x 1,402.38 um follows from the 56% rule and the 1.4:1 outline, and the design holds no instance of
`sg13g2_buf_1`, `sg13g2_inv_1` or `sg13g2_dlygate4sd1_1`, which release B withdraws (run 20). A later RTL change
needs a reason from a report, a review or a failing test, written in its commit.

Closed:
- The specification (doc/plan.rst), the interface (doc/interface.rst), integration notes and the review table.
- The reference model (model/) and the ten generated cases in tests/cases/.
- The RTL of every unit, at full size with `CHANNELS` = 64.
- The testbench: all twelve runs pass on the RTL and, in the whole sign-off run, on both netlists from four starts
  each; line and branch coverage is 100%, and the mutant bars pass (29 of 30 at the default seed, 20 of 20 in
  control logic). The one survivor inverts the clock of a clock gate, which a zero-delay simulation cannot see.
- The whole flow under make, from synthesis to a routed, filled GDS, with a timing ECO stage on the routed database.
  Every global route of run 20 had no overflow. `make views` writes the hand-off views, which were not built for
  run 20.
- In the whole sign-off run of run 20: equivalence, crossings, structure, placement, macros, grid, antenna, power,
  static IR drop, LVS, gate-level simulation, parasitics, corners and the SDC checks pass, with the checks of the
  sources (design, bench, coverage, mutants).
- Own checks on the routed netlist of run 20: `make scan_shift` shifts all eight chains, and `make four_state`
  shows no X or Z on any output after reset (1,540 samples).

Open (each stands in signoff/pending with its figure and reason):
- Setup at the slow corner: -0.633 ns on 32 endpoints, most on the UPDATE loop into the context forwarding registers,
  the hunt pointer and read address, and the channel event decode (run 21). The UPDATE loop also shows -0.04 ns at
  placement against the +0.2 ns that the plan asks for; runs 09 to 14 and 20 record the paths and the RTL changes
  tried.
- Electrical rules: 22 slew and 29 capacitance misses at the slow corner, among them macro read-data pins over
  their 64 fF limit. The ECO repairs them on its extracted parasitics and then routes every net afresh (run 21).
- Clock slew at the typical corner: 336 ps against 150 ps on 9 clock pins, worst at u_context.bank_data[54] (run 21).
- Routing: 4 nets on TopMetal1 (run 21). The detailed-route database has none, so the timing ECO stage puts them
  there; the step is not traced yet. Writing the ECO's database before extraction removed the 9,467 minimum-area
  markers and the spacing markers of run 20.
- DRC: 36,287 markers in run 20, all but 3 of them minimum area from the lost router patches, and 3 Metal2 spacing
  (M2.b). DRC was not rerun on run 21, whose LVS passes.
- The record: runs/signoff.csv holds no recorded whole run yet, since no run was free of these misses.
- The release B ECO has not started.

## 3. Building

The flow is the project's own OpenROAD Tcl stages and Python on OpenDB under make. Each stage saves a database under
build/pfm/ and reruns only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make synth` | build/pfm/synth.v and the cell report |
| `make place` | placed database and the placed timing report at the slow corner |
| `make gds` | clock tree, global and detailed routing, timing ECO, fill, build/pfm/final.odb and final.gds |
| `make views` | hand-off views: netlist, SPEF and Liberty for each corner, LEF, SDC |
| `make signoff` | the GDS, the views, the floorplan check, the scan shift and four-state checks, and the whole sign-off run |
| `make scan_shift` | gate-level shift through all eight scan chains of the routed netlist |
| `make four_state` | Icarus run of the routed netlist in which no output may be unknown after reset |
| `make layout_image` | runs/layout.png from the GDS |
| `make ci` | the test command below |
| `python3 model/cases.py` | regenerates the model's cases in tests/cases/ |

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
| GNU make, Python 3 | flow, checks and model |

Stages run on `THREADS` threads (6 unless set on make's command line), and a run repeats exactly at a fixed count.
Another build folder is judged with `signoff run signoff/pfm.toml -D build=FOLDER`. Icarus 13 cannot compile the
RTL's SystemVerilog, so the four-state check simulates the routed netlist with cell models taken from the Liberty.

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
| scripts/ | the floorplan and scan check |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and the layout picture |
