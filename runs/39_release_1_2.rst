=====================================================
Run 39: release 1.2 from one clean checkout
=====================================================

1. Outcome
==========

Run 39 was to be release 1.2. A clean clone of commit d78eb8d, with an empty
home folder and the build folder inside the clone, ran one command::

    make -j3 -k signoff SIGNOFF_FLAGS=--record

at the default 7 threads, starting at 00:37. It built the frozen design, the
release B ECO, the interval ECO and the power ECO, wrote the four levels'
views and judged each level. Make ended at 04:22, after 224 minutes, with status 2.

The build did not give SIGNOFF PASS at every level, so release 1.2 is not
signed off. The frozen design repeated run 35's exactly (every sign-off
figure equal) and passed. The release B ECO needed three rounds where run 35
needed two, and its last reroute left one SRAM output over its load:

::

    FAIL  electrical   17 of 19 items passed, 234 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_context_bank1.u_macro/A_DOUT[29] 64.14 fF (at most 64)
    SIGNOFF FAIL pfm_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The net runs 150 um from the context bank 1 SRAM to ``pointer_source[5]``.
The flow's own extraction of the release B ECO's last round reads it at 63.6
to 64.1 fF at the slow corner, and the rounds' reading did not count it as a
miss. The release B stages buffer SRAM outputs over 58 fF only in their
first stage, and their rounds route again without looking at the outputs.
The interval ECO starts from that database and leaves the net as it is, so
``pfm_interval`` failed on the same pin. This is a limit of release 1.1.1's
ECO stages that run 35 did not meet and run 39 did; the power ECO's stages
already buffer every SRAM output over 58 fF in each stage and round (run 38),
and the same step in the release B and interval rounds is the fix for the
next release of those stages. It was not made in this session.

The following table gives each level's sign-off figures.

=============================== ================== ================== ================== ==================
Figure                          ``pfm``            ``pfm_eco``        ``pfm_interval``   ``pfm_power``
=============================== ================== ================== ================== ==================
Sign-off                        PASS, 29 checks    FAIL, electrical   FAIL, electrical   PASS, 30 checks
Setup, slow corner              +0.048 ns          +0.055 ns          +0.046 ns          +0.052 ns
Hold, fast corner               +0.044 ns          +0.054 ns          +0.054 ns          +0.071 ns
Cell area                       572,124 um2        574,492 um2        574,930 um2        542,805 um2
Power, typical corner           74.7 mW            75.5 mW            75.5 mW            67.3 mW
Instances changed by the ECO                       213 of 35,340      32 of 35,490       2,470 of 35,522
                                                   (0.60%)            (0.09%)            (6.95%)
ECO rounds                                         3                  1                  1
Own checks                      passed             passed             passed             clock tree failed
=============================== ================== ================== ================== ==================

The release B rounds read -0.024 -> +0.045 ns (one slew miss), +0.045 ->
-0.001 ns and -0.001 -> +0.055 ns, and the interval round found its input
met (+0.046 ns).

2. The power ECO
================

The power ECO started from run 39's ``pfm_interval`` database, which read
+0.046 ns of setup and +0.049 ns of hold on the three-corner extraction, with
six slew misses against the flow's 0.8 ns target. Its resize stage took the
same 448 free and 71 held leaves as run 38, 292 of them to ``buf_4``, and
1,637 signal cells down, and read after its reroute:

::

    power_resize: clk mean 2.7702 ns slow, 1.1919 ns fast, 16 macro clock pins, 21 held registers
    power_resize: 292 buf_4 leaves, mean +0.0136 ns slow, +0.0029 ns fast, leads within 0.0136/0.0029 ns
    power_resize: leaves by size sg13g2_buf_8 225 sg13g2_buf_16 2 sg13g2_buf_4 292
    power_resize: after setup 0.0230 hold 0.0570 slew 10 capacitance 0 rule 3 deficit 0.0170 met 0

Its start was 0.039 ns weaker in setup than run 38's, the two leaves whose
registers lacked setup at ``buf_8`` stayed ``buf_16``, and three leaves fell
outside the acceptance rule after the reroute. The first round sent those
three back to ``buf_16``, buffered one SRAM output and one input, repaired
and rerouted, and met the exit margins:

::

    power_round_1: clkbuf_leaf_155_clk_regs back from sg13g2_buf_8 to sg13g2_buf_16 (u_context.slice_select\[27\]$_DFF_PN0_ setup 0.036)
    power_round_1: clkbuf_leaf_163_clk_regs back from sg13g2_buf_8 to sg13g2_buf_16 (pointer_select\[2\]$_DFF_PN0_ setup 0.036)
    power_round_1: clkbuf_leaf_228_clk_regs back from sg13g2_buf_8 to sg13g2_buf_16 (init_active$_DFF_PN1_ setup 0.023)
    eco_rounds: power_round_1 setup +0.023 -> +0.052 ns, hold +0.057 -> +0.071 ns, slew misses 0,
      capacitance misses 0, rule misses 0
    eco_rounds: margins met after 1 rounds

Fill, the chain report, the GDS and the views followed. The level's own
checks then ran under make: the changed share (2,470 of 35,522 instances,
6.95%), withdrawn cells, macros, pins and outline, the floorplan, clock
gates, scan shift and four-state checks passed, and the clock tree check
failed in both modes on four macro clock ports' leads at the slow corner:

::

    lead       u_hunt_bank0.u_macro/A_CLK                         slow       0.147     0.173    +0.025 FAIL
    lead       u_hunt_bank0.u_macro/B_CLK                         slow       0.147     0.173    +0.025 FAIL
    lead       u_hunt_bank3.u_macro/A_CLK                         slow       0.151     0.178    +0.027 FAIL
    lead       u_hunt_bank3.u_macro/B_CLK                         slow       0.151     0.179    +0.027 FAIL
    insertion  clk                                                slow       2.614     2.596    -0.018 ok
    insertion  clk                                                fast       1.119     1.111    -0.008 ok
    clock_tree_check: FAIL in func shift

The resize had predicted the ``clk`` mean at +0.0136 ns on the timer; the
extraction after the round put it at -0.018 ns, and the check's levels show
the tree 0.023 ns earlier at the slow corner from its first buffer on
(0.810 ns before, 0.787 ns after), as in run 38's last trial, while the
``clk`` port's net kept its two loads and its route (898.3 um before, 898.6 um
after). The seventh trial of run 38 did not show it. The flow's slow
extraction gives the ``clk`` port's net 0.1817 pF before and 0.1729 pF
after on that same route, 8.8 fF less coupling from its rerouted
neighbours, and the functional constraints drive the port with a ``buf_2``,
so the whole tree moves with that net. The leads moved by the register mean
less the macro taps, and the hunt banks' taps moved a further 0.02 ns
earlier than the registers, which the resize's reading, taken before the
dummy loads were removed and before the reroute, did not see; so the check
failed where that reading had kept every lead within 0.014 ns. Where the
taps' own 0.02 ns comes from was not found in this session.

The level's sign-off gave SIGNOFF PASS with 30 checks passed, the power goal
included (67.34 mW against at most 67.9 mW), and its figures were recorded
(commit ed60b05). By cell class, against run 39's ``pfm_interval``, in mW:

============================== ================== ==================
Class                          ``pfm_interval``   ``pfm_power``
============================== ================== ==================
SRAM macros                    30.62              30.62
Flops                          15.31              15.19
Clock buffers and inverters    22.26              14.54
Signal buffers and inverters   5.27               4.96
Combinational logic            1.81               1.79
Hold and delay cells           0.19               0.21
Clock gates                    0.03               0.03
Total                          75.49              67.34
============================== ================== ==================

``signoff run signoff/pfm_power.toml --release`` was first run from a second
clone with ``-D build`` naming run 39's folder, as for ``pfm``, and failed:
the patched copy's design.json names its sources relative to the build
clone (``build/pfm/interval/source/rtl/pfm_pkg.sv`` not found), so the
design, bench, coverage, mutants and the checks after them could not run
there. It was then run in run 39's own clone at commit ed60b05, which holds the
recorded figures::

    SIGNOFF PASS pfm_power: 31 passed; not applicable: rebuilt, levels, faults

The level therefore passes sign-off from a clean checkout; it is not
released, since its own clock tree check failed and the two levels below it
failed sign-off.

3. Commands
===========

The clone was made by ``git clone`` of the repository and ``git checkout
d78eb8d``, with ``HOME`` set to an empty folder; ``make_start``,
``make_end`` and ``make_rc`` in the clone hold the start, the end and make's
status. ``signoff run signoff/pfm.toml --release`` judged level ``pfm`` in a
second clone at commit f8b9ba0, whose recorded ``pfm`` figures equal run
39's, with ``-D build`` naming run 39's build folder: SIGNOFF PASS, 30 checks.
