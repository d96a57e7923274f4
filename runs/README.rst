=====================================
Tulcea-PFM implementation runs
=====================================

1. Runs
=======

Each run below decided something about the flow or the floorplan, and its
record in this folder gives the tool's lines, the cause and the fix. Timing is
the placed design at the slow corner (1.08 V, 125 C) with the functional SDC,
5% derates and ideal clocks. Overflow is that of a global route with the
flow's layer adjustments, and area is the standard-cell and macro area that
report_design_area gives. Up to run 12 the placed report routed with Metal5
as the top layer, which the router closes over the SRAMs (run 08), so those
overflow figures overstate the congestion over the macros. From run 14 the
report routes as the routing stage does. Runs 13 and 15 give the extracted
layout's timing from the flow, with hold at the fast corner, and run 17 and
later the whole sign-off run's.

=====  ===================  ============  =============  ==========  ========  ======  ===============
Run    Stage reached        WNS (ns)      TNS (ns)       Hold (ns)   Overflow  DRC     Area (um2)
=====  ===================  ============  =============  ==========  ========  ======  ===============
01     grid                 not timed     not timed      not timed   not run   n/a     1,424,899 (cells
                                                                                       and macros)
02     detailed placement   -15.31        -5,348.39      -0.16       not run   n/a     not kept
03     detailed placement   -2.82         -1,450.52      -0.22       6,177     n/a     1,513,324
04     detailed placement   -2.51         -1,533.83      -0.19       3,389     n/a     1,517,908
05     global placement     not timed     not timed      not timed   not run   n/a     fault run
06     detailed placement   -2.77         -1,627.36      -0.22       1,988     n/a     1,516,295
07     detailed placement   -0.72         -29.62         -0.22       2,112     n/a     1,524,545
08     global route         not kept      not kept       not kept    0         n/a     not kept
09     detailed placement   -0.14         -0.33          -0.19       not run   n/a     1,545,176
10     detailed placement   -0.46         -3.58          -0.21       4,435     n/a     1,559,721
11     detailed placement   -1.00         -7.00          -0.21       not run   n/a     1,567,067
12     detailed placement   -0.17         -1.41          -0.25       2,440     n/a     1,547,081
13     detailed route       -4.26         -318.07        -0.009      0         0       not kept
14     detailed placement   -0.02         -0.04          -0.55       1         n/a     1,546,842
15     detailed route       -4.05         -255.57        -0.037      0         0       not kept
16     clock tree           -0.025        -0.054         +0.037      3         n/a     not kept
17     sign-off             -2.635        -286.2         -0.023      0         0       1,622,437
18     global route         not timed     not timed      not timed   1         n/a     not kept
19     timing ECO           -1.819        -256.7         +0.031      0         6       not kept
20     sign-off             -0.674        -9.18          +0.052      0         36,287  1,619,024
21     partial sign-off     -0.633        -8.36          +0.050      0         0       not kept
22     partial sign-off     -0.034        -0.054         -0.008      0         0       1,627,151
23     sign-off             +0.059        0              +0.030      0         0       1,627,543
24     sign-off             +0.065        0              +0.028      0         0       1,627,639
25     sign-off             +0.072        0              +0.030      0         0       1,627,401
26a    ECO, stopped         +0.006        0              +0.042      0         0       not kept
26b    timing sign-off      -0.033        -0.033         +0.044      0         0       not kept
27a    sign-off             +0.010        0              +0.043      0         0       1,649,869
27b    timing sign-off      +0.048        0              +0.044      0         0       not kept
28     global route         -1.088        -58.34         -0.111      0         n/a     not kept
29     detailed route       -0.138        -1.14          -0.156      0         0       not kept
30a    ECO, stopped         RSZ-0074      not timed      not timed   0         n/a     not kept
30b    ECO, stopped         RSZ-0074      not timed      not timed   0         n/a     not kept
30c    ECO, first round     -0.141        -0.494         +0.005      0         0       not kept
30d    ECO, second round    -0.077        -0.131         +0.049      0         0       not kept
30e    ECO, second round    -0.079        -0.098         +0.049      0         0       not kept
30f    ECO, third round     -0.159        -0.159         +0.057      0         0       not kept
30g    ECO, third round     +0.020        0              +0.060      0         0       not kept
30h    ECO sign-off         +0.001        0              +0.052      0         0       1,652,358
30i    ECO, stopped         not kept      not kept       not kept    0         n/a     not kept
31     sign-off             +0.043        0              +0.043      0         0       1,649,841
31e    ECO sign-off         +0.046        0              +0.053      0         0       1,651,924
32a    ECO, repair round    -0.024        -0.025         +0.048      0         0       not kept
32b    interval sign-off    +0.052        0              +0.050      0         0       1,652,372
33     sign-off             +0.048        0              +0.044      0         0       1,649,885
33e    ECO sign-off         +0.043        0              +0.049      0         0       1,652,097
33i    interval sign-off    +0.043        0              +0.048      0         0       1,652,534
34a    ECO timing sign-off  +0.065        0              +0.054      0         0       not kept
34b    sign-off             +0.010        0              +0.043      0         0       1,649,869
34be   ECO sign-off         +0.072        0              +0.054      0         0       1,652,205
34bi   interval sign-off    +0.065        0              +0.062      0         0       1,653,109
35     sign-off             +0.048        0              +0.044      0         0       1,649,885
35e    ECO sign-off         +0.063        0              +0.054      0         0       1,652,303
35i    interval sign-off    +0.085        0              +0.053      0         0       1,652,855
37     clock tree trials    not timed     not timed      not timed   not run   n/a     not kept
38     power ECO resize     +0.057        0              +0.051      0         0       not kept
38s    power sign-off       +0.057        0              +0.051      0         0       1,620,209
38t    power sign-off       +0.059        0              +0.059      0         0       1,620,071
39     sign-off             +0.048        0              +0.044      0         0       1,649,885
39e    ECO sign-off, FAIL   +0.055        0              +0.054      0         0       1,652,253
39i    interval, FAIL       +0.046        0              +0.054      0         0       1,652,690
39p    power sign-off       +0.052        0              +0.071      0         0       1,620,566
41     sign-off             +0.038        0              +0.044      0         0       1,649,864
41e    ECO sign-off         +0.083        0              +0.054      0         0       1,652,279
41i    interval sign-off    +0.059        0              +0.055      0         0       1,652,716
41p    power sign-off       +0.016        0              +0.055      0         0       1,620,294
42     GDS, flow's reading  +0.038        0              +0.045      0         0       1,649,864
43     sign-off             +0.052        0              +0.052      0         0       1,655,730
=====  ===================  ============  =============  ==========  ========  ======  ===============

DRC is not counted before routing. Run 25 is the clean rebuild of run 24's flow
(runs/22_fitted_parasitics.rst, section 9). From run 26, sign-off reads the
kit's own cell Liberty (revision 0.1.4), and each pair a and b is two clean
builds of one commit; run 26a's row is the flow's extraction after the first
ECO round, where its second round stopped. Run 29 buffered the hunt READ flops
with far loads in a scratch copy of the flow and was not kept. Runs 30a to 30i
are release B ECO rounds on run 27a's routed database, timed with release B's
views on the flow's extraction (runs/30_release_b_clock_moves.rst). Run 31 is
the clean build of both levels: its row gives level ``pfm`` and row 31e level
``pfm_eco``, on release B's views (runs/31_release.rst). Runs 32a and 32b
are the interval ECO on run 31's ``pfm_eco`` database in a scratch folder, and
row 32b is its scratch sign-off as level ``pfm_interval``
(runs/32_interval_eco.rst). Run 33 is the clean build of release 1.1: rows
33, 33e and 33i give levels ``pfm``, ``pfm_eco`` and ``pfm_interval``
(runs/33_release_1_1.rst). Run 34a is the release B ECO with the rounds of
release 1.1.1 on run 27a's frozen database in a scratch folder, timed by
sign-off's timing checks only, and run 34b a clean build of the weaker kind
with those rounds, its rows giving the three levels
(runs/34_eco_exit_rule.rst). Run 35 is release 1.1.1, one ``make signoff``
from a clean checkout (runs/35_release_1_1_1.rst). Run 36 analysed run 33's
power and clock tree without a new run of the flow
(runs/36_power_analysis.rst), and run 37 tried clock tree resizes on run 33's
``pfm_interval`` database without routing (runs/37_power_trials.rst). Run 38
wrote the power ECO's stages on a copy of run 35's build folder: row 38 is
the flow's extraction after the resize stage of its seventh trial, row 38s
that trial's sign-off as level ``pfm_power`` (SIGNOFF FAIL on one SRAM
output's load), and row 38t the sign-off of its last trial, whose clock tree
check failed (runs/38_power_eco.rst). Run 39 is the clean build of the release 1.2 candidate: rows
39, 39e and 39i give levels ``pfm``, ``pfm_eco`` and ``pfm_interval``, the
last two failing sign-off's load check on one SRAM output, and row 39p level
``pfm_power``, which passed sign-off but failed its own clock tree check on
four macro leads (runs/39_release_1_2.rst). Run 40 measured reframe times
and false locks on the reference model and ran no stage of the flow
(runs/40_reframe_model.rst). Run 41 is run 39's command again from a clean
checkout of the same sources on a replaced machine: rows 41, 41e and 41i
passed sign-off and their own checks, and row 41p passed sign-off but not
its own clock tree check, after repair rounds that did not reach the exit
margins (runs/41_clean_build.rst). Run 42 built level ``pfm`` of commit 44b022e to its GDS, and its row
gives the flow's extraction after the second repair round; the antenna check
on its GDS failed (runs/42_gds_antennas.rst). Run 43 built the levels with
the SRAM diodes, and its row gives level ``pfm``'s sign-off; its release B
ECO stopped in its third repair round on one overflowing global-route edge
(runs/43_sram_diodes.rst).

2. Records
==========

- 01_hunt_row.rst: the core is too short to stack two hunt macros, and the
  grid's rails needed via stacks to TopMetal1.
- 02_first_placement.rst: repair without timing repair, and drive-1 fanout
  trees.
- 03_setup_repair.rst: setup repair at placement, ripple carries, the
  unbuffered scan enable and congestion over the rotated macros.
- 04_placed_baseline.rst: the placed baseline, its failing path groups and
  the congestion that the one-row hunt block leaves.
- 05_floorplan_check_fault.rst: the floorplan check failing on a layout with
  a mirrored counter macro.
- 06_wider_gaps.rst: 50 um gaps between the hunt and the context macros.
- 07_indexed_phase_select.rst: the placed design after the RTL's indexed
  word phase select, with the UPDATE loop as its worst path.
- 08_metal5_over_macros.rst: the global router closed Metal5 over the SRAMs
  until TopMetal1 joined its range at no capacity.
- 09_registered_merge_selects.rst: the UPDATE loop within 0.14 ns with the
  registered merge selects.
- 10_counter_adders_element_phase.rst: an adder per counter set and the
  element phase in the hunt tree.
- 11_doubled_select_copies.rst: doubled copies of the merge selects.
- 12_run09_rtl_again.rst: the RTL of run 09 placed again.
- 13_first_route.rst: the placed database of run 07 routed, with clean
  layout checks and the counter macros' west-only channel as its worst paths.
- 14_facing_pairs.rst: unrotated macros in facing pairs across channels, the
  floorplans tried, and the cells that the kit's release B withdraws.
- 15_macro_clock_path.rst: SRAM clock buffers fed only from tree nets that
  reach the clock pins without crossing a macro, routed again on the
  placement of run 07.
- 16_facing_pairs_route.rst: the facing pairs through the clock tree into
  global routing, three zero-capacity edges, and setup repair stalled at
  -2.56 ns on the counter macros' one-cycle flush sum.
- 17_first_signoff.rst: the registered flush read, pin edges clear of the
  routing cells, the first routed pass of the facing pairs and the first
  whole sign-off run.
- 19_counter_channel.rst: runs 18 to 20 with the registered counter reads,
  the flops beside the counter pins in an open channel, the timing ECO stage
  the whole sign-off run of run 20, and the partial run 21 with the
  corrected ECO stages.
- 22_fitted_parasitics.rst: runs 22 to 25 with wire parasitics fitted to
  the extraction, buffers for clock sinks far from their branch buffer and
  for far SRAM outputs and slow SRAM inputs, the second ECO round, and the
  whole sign-off runs of runs 23 to 25 (SIGNOFF PASS for 24 and 25, where
  run 25 is a clean rebuild).
- 26_kit_views.rst: runs 26 to 28 with sign-off on the kit's own views,
  buffer chains and repair targets, ECO rounds that reroute only what they
  change, the repeatability of two clean builds, and the release B trial.

- 30_release_b_clock_moves.rst: release B ECO rounds on run 27a with clock
  delay at capturing registers and SRAM ports and clock advance at launching
  READ flops, and the tool stops that set the order of those moves.

- 31_release.rst: both levels built and signed off from a clean clone,
  the production release B ECO, and the release runs of release 1.0.
- 32_interval_eco.rst: the interval interrupt ECO developed on run 31's
  database, the equivalence check that caught an inverted flop, and the read
  path of bit 1.
- 33_release_1_1.rst: the three levels built and signed off from clean
  clones, the release runs of release 1.1, and the cause of the first release
  B round's wrong estimate.
- 34_eco_exit_rule.rst: the ECO rounds that end on their own extraction, the
  exit margin measured between extractions, the weaker frozen database closed
  in two rounds, the replays that show where two clean builds part, and the
  port reference chosen before the extraction.
- 35_release_1_1_1.rst: release 1.1.1, the three levels built and signed off
  by one command from one clean checkout, and its release runs.
- 36_power_analysis.rst: where release 1.1's power goes, the clock tree by
  level, the macro leads and release B's clock moves, and the clock tree
  stage's settings that made every leaf and repeater a ``buf_16``.
- 37_power_trials.rst: clock tree resize trials, power against insertion
  delay, for the power recovery of release 1.2.
- 38_power_eco.rst: the power ECO's stages written and run on run 35's
  database, the tool stops met on the way, the acceptance rule's first
  rounds, and the level's checks and sign-off.
- 39_release_1_2.rst: the clean build of the release 1.2 candidate, the SRAM
  output that failed the release B and interval levels, and the power ECO on
  it.
- 40_reframe_model.rst: DS3 and E3 reframe times and DS3 false locks
  measured on the reference model, in place of the plan's estimates.
- 41_clean_build.rst: the four levels built again from one clean checkout,
  the three released levels passing, and the power ECO's rounds and clock
  tree check failing.
- 42_gds_antennas.rst: the antenna check on the GDS, failing on an SRAM
  address net of commit 44b022e at 260.6 against 200 on Metal4.
- 43_sram_diodes.rst: diodes beside the SRAM pins, and the three faults of
  the frozen routing stages that the build with them met.

The picture layout.png shows the routed layout of level ``pfm_power`` of
run 38's last trial from its GDS, drawn by ``make layout_image``.
The picture placed.png shows the placed frozen design of run 33, the clean
build of release 1.1, written by ``make image`` from its detailed placement:
macros in blue with their keep-outs in orange and their channels hatched in
yellow, standard cells in black, TopMetal1 straps in red, Metal5 straps in
green and the ports in magenta on the die edges.
