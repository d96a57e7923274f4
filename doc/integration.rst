=============================
Tulcea-PFM Integration Notes
=============================

1. Block
========

1.1 Levels
----------

Tulcea-PFM is delivered as one hard block, top module ``pfm_top``, at four
levels of the same design. Level ``pfm`` is the frozen design on the installed
IHP SG13G2 kit. Level ``pfm_eco`` is the same database after the release B ECO
(section 9), timed on release B's views. Both are revision 1.0 of the
interface. Level ``pfm_interval`` is revision 1.1: the ``pfm_eco`` database
after a functional ECO that adds the interval interrupt (section 10), also on
release B's views. A chip that takes revision 1.1 takes the views of
``pfm_interval`` in place of those of ``pfm_eco``. Level ``pfm_power``,
release 1.2, is the ``pfm_interval`` database after an ECO that lowers its
power and keeps its function, pins and clock relations (section 11). Release B
withdraws ``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_dlygate4sd1_1`` and
raises wire capacitance by 10% on Metal1 to Metal5. The release B script,
``scripts/release_b.py``, writes that copy of the kit into the build folder at
build time, and it is delivered with the ECO's views so that the chip times on
the same copy. The ports and registers are specified in the Tulcea-PFM
Interface Specification.

1.2 Views
---------

The frozen views are written by ``make views`` into ``build/pfm/views/``, the
release B ECO's by ``make eco_views`` into ``build/pfm/eco/views/``, and the
interval ECO's by ``make interval_views`` into ``build/pfm/interval/views/``,
all under the same file names. The three sets of release 1.1.1 were built by
the ``make signoff`` of run 35, which signed off the three levels from one
clean checkout. The views of the first
two levels are given in the following table. Those of ``pfm_interval`` are
made alike to those of ``pfm_eco`` from the interval ECO's layout, with the
release B script beside them.

================== ========================== =============================== ===================================
View               File                       ``pfm``                         ``pfm_eco``
================== ========================== =============================== ===================================
GDS                ``pfm_top.gds``            frozen layout, kit cells        ECO layout, kit cells
                                              and SRAMs                       and SRAMs
LEF abstract       ``pfm_top.lef``            frozen layout                   ECO layout, same outline,
                                                                              pins and obstructions
Liberty, slow      ``pfm_top_slow.lib``       kit, 1.08 V, 125 C              release B, 1.08 V, 125 C
Liberty, typical   ``pfm_top_typ.lib``        kit, 1.20 V, 25 C               release B, 1.20 V, 25 C
Liberty, fast      ``pfm_top_fast.lib``       kit, 1.32 V, -40 C              release B, 1.32 V, -40 C
netlist            ``pfm_top.v``              frozen netlist                  ECO netlist
SPEF, slow         ``pfm_top_slow.spef``      kit rules, capacitance x 1.12   release B rules, capacitance x 1.12
SPEF, typical      ``pfm_top_typ.spef``       kit rules                       release B rules
SPEF, fast         ``pfm_top_fast.spef``      kit rules, capacitance x 0.88   release B rules, capacitance x 0.88
SDC, function      ``pfm_top_func.sdc``       ``constraints/func.sdc``        the same file
SDC, scan shift    ``pfm_top_shift.sdc``      ``constraints/shift.sdc``       the same file
release B script   ``release_b.py``           not used                        copy of ``scripts/release_b.py``
================== ========================== =============================== ===================================

Each corner's Liberty and SPEF are written in a session that loads only that
corner, because with several corners loaded the timing model mixes their
clock-to-output times. The SPEF is extracted with the OpenRCX pattern rules
and its capacitance scaled as sign-off scales it. The Liberty models are
timed in mode ``func`` with propagated clocks and without the SDC's driving
cell. In ``pfm_eco`` the cell Liberty and the extraction rules are release
B's, and the SRAM views are the kit's, which release B leaves unchanged.
The SRAM fast views are characterized at -55 C.

The SDC views are the block's own constraints. They source the sign-off
installation's ``/opt/signoff/sdc.tcl`` to find the mean clock arrival at the
block's registers, so they apply to the block's netlist and SPEF and not to
the chip.

1.3 Outline and macros
----------------------

The die of runs 31 and 33 is 1,963.20 x 1,402.38 um (2.753 mm2), a ratio of
1.3999. The floorplan derives it from the frozen netlist's cell area
(Tulcea-PFM Specification and Plan, section 9.2), and both ECOs keep it. The core lies
21.12 um inside the west and east edges and 15.12 um inside the south and
north edges. The LEF view obstructs Metal1 to TopMetal1 over the whole block,
so chip wires cross it only on TopMetal2.

Every SRAM macro stands unrotated, in R0 or MX, so that its pin edge is
horizontal (Specification and Plan, section 9.3). Eight of the nine stand in
four facing pairs across channels that open into the logic band. The four hunt
macros form two pairs in a column against the west and north core edges. At
the east edge the three context macros stand level with the middle of the hunt
column, banks 1 and 2 as a pair and bank 0 alone below them with its pins down
toward the band. The two counter macros form a pair in the south-east corner.
The routed databases of runs 31 and 33 hold the macros in these places and
orientations at every level.

2. Pins
=======

The 214 signal pins sit on the die edge in four groups, one to an edge. Every
pin is 0.40 um wide along the edge and 1.00 um deep, on Metal5 on the west and
east edges and on Metal4 on the south and north edges, with its centre on a
track of its layer. Neighbouring pins are eight tracks apart, 3.36 um on
Metal5 and 3.84 um on Metal4. The groups are given in the following table for
the block in R0. The extents run from the outer side of the first pin to that
of the last, in um from the block's south-west corner, as run 31's LEF view
gives them. Neither ECO moves a pin, so they hold for every level.

====== ====== ===== ===================== ==================================================
Edge   Layer  Pins  Extent (um)           Ports from the south or west end
====== ====== ===== ===================== ==================================================
west   Metal5 39    y 100.18 to 228.26    ``dm_chan``, ``dm_data``, ``dm_valid``
east   Metal5 72    y 363.94 to 602.90    ``pd_chan``, ``pd_data``, ``pd_frame_start``,
                                          ``pd_oh_mask``, ``pd_valid``
south  Metal4 83    x 431.80 to 747.08    ``irq``, ``reg_clk``, ``reg_rst_n``, ``rp_ack``,
                                          ``rp_addr``, ``rp_rdata``, ``rp_req``,
                                          ``rp_wdata``, ``rp_write``, ``sec_strobe``
north  Metal4 20    x 936.28 to 1,009.64  ``scan_in``, ``scan_en``, ``test_mode``, ``clk``,
                                          ``rst_n``, ``scan_out``
====== ====== ===== ===================== ==================================================

The ports follow one another without gaps in the order listed, and each bus
has its highest bit at the south or west end of its run. The input pins lie
below the hunt macros, the output pins between the counter and context
macros, the register-port pins between the west core edge and the counter
macros, and the clock and test pins over the logic band between the hunt and
context macros. The LEF obstruction covers the pins, so each pin is reached
from outside the outline on its own layer.

The demapper should sit to the west and the payload demultiplexer to the east
of each instance, because the input and output budgets (section 5) leave
little room for long chip wires. The block may be placed in R0, MX, MY or
R180. It must not be turned by 90 degrees, because its TopMetal1 supply
straps must stay vertical under the chip's horizontal TopMetal2.

3. Power
========

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps that run
over the whole core, within y 14.49 um to 1,387.89 um. They are given in the
following table. Each ``VDD`` strap lies 4.00 um east of a ``VSS`` strap.

======= ========= ========== ========== ====== =======================
Pin     Layer     Width (um) Pitch (um) Straps First strap, x (um)
======= ========= ========== ========== ====== =======================
``VSS`` TopMetal1 4.00       30.00      65     29.12 to 33.12
``VDD`` TopMetal1 4.00       30.00      65     37.12 to 41.12
======= ========= ========== ========== ====== =======================

The chip connects the straps with its own TopMetal2 straps, run east-west
across the block. The block draws no TopMetal2, so that layer is left entirely
to the chip, and it routes no signal above Metal5. Where two TopMetal2 lines
run side by side for more than 50 um and one of them is wider than 5.0 um,
they must be at least 5.0 um apart (the kit's rule TM2.bR). This holds over
the block as elsewhere, for the chip's power straps too.

The block's share of the static IR drop budget is 3% of the supply on each
rail (36 mV at 1.2 V), measured from its TopMetal1 pins at the workload's
power. The drop of the chip's distribution down to those pins adds to it, so
the chip must hold its own distribution to the chip's total budget less the
block's 3%. The sign-off of run 35 measured 0.67 mV (0.06%) at ``pfm``, 0.68
mV at ``pfm_eco`` and 0.68 mV at ``pfm_interval`` on the worse rail, with the
grid fed over its TopMetal1 pins and the power of the workload run at the
typical corner, 74.7, 75.5 and 75.5 mW.

4. Clocks
=========

The block has two clock inputs, given in the following table with their
periods and the uncertainty that the block was timed with.

=========== ===== ============ ============ ============ ============
Clock       Edge  Function     Scan shift   Setup        Hold
                                            uncertainty  uncertainty
=========== ===== ============ ============ ============ ============
``clk``     north 8.51 ns      40.0 ns      0.25 ns      0.05 ns
                  (117.5 MHz)  (25 MHz)
``reg_clk`` south 16.0 ns      40.0 ns      0.40 ns      0.05 ns
                  (62.5 MHz)   (25 MHz)
=========== ===== ============ ============ ============ ============

The two clocks need no relation to each other, and every crossing between
them is inside the block. ``sec_strobe`` must be generated in the ``clk``
domain, because it is timed as a ``clk`` input, and only its rising edges
count. The three instances may share ``clk``, ``reg_clk`` and
``sec_strobe``.

The Liberty views carry the clock insertion delay as two arcs on each clock
pin, ``min_clock_tree_path`` and ``max_clock_tree_path``, with a rise and a
fall value each. The arcs start at the block's clock pin, and the source
latency outside the block is left to the chip. The views are written without
the SDC's driving cell, so the chip's own driver is the only one counted into
the clock pin. The values in the views of run 35 (release 1.1.1) are given
in the following table for the three levels, with the input capacitance of
the pin and, for comparison, the mean arrival at the block's registers that
the sign-off of run 35 measured.

================ =========== ======= ================= ================= ============ =========
Level            Clock       Corner  Min, rise / fall  Max, rise / fall  Mean at      Pin (pF)
                                     (ns)              (ns)              registers
                                                                         (ns)
================ =========== ======= ================= ================= ============ =========
``pfm``          ``clk``     slow    1.626 / 1.632     2.383 / 2.462     2.539        0.2022
``pfm``          ``clk``     typical 1.079 / 1.094     1.633 / 1.703     1.609        0.1867
``pfm``          ``clk``     fast    0.763 / 0.768     1.203 / 1.238     1.091        0.1719
``pfm``          ``reg_clk`` slow    0.674 / 0.655     0.775 / 0.777     1.033        0.0851
``pfm``          ``reg_clk`` typical 0.435 / 0.423     0.508 / 0.507     0.652        0.0822
``pfm``          ``reg_clk`` fast    0.298 / 0.288     0.352 / 0.348     0.431        0.0799
``pfm_eco``      ``clk``     slow    1.676 / 1.678     2.454 / 2.530     2.606        0.2136
``pfm_eco``      ``clk``     typical 1.114 / 1.127     1.681 / 1.749     1.650        0.1969
``pfm_eco``      ``clk``     fast    0.787 / 0.792     1.237 / 1.271     1.116        0.1808
``pfm_eco``      ``reg_clk`` slow    0.680 / 0.660     0.783 / 0.782     1.055        0.0901
``pfm_eco``      ``reg_clk`` typical 0.438 / 0.426     0.512 / 0.509     0.664        0.0866
``pfm_eco``      ``reg_clk`` fast    0.300 / 0.290     0.354 / 0.350     0.437        0.0838
``pfm_interval`` ``clk``     slow    1.677 / 1.680     2.455 / 2.531     2.606        0.2136
``pfm_interval`` ``clk``     typical 1.115 / 1.128     1.681 / 1.749     1.650        0.1969
``pfm_interval`` ``clk``     fast    0.788 / 0.792     1.238 / 1.271     1.116        0.1808
``pfm_interval`` ``reg_clk`` slow    0.681 / 0.661     0.783 / 0.783     1.055        0.0900
``pfm_interval`` ``reg_clk`` typical 0.439 / 0.427     0.512 / 0.510     0.664        0.0865
``pfm_interval`` ``reg_clk`` fast    0.300 / 0.290     0.354 / 0.350     0.437        0.0837
================ =========== ======= ================= ================= ============ =========

The mean arrival that sign-off measures includes the driving cell that the
SDC sets on the clock port, which the views leave out. Both ECOs move the
clock of single registers and SRAM ports (sections 9 and 10), so each ECO
level is timed with the insertion delays of its own Liberty views.

5. Port budgets
===============

The block was closed against the port budgets given in the following table,
which both SDC files set alike for the functional ports. Every minimum delay
is 0.0 ns.

=========================== ==================================== =========== =========== ===========
Interface                   Ports                                Clock       Input (ns)  Output (ns)
=========================== ==================================== =========== =========== ===========
demapper input              ``dm_data``, ``dm_chan``,            ``clk``     3.8
                            ``dm_valid``
strobe                      ``sec_strobe``                       ``clk``     4.7
payload output              ``pd_*``                             ``clk``                 3.4
register port               ``rp_req``, ``rp_write``,            ``reg_clk`` 8.0
                            ``rp_addr``, ``rp_wdata``
register port               ``rp_rdata``, ``rp_ack``             ``reg_clk``             8.0
interrupt                   ``irq``                              ``reg_clk``             4.7
scan chains 0 to 6, func    ``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``     3.8         3.4
scan chain 7, func          ``scan_in[7]``, ``scan_out[7]``      ``reg_clk`` 8.0         8.0
scan chains, shift          ``scan_in``, ``scan_out``            per chain   10.0        10.0
=========================== ==================================== =========== =========== ===========

Each budget counts from the mean arrival of its clock at the block's
registers, as sign-off measures port budgets, and not from the clock pin. For
the budgets to hold between registers on either side, the chip's clock tree
balances each clock pin of the block against the chip's registers with the
insertion delay of the Liberty view (section 4). Every input is driven by
``sg13g2_buf_2`` and every output is loaded with 0.020 pF in both modes. The
views carry no transition or capacitance limit at the pins, so the chip keeps
its drive and load near these values or times the difference itself.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode ``shift``
holds both at 1. Each reset pin is bounded inside the block by one period of
its clock in ``func`` (8.51 ns for ``rst_n``, 16.0 ns for ``reg_rst_n``) and
by 40.0 ns in ``shift``, with no removal check.

6. Resets
=========

The two resets are active low, asserted asynchronously and released through a
two-flop synchronizer inside the block, so in function the chip may release
them at any time. Their minimum lengths are given in the following table.

============= ================= ==============================================
Reset         Minimum           Clears
============= ================= ==============================================
``rst_n``     80 ns and 9       the core's configuration, status, counters and
              ``clk`` periods   words in flight, followed by 512 ``clk`` cycles
                                (4.36 us) of memory clearing after the release
``reg_rst_n`` 80 ns and 9       the register port only, and monitoring goes on
              ``clk`` periods
============= ================= ==============================================

Each reset may be asserted alone, and the other domain keeps running. The
register port acknowledges no transfer while either side is in reset or the
core is clearing its memories. In ``test_mode`` the synchronizers are
bypassed and the reset pins drive the flops directly, so there both resets
must change only while both clocks are stopped.

7. Scan and test
================

Scan is inserted by the flow into 8 chains, given in the following table with
their lengths in runs 31 and 33. The interval ECO adds its two flops to one
core chain (section 10), which then holds two flops more, as the ECO's own
chain report gives.

============ =========== ===================================== ==============
Chains       Clock       Ports                                 Flops
============ =========== ===================================== ==============
0            ``clk``     ``scan_in[0]``, ``scan_out[0]``       465
1 to 6       ``clk``     ``scan_in[6:1]``, ``scan_out[6:1]``   466 each
7            ``reg_clk`` ``scan_in[7]``, ``scan_out[7]``       64
============ =========== ===================================== ==============

In function, ``scan_en`` and ``test_mode`` must be held at 0. For shift both
are 1 and both clocks run at 25 MHz. The tester changes ``rst_n`` and
``reg_rst_n`` only while both clocks are stopped, because the resets then
reach the flops without a synchronizer and the shift constraints time no
release. ``scan_en`` also drives the test enable of every clock gate. The
nine SRAM macros are not on the chains, and their BIST ports are tied
inactive inside the block, so memory test is not reachable from the block's
pins.

8. Three instances
==================

Each instance has its own demapper and payload ports, register port and
``irq``. The chip decodes which instance a register transfer goes to, and
drives ``rp_req`` of that instance only. The ID register reads the same value
in all three, 0x5046_4D31 at revision 1.0 and 0x5046_4D32 at revision 1.1. The three instances take 3 x 2.753 = 8.26 mm2, and when they
are placed in one row the chip's TopMetal2 straps can run across all three.

9. Release B ECO
================

The ECO works on the frozen routed database and changes only standard cells.
What it may change and what it keeps are given in the following table,
together with the check that holds each rule.

=================== ================================================ ==================================
Object              Rule                                             Check
=================== ================================================ ==================================
standard cells      swapped, resized and buffered, moved only by     ``scripts/eco_changes.py``
                    legalization. At most 15% of the frozen
                    instances are added, removed, resized or moved
withdrawn cells     none remains in the ECO database or netlist      ``scripts/withdrawn_cells.py``
macros              origin, orientation and status as frozen         ``scripts/frozen_geometry.py``
outline             die and core area as frozen                      ``scripts/frozen_geometry.py``
pins and ports      the same ports, pin shapes and pin order         ``scripts/frozen_geometry.py``,
                                                                     sign-off of ``pfm_eco``
logic               the function of the frozen netlist               sign-off of ``pfm_eco``
clock               delay buffers at single registers and SRAM       sign-off of ``pfm_eco``
                    ports, and some registers clocked one tree
                    stage earlier (useful skew)
=================== ================================================ ==================================

The chip therefore keeps its floorplan, pin access and supply connection
when it takes the ECO level, and times it again with the ECO's Liberty and
SPEF on release B. Level ``pfm_eco`` is judged by sign-off with the same
limits as ``pfm``. The ECO's counts are given in the run records.

From release 1.1.1 the ECO's repair rounds repeat until setup at the slow
corner and hold at the fast one keep 0.04 ns on the extraction after a
reroute, and the interval ECO's rounds follow the same rule. Two clean
builds of the same sources can make different frozen databases (the
frozen stages part inside the global router), so their ECOs make different
clock moves and counts. The views that a chip integrates are those of one
build, and release 1.1.1's are run 35's. Their ports, pins, outline, macros
and function are those of release 1.1, while the clock moves, and with them
the insertion delays in section 4, are the build's own.

10. Release 1.1 interval interrupt
==================================

Revision 1.1 raises ``irq`` at the end of every one-second interval, so that
software reads the held counters once a second without polling. The ports,
latency, pins, outline, macros and supply are those of revision 1.0. What
changes for the chip and for software is given in the following table.

==================== ==================================== ==========================================
Item                 Revision 1.0 (``pfm``, ``pfm_eco``)  Revision 1.1 (``pfm_interval``)
==================== ==================================== ==========================================
ID (0x000)           0x5046_4D31                          0x5046_4D32
GLOBAL_EVENT (0x003) reads 0, writes ignored              bit 0 INTERVAL, set at each counter swap,
                                                          write 1 to clear
GLOBAL_ENABLE        reads 0, writes ignored              bit 0 enables INTERVAL onto ``irq``
(0x006)
``irq``              any IRQ_PENDING bit                  any IRQ_PENDING bit, or INTERVAL and its
                                                          enable
interrupt record     IRQ_PENDING                          IRQ_PENDING, GLOBAL_EVENT and
                                                          GLOBAL_ENABLE
views                ``build/pfm/eco/views/``             ``build/pfm/interval/views/``
==================== ==================================== ==========================================

Software tells the revisions apart by ID. A driver for revision 1.0 that
accepts either ID runs unchanged on revision 1.1, since both new registers
reset to 0 and ``irq`` behaves as before until GLOBAL_ENABLE is written. The
behaviour at the registers is in the Tulcea-PFM Interface Specification,
sections 5.5, 5.6, 6 and 7.

The functional ECO works on the routed ``pfm_eco`` database with release B's
views. What it may change and what it keeps are given in the following
table, with the check that holds each rule.

=================== ================================================ ==================================
Object              Rule                                             Check
=================== ================================================ ==================================
standard cells      two scan flops, 28 gates and buffers and one     ``scripts/eco_changes.py`` against
                    clock delay buffer added beside their drivers    ``pfm_eco``
                    and loads, with antenna diodes, then repair
                    rounds that resize and buffer cells of
                    ``pfm_eco`` where the margins need it. At most
                    15% changed
withdrawn cells     none                                             ``scripts/withdrawn_cells.py``
macros, outline,    as in ``pfm_eco``                                ``scripts/frozen_geometry.py``,
pins and ports                                                       sign-off of ``pfm_interval``
logic               equal to the synthesis of the patched RTL        sign-off of ``pfm_interval``
clock               read data bit 1 clocked one ``buf_2`` stage      sign-off of ``pfm_interval``
                    later, and the rounds' delay buffers at single
                    registers and registers clocked one tree stage
                    earlier, as in the release B ECO
scan                the two flops in one core chain, neither last    scan shift by the ECO's chain report
=================== ================================================ ==================================

In run 35 the ECO changed 41 of the 35,490 instances of ``pfm_eco`` (0.12%):
it added 38, among them the round's 4 clock delay buffers, resized 3 and
moved one of them, and removed none. Its sign-off figures are in the README
and in runs/35_release_1_1_1.rst.

11. Release 1.2 power recovery
==============================

Level ``pfm_power`` is the ``pfm_interval`` database after an ECO that
lowers its power (Tulcea-PFM Frame and Path Monitor: Specification and Plan, section 14).
The function,
ports, pins, outline, macros, supply and port timing are those of revision
1.1, and software sees no change. A chip that takes release 1.2 swaps the
views of ``pfm_interval`` for those of ``pfm_power``, written by ``make
power_views`` into ``build/pfm/power/views/`` under the same file names and
with the release B script beside them, and keeps its own clock balancing.
Release 1.2 is not signed off: its clean build, run 39, failed the release B
and interval levels on one SRAM output's load, and its ``pfm_power`` failed
the clock tree check on four macro clock ports' leads (+0.025 to +0.027 ns at
the slow corner). The figures below are those of
run 38's scratch builds on a copy of run 35's build folder, and a chip should
not take ``pfm_power`` until a clean build of it is signed off.

The ECO resized clock tree leaves, removed the tree's dummy loads and
downsized signal buffers, inverters and two-drive flops, then repaired and
rerouted the changed nets. What it may change and what it keeps are given in
the following table, with the check that holds each rule.

=================== ================================================ ==================================
Object              Rule                                             Check
=================== ================================================ ==================================
clock leaves        ``buf_16`` leaves of ``clk`` to ``buf_4`` or     ``scripts/clock_tree_report.tcl``
                    ``buf_8``; release B's delay buffers, the        (``make clock_tree_check``)
                    flow's clock sink buffers, the trunk, the macro
                    taps and ``reg_clk`` as they were
clock relations     each clock's mean insertion delay, each macro    ``scripts/clock_tree_report.tcl``,
                    clock port's lead and each release B move's      func and shift modes
                    offset within 0.02 ns of ``pfm_interval`` at
                    the slow and fast corners
dummy loads         the clock tree stage's 300 buffers without       ``scripts/eco_changes.py``
                    loads removed
signal cells        one size down where setup keeps 0.10 ns; cells   ``scripts/eco_changes.py`` against
                    at ports and macro pins and hold buffers as      ``pfm_interval``
                    they were; at most 15% of the instances changed
withdrawn cells     none                                             ``scripts/withdrawn_cells.py``
macros, outline,    as in ``pfm_interval``                           ``scripts/frozen_geometry.py``,
pins and ports                                                       sign-off of ``pfm_power``
logic               equal to the synthesis of the patched RTL        sign-off of ``pfm_power``
scan                chains as in ``pfm_interval``                    scan shift by the ECO's chain report
=================== ================================================ ==================================

The insertion delays in the views of run 38's seventh trial are given in the
following table beside those of ``pfm_interval`` in run 35, as the views'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rise / fall, ns)
and the clock pin's capacitance.

================ =========== ======= ================= ================= =========
Level            Clock       Corner  Min, rise / fall  Max, rise / fall  Pin (pF)
================ =========== ======= ================= ================= =========
``pfm_interval`` ``clk``     slow    1.677 / 1.680     2.455 / 2.531     0.2136
``pfm_power``    ``clk``     slow    1.686 / 1.687     2.468 / 2.510     0.2139
``pfm_interval`` ``clk``     typical 1.115 / 1.128     1.681 / 1.749     0.1969
``pfm_power``    ``clk``     typical 1.118 / 1.131     1.680 / 1.723     0.1972
``pfm_interval`` ``clk``     fast    0.788 / 0.792     1.238 / 1.271     0.1808
``pfm_power``    ``clk``     fast    0.788 / 0.793     1.227 / 1.244     0.1811
``pfm_interval`` ``reg_clk`` slow    0.681 / 0.661     0.783 / 0.783     0.0900
``pfm_power``    ``reg_clk`` slow    0.684 / 0.663     0.783 / 0.784     0.0923
``pfm_interval`` ``reg_clk`` typical 0.439 / 0.427     0.512 / 0.510     0.0865
``pfm_power``    ``reg_clk`` typical 0.441 / 0.429     0.512 / 0.511     0.0886
``pfm_interval`` ``reg_clk`` fast    0.300 / 0.290     0.354 / 0.350     0.0837
``pfm_power``    ``reg_clk`` fast    0.302 / 0.292     0.354 / 0.351     0.0855
================ =========== ======= ================= ================= =========

The clock tree check of the same trial read the ``clk`` mean at the registers
0.012 ns later at the slow corner and 0.003 ns at the fast one, and every
macro lead and release B offset within 0.02 ns. For the supply and IR
budgets, sign-off's power at the typical corner on the workload was 75.5 mW
for ``pfm_interval`` (run 35) and 67.3 mW for ``pfm_power`` (run 38, seventh
trial): 30.6 mW in the SRAMs, 15.2 mW in the flops, 14.5 mW in the clock
network (22.3 mW before) and 7.0 mW in the rest. The ECO changed 2,473 of the
35,528 instances of ``pfm_interval`` (6.96%): it resized 2,119 and moved 10 of
them, removed 300 and added 54.
