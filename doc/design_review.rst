========================
Tulcea-PFM Design Review
========================

1. Scope
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the design itself. Each finding below is stated with the case
that fails, and the fix now stands in the Tulcea-PFM Specification and Plan
or the Tulcea-PFM Interface Specification. Rows 1 to 11 come from the first
review, rows S1 to S3 from a second review of the revised plan, rows C1
to C5 from the review of the closure and ECO plan, rows I1 to I7 from the
review of release 1.1, the interval interrupt by functional ECO (section 13),
and rows P1 to P6 from the review of release 1.2, the power recovery by ECO
(section 14). The release 1.2 review read delay figures from the kit's
Liberty tables and made no timing or power run. Section
numbers refer to the Specification and Plan unless another document is
named.

Every row names the bench run (``+test=NAME``), the run record or the check
that covers it. The bench has twelve runs, the ten model cases and the
``reset_sweep`` and ``port_protocol`` runs, and every one of them passes on
the RTL that is kept. Placed and routed results are in the implementation
run records, cited here by number (runs 01 to 14).

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 28 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Hunt window wrong where the phases wrap
     - At s = 160 the window is phases 160 to 169 (bits 480 to 509), then
       phases 0 to 21 (bits 0 to 65). A plain 128-bit rotation of chunks 15,
       0, 1 and 2 puts the unused bits 510 and 511 into phase 0, so for s =
       140 to 168 phases 0 to 29 are read and written two bits off. A DS3
       whose F phase lies in 0 to 29 seldom or never frames.
     - serious
     - Element i is phase (s+i) mod 170 at bits 3((s+i) mod 170). The
       aligner, the inverse aligner and the write mask skip bits 510 and 511
       (Specification, section 3.2).
     - ``+test=hunt_wrap``: all 15 wrapping phases, and DS3 channels framed
       with their F phase in 0 to 29 and near 169.
   * - 2
     - Held counters show a count two seconds old
     - A channel counts 40 in second N-1 and 12 in second N, then goes out of
       frame and never flushes again. At the next swap the set holding 40
       becomes the held set, and reads alternate 12, 40, 12. A strobe between
       the read and the write of a flush also writes the wrong set.
     - serious
     - Each set has a stale vector, and a held read of a channel with no
       flush in that second returns 0. A swap is never done at the edge of a
       flush read or of its read-data register and moves to the next free
       edge, and the write goes to the set that was read (sections 6.2 and
       6.3).
     - ``+test=counters``: a channel that counts for two seconds and then
       stops, and the strobe in each cycle of a flush.
   * - 3
     - A flush accepted in WRITE is missed by forwarding
     - Words n and n+1 of one channel with a flush pending. The UPDATE of
       n+1 uses the age-1 copy of the context of n, which still holds the
       errors, so they are counted twice.
     - minor
     - The flush is accepted in UPDATE, and the cleared accumulators are what
       is forwarded (sections 2.4 and 6.1).
     - ``+test=back_to_back``: back-to-back words of one channel with flushes
       pending, counts exact.
   * - 4
     - A reset can complete a register transfer with reset data, and a port
       reset can repeat one
     - The core raises its acknowledge and ``rst_n`` falls before the
       ``reg_clk`` half samples the read data, so ``rp_ack`` rises with data
       from flops in reset. A ``reg_rst_n`` pulse under a held ``rp_req``
       issues the access again.
     - serious
     - The ``reg_clk`` half sees a synchronized core ready, starts nothing
       while it is low, and abandons and later issues again an access caught
       by a core reset. Reads have no side effects, and the outcome of an
       access that executes twice is specified (Interface Specification,
       section 6).
     - ``+test=resets``: each reset alone and both together, at the minimum
       length of 80 ns, from a random start, in each cycle of a transfer, and
       an access in the first cycle after each reset.
   * - 5
     - A mode change resumes from a context in the other format
     - A locked C-bit DS3 channel switched to E3 reads its DS3 context as a
       locked E3 state, with a false mask and frame start, up to 8 false BIP
       errors a frame and a false RDI for about 0.5 ms. A change from M23 to
       C-bit gives a false CP error.
     - serious
     - The context and the forwarding registers carry the mode, and a
       context whose mode differs from the configured one is replaced by the
       reset context (section 2.4, Interface Specification, section 7.5).
     - ``+test=reconfig``: a locked channel changed between all three modes
       in traffic, with no false error, alarm or mask before it reframes.
   * - 6
     - Channel numbers at or above CHANNELS
     - With CHANNELS at 48, a word tagged 50 indexes 48-entry arrays, which
       gives X in RTL simulation and an arbitrary entry in the netlist.
     - minor
     - Such words pass with a zero mask, write nothing and advance nothing,
       and their register addresses read 0 (section 2.1).
     - ``+test=channels``. With CHANNELS at 64 no channel number is out of
       range, and the bench cannot override the parameter, so the run
       exercises this only in a build with CHANNELS below 64.
   * - 7
     - UPDATE loop budget too generous
     - The plan gave 7.9 ns for the loop, leaving out clock-to-output and
       derate. The budget is 8.51 - 0.25 - 0.34 - 0.44 x 1.05 = 7.45 ns
       (7.1 ns of library delay), and a worked chain of 6.5 ns leaves 0.6 ns.
       The hunt read budget is 0.95 ns, not 1.1 ns.
     - serious
     - Budgets restated (section 10). The loop must show at least 0.2 ns of
       slack at placement.
     - The placed timing of the loop at the slow corner in the run records.
       Run 12 (the RTL of run 09 again), which places the RTL that is kept,
       reads a WNS of -0.17 ns and -0.02 ns on the loop. Run 14 (facing
       macro pairs) places the same RTL at -0.02 ns, with the loop at
       -0.02 ns. With wire values fitted to the extraction, runs 22 to 24
       place the frozen RTL with the loop at -0.095 ns. All are short of the
       +0.2 ns asked for at placement, so the finding is still open, while
       the routed design of run 24 meets setup at sign-off (+0.065 ns).
   * - 8
     - The throughput goal has 0.28 Mbit/s of headroom
     - 32 bits / 8.51 ns = 3,760.28 Mbit/s. A 10,000-word run timed from
       the first input to the last output reads 3,758 Mbit/s and fails the
       limit of 3,760.
     - minor
     - The figure is words per cycle in steady state times 32 bits over the
       period (section 12).
     - ``+test=workload``, its ``FIGURE throughput_mbps`` line.
   * - 9
     - The locked cell limit is read as the planned size
     - A limit of 60,000 cells lets a netlist of up to 90,000 cells pass the
       size check.
     - serious as reported
     - Not taken. The locked value is a ceiling at twice the estimate,
       because synthesis settings alone move the count by half. The size
       target of about 30,000 placed instances is met through CHANNELS and
       reported by the project's own count.
     - The placed-instance count in the run records. Run 04 placed 30,047
       instances, run 07 30,547, run 14 31,597 and run 24 31,778, with
       CHANNELS at 64.
   * - 10
     - The ECO change cap may be spent on cell swaps
     - Fanout and port buffering and synthesis may leave about 2,800
       instances of withdrawn cells, 62% of the 15% cap, before any repair.
     - minor (risk)
     - First taken as a report at RTL freeze only. Replaced by the fix of
       S3.
     - As for S3.
   * - 11
     - Die and core cannot both be 1.4:1 with a uniform margin
     - A 1,970 x 1,407 um core with 20 um all round gives a 1.389:1 die.
     - minor
     - The die is 1.4:1 and the x margin is 1.4 times the y margin, rounded
       to whole sites (15.12 and 21.12 um, section 9.2).
     - ``scripts/check_floorplan.py`` on the placed design. It passed on the
       unpatched build of run 05 (floorplan check on a bad input), with a die
       of 1,936.80 x 1,383.48 um.
   * - S1
     - A repeating payload keeps the hunt from the true F phase
     - The true F phase f is odd and the payload repeats FF 00 00 FF.
       Successive F bits are 168 payload bits apart (8 mod 32), so the
       payload bit at f-1 reads 1, 0, 0, 1 in step with F. Window starts are
       always even, so f-1 and f share a word and hold the same hunt state.
       First-candidate selection always takes f-1, whose M bits never read
       010. The candidate is rejected, the hunt restarts and f-1 wins again.
     - serious
     - After a rejection the hunt pointer resumes at the phase after the
       rejected one, so every qualified phase is tried in turn (section 3.4).
       The M pattern counts only after three M-candidate bits (section 3.5),
       so the cleared M history cannot take f-1 or the true phase into a
       wrong frame.
     - ``+test=repeat_payload``.
   * - S2
     - A reset of one domain corrupts a transfer that is crossing
     - The response flag is captured, then ``rst_n`` clears flag, data and
       ready, and the port captures zero and raises ``rp_ack``. In the other
       direction ``reg_rst_n`` clears the address and write data while the
       core samples them.
     - serious
     - The address, write flag, write data and read data of the crossing are
       held in flops without reset, loaded only for a new transfer or
       response once the other side has finished with the previous one
       (section 7.3, Interface Specification, section 6.3).
     - ``+test=resets`` with a reset in each cycle of a transfer, and the
       clock-domain crossing check of sign-off.
   * - S3
     - Nothing limits the withdrawn cells in the frozen design
     - ``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_dlygate4sd1_1`` are
       free to use in the frozen design, so the release B swap alone can
       exceed the 15% change cap of the ECO.
     - serious
     - The frozen design holds the three cell types together to at most 8%
       of its instances, which keeps 7% of the cap for timing repair.
       Synthesis and the repair at placement keep them out (``dont_use``,
       section 11).
     - The withdrawn-cell share of ``scripts/check_floorplan.py``, at most 8%
       of the placed instances. It rejected the netlist of run 07 at 9.78%,
       which the fault patch that lets synthesis use the drive-1 buffer and
       inverter rebuilds, and counted none of the 31,597 instances of run 14.
       The ECO's own change count, ``scripts/eco_changes.py`` (row C2).
   * - C1
     - Every ECO round reroutes the nets on macro and port pins
     - The detailed router stopped with DRT-1010 on wires that it had laid
       itself, so each round routed about 3,200 nets on macro and port pins
       afresh besides the changed ones, which moved hold by up to 0.07 ns
       against a repair margin of 0.06 ns and gave back setup.
     - serious
     - The router's reader misreads one encoding, a turn into a point that
       carries a wire extension. Each round now reroutes only the nets that
       it changed and those whose wires hold that encoding, of which the
       routed databases of runs 24 and 27 have none. The macro pins lie on
       Metal3 tracks (section 9.5). Setup and hold margins follow the
       measured movement (section 9.8).
     - ``tests/unreadable_wires_test.tcl``; the ECO rounds of run 27
       (runs/26_kit_views.rst).
   * - C2
     - The ECO's changed share and withdrawn-cell count cannot be sign-off
       goals
     - No sign-off figure counts the frozen instances as the 15% budget
       does, and a formula goal would be recorded and held to 2% of one
       build's value.
     - serious
     - Both are the project's own scripts, run by make on the frozen and
       ECO databases of one build: ``scripts/eco_changes.py`` and
       ``scripts/withdrawn_cells.py``.
     - ``tests/eco_checks_test.sh``, which shows each script failing on a
       bad copy of a routed database, and ``make signoff`` of run 31, where
       both passed (179 of 35,336 instances changed, 0.51%).
   * - C3
     - Release B lands on the UPDATE loop, which has no margin
     - About 1 mm of the loop's wire gains 17 to 21 fF, 0.10 to 0.17 ns at
       the slow corner.
     - serious
     - The release B trial times the frozen database on release B views
       (section 11), and the exit condition for the frozen design is a
       scratch ECO that reaches non-negative slack on them. The misses end
       at registers whose own paths have time to spare, so the ECO rounds
       delay the clock of those registers and SRAM ports and advance the
       READ flops that launch them (section 11).
     - ``make eco_trial`` on run 27a (-0.294 ns), and the scratch rounds of
       run 30 on it (runs/30_release_b_clock_moves.rst): repair alone ended
       at -0.207 ns, and with the clock moves the third round read
       +0.020 ns of setup and +0.060 ns of hold, with 0.66% of the
       instances changed. The production ECO of run 31 read +0.046 ns of
       setup and +0.053 ns of hold at sign-off on release B, with 0.51% of
       the instances changed (runs/31_release.rst).
   * - C4
     - An SRAM output between 58 and 64 fF passes the frozen sign-off and
       fails at release B
     - Release B raises the wire share of every output load by 10% on top
       of the slow corner's 1.12, and the resizer does not repair the
       outputs' 64 fF limit.
     - serious
     - The trial lists every SRAM output over 58 fF on the release B slow
       extraction, and the ECO's first round buffers each of them beside its
       pin (``flow/eco_release_b.tcl``).
     - ``make eco_trial`` on runs 27a and 31, which each listed one output
       at 58.6 fF, and the first ECO round of each, which buffered it; the
       electrical check of ``pfm_eco`` in run 31 passed.
   * - C5
     - Nothing holds the ECO's macros and pins to the frozen database's
     - Sign-off's ``[frozen]`` keeps ports, pins and outline, but not the
       macro placement while standard cells are legalized.
     - minor
     - ``scripts/frozen_geometry.py`` compares every macro's origin and
       orientation and every pin's shapes between the two databases.
     - ``tests/eco_checks_test.sh`` (a macro moved by 0.48 um and a pin
       box shifted both fail), and ``make signoff`` of run 31 (9 macros and
       216 ports compared, no difference).
   * - I1
     - An enable in IRQ_ENABLE bit 4 needs a new ``reg_clk`` flop
     - The frozen netlist captures only ``rp_wdata[3:0]`` on ``reg_clk``.
       Bit 4 would need a new ``reg_clk`` flop, a new port buffer and a
       place in chain 7. In a core chain it would give a chain with two
       clocks, which the floorplan check fails and the shift constraints do
       not time.
     - serious
     - The enable is bit 0 of a new register, GLOBAL_ENABLE at 0x006, so the
       ECO adds only two ``clk`` flops, neither of them last in its chain,
       and ``rp_wdata[31:4]`` stay unread (Interface Specification, section
       5.6).
     - Equivalence of the ECO netlist with the patched synthesis, and the
       floorplan check and scan shift on the ECO database, in the scratch
       run 32b and in run 33 (runs/32_interval_eco.rst).
   * - I2
     - The existing bench runs fail on the patched RTL
     - The cases are generated from the model and read from the frozen
       ``tests/cases``, so ``channels`` and ``resets`` expect ID 0x5046_4D31
       and fail on 0x5046_4D32. The design already has the twelve runs that
       are allowed.
     - serious
     - make writes the copy's cases from the patched model, and the copy's
       ``design.json`` points every run at them with ``+cases``. The interval
       tests join existing runs (section 13.1).
     - The bench of level ``pfm_interval`` in CI, and its bench, gatesim and
       mutants in run 33.
   * - I3
     - A W1C of GLOBAL_EVENT can execute twice after a port reset
     - A ``reg_rst_n`` pulse under a held ``rp_req`` issues the access again,
       and an INTERVAL set between the two executions is cleared.
     - minor
     - Stated in the Interface Specification, section 6.2, beside CHAN_EVENT.
     - ``+test=resets``, which clears GLOBAL_EVENT in traffic around the
       resets.
   * - I4
     - INTERVAL set by a swap during initialization
     - A strobe high when the core leaves reset counts as an edge, so a swap
       about two cycles after the reset would set INTERVAL with no second
       closed.
     - minor
     - A swap taken during initialization sets nothing (Interface
       Specification, section 5.6).
     - ``+test=resets``: a strobe held high across a core reset, after which
       INTERVAL reads 0.
   * - I5
     - An interrupt routine finds nothing pending
     - The interface makes IRQ_PENDING the record of ``irq``. After an
       INTERVAL interrupt IRQ_PENDING reads 0 while ``irq`` stays 1, and the
       bench's check of ``irq`` against IRQ_PENDING breaks.
     - minor
     - The interrupt record is IRQ_PENDING and GLOBAL_EVENT together, with
       GLOBAL_ENABLE (Interface Specification, sections 1 and 7.4).
     - The bench's interrupt check against the whole record, in every run
       that reads it, and ``+test=channels``, where INTERVAL alone raises
       ``irq`` with nothing pending.
   * - I6
     - The unread-input allow list still names ``rp_wdata[4]``
     - The list sits in the configuration shared by the levels, and an ECO
       that read bit 4 would leave a false allowance.
     - minor
     - Moot with the fix of I1. The list stays true for all three levels.
     - The structure check of ``pfm_interval`` (28 unread inputs, all
       listed) in run 32b and run 33.
   * - I7
     - The scan shift check reads the frozen chain lengths
     - make passes the frozen chain report, and the ECO lengthens a core
       chain by two flops, so the check fails.
     - minor
     - The ECO writes its own chain report, traced from its final database,
       and the check of ``pfm_interval`` reads it (section 13.2).
     - Scan shift on the ``pfm_interval`` database in run 32b (chain 0 of 467
       flops) and run 33, and ``tests/interval_checks_test.sh``, in which a
       chain report two flops short fails.
   * - P1
     - Downsizing moves the insertion delay, so the views are no drop-in
     - A 40 fF leaf downsized from ``buf_16`` to ``buf_4`` goes from 0.095 to
       0.158 ns at the slow corner, and two such stages add about 0.1 ns at
       slow and 0.04 ns at fast. The port budgets count from the block's own
       mean arrival, so sign-off cannot see it, while a chip balanced to
       ``pfm_interval``'s arcs sees ``pd_*`` 0.1 ns later and ``dm_*`` short
       of hold by 0.04 ns at fast.
     - serious
     - The trunk is sized so that each clock's mean insertion delay stays
       within 0.02 ns of ``pfm_interval``'s at slow and fast, and the chip
       keeps its balancing (section 14.2).
     - ``scripts/clock_tree_report.tcl`` in make signoff (``make
       clock_tree_check``), failing outside 0.02 ns, and the integration
       notes' insertion delay table of both levels. The script was seen
       failing on a copy of ``pfm_interval`` with one trunk buffer resized
       (run 36). On ``pfm_power`` it passed in run 38 (``clk`` mean +0.012 ns
       at slow, +0.003 ns at fast); in run 39 the ``clk`` mean moved -0.018 ns at slow, within the rule, but four macro leads moved +0.025 to +0.027 ns and the check failed.
   * - P2
     - Setup at the slow corner is not guarded
     - An UPDATE loop path from an 8-sink leaf (60 fF) to a 2-sink leaf
       (10 fF), both downsized to ``buf_4``: the launch leaf goes from 0.102
       to 0.184 ns at slow and the capture leaf from 0.086 to 0.121 ns, and
       the launch slew from 45 to 117 ps adds 38 ps of clock-to-output. The
       path loses 0.08 ns against +0.043 ns.
     - serious
     - A resize is kept only with at least 0.05 ns of setup at slow through
       every register below it on the extraction after the reroute, and with
       the clock-pin slew under a slow-corner cap of 200 ps (section 14.3).
     - The acceptance rule in every round (``rule_misses`` in
       ``flow/power_steps.tcl``) and the round records with setup before and
       after each round on the extraction (run 38). In run 38 the
       rule, which reads the worst setup at a register's data input too, sent
       back leaves whose registers missed at capture, and the round ended
       0.022 ns worse; the rule that reads only launched paths was tried in
       run 38's last trial (runs/38_power_eco.rst, section 6).
   * - P3
     - Release B's clock relations drift while its moves stay
     - Each macro clock buffer taps the tree about two stages above the
       leaves. Downsizing those stages delays the registers by about 0.1 ns
       but not the macros, and register-to-SRAM setup loses 0.1 ns. Each of
       release B's delay chains starts with a ``buf_2`` on its leaf, and leaf
       slew from 45 to 117 ps slows it from 0.111 to 0.149 ns.
     - serious
     - Each macro port's lead and each release B move's offset stay within
       0.02 ns of ``pfm_interval``'s at slow and fast, and the stages that
       set them are left as they are (section 14.2).
     - ``scripts/clock_tree_report.tcl`` in make signoff. It found every one
       of release B's 35 chains and 5 advanced registers when run on
       ``pfm_eco`` against ``pfm`` (run 36). On ``pfm_power`` the largest
       change was a macro port's lead, +0.020 ns in run 38's seventh trial; in its last trial and in run 39 three and four leads moved by more than 0.02 ns and the check failed (runs/39_release_1_2.rst). Run 38 also found that the resize had taken the last buffer of a
       delay chain for a leaf; delay buffers are excluded since.
   * - P4
     - Typical slew sized to the limit, then rerouted
     - The smallest size that meets 150 ps leaves pins just under it. Typical
       output slew rises 0.94 ps/fF for ``buf_4`` and 1.91 ps/fF for
       ``buf_2``, so 10 fF of new wire adds 9 to 19 ps, and sign-off fails any
       register clock pin over 150 ps after its own extraction.
     - serious
     - Sized to 130 ps at typical, and the ECO's sessions load the typical
       corner and check it after every reroute (section 14.3).
     - The clock slew check of sign-off on ``pfm_power`` and the ECO's
       typical-corner reading after each reroute (``rule_misses``), in run
       38; no register clock pin went over either cap.
   * - P5
     - Removing buffers that no path needs breaks the SRAM pin limits
     - Some buffers serve the SRAM limits that the resizer does not repair
       (64 fF at an output, 0.6 ns at an input). A timing-only rule removes
       one where its path has slack, and the output goes back near 64 fF.
     - minor
     - Buffers at macro pins, hold buffers and SRAM-limit buffers stay
       (section 14.2).
     - The capacitance and slew checks of sign-off on ``pfm_power``. In run
       38 one SRAM output's net went from 60 to 70.6 fF after the reroute and
       sign-off failed it; the ECO's stages now buffer any SRAM output over
       58 fF ahead of repair, and run 38's last trial and run 39's
       ``pfm_power`` passed ``electrical``. Run 39's ``pfm_eco`` and
       ``pfm_interval``, whose release B rounds do not take that step,
       failed it on one SRAM output at 64.14 fF.
   * - P6
     - The goal's comment and figure disagree
     - 10% below 75.5 mW is 67.95 mW, not 68.0 mW.
     - minor
     - The goal is at most 67.9 mW.
     - Sign-off's goal on ``power_mw`` in the locked limits of
       ``pfm_power``, passed at 67.29 and 67.15 mW (run 38) and 67.34 mW
       (run 39).
