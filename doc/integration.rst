=============================
Tulcea-PFM Integration Notes
=============================

1. Block
========

Tulcea-PFM is delivered as one hard block, ``pfm``, with GDS, LEF, Liberty,
netlist, SPEF and SDC views built by the project's Makefile. The die is a
1.4:1 rectangle of 1,963.20 x 1,402.38 um, derived from the frozen netlist's
cell area as the Tulcea-PFM Specification and Plan, section 9.2, describes,
and the LEF view gives its outline. The ports and registers are specified in
the Tulcea-PFM Interface Specification.

Inside the block the nine SRAM macros stand unrotated in facing pairs, the
four hunt macros along the west edge and the context and counter macros along
the east edge, with the logic between them (Specification and Plan, section
9.3). The LEF view obstructs every layer that the block uses, Metal1 to
TopMetal1, over its whole area, so chip wires cross it only on TopMetal2.

The Liberty and SPEF views exist for the slow, typical and fast corners, each
written with only its own corner loaded. The SPEF capacitance is scaled as the
sign-off scales it, by 1.12 at the slow corner and 0.88 at the fast one.

A framer carries three instances, one for each group of 64 tributaries of its
OC-192/STM-64 line. The three are identical and use the same views.

2. Clocks
=========

The block has two clock inputs, listed in the following table. They need no
relation to each other, and every crossing between them is inside the block.

=========== ================ ================ =========================================
Clock       Function         Scan shift       Entry and use
=========== ================ ================ =========================================
``clk``     117.5 MHz        25 MHz           north edge. Samples ``dm_*`` and
                                              ``sec_strobe``, drives ``pd_*``
``reg_clk`` 62.5 MHz         25 MHz           south edge. Samples ``rp_*`` inputs,
                                              drives ``rp_rdata``, ``rp_ack``, ``irq``
=========== ================ ================ =========================================

``sec_strobe`` must be generated in the ``clk`` domain, because it is timed as
a ``clk`` input (4.7 ns after the edge), and only its rising edges count. The
three instances may share ``clk``, ``reg_clk`` and ``sec_strobe``. The clock
insertion delays to use at the chip level are those of the block's Liberty
view.

3. Resets
=========

The two resets are active low, asserted asynchronously and released through a
two-flop synchronizer inside the block, so the chip may release them at any
time. Their minimum lengths are given in the following table.

============= ========== ==============================================
Reset         Minimum    Effect
============= ========== ==============================================
``rst_n``     80 ns      core: configuration, status, counters, words in
                         flight. 512 ``clk`` cycles (4.36 us) of memory
                         clearing follow the release
``reg_rst_n`` 80 ns      register port only, monitoring goes on
============= ========== ==============================================

Each reset may be asserted alone, and the other domain keeps running. The
register port acknowledges no transfer while either side is in reset or the
core is clearing its memories. In ``test_mode`` the synchronizers are
bypassed and the reset pins drive the flops directly, so the tester controls
them during shift.

4. Pins
=======

The pins of each interface group sit on one edge, as given in the following
table, for the block placed in R0. Each group is centred in the part of its
edge given in the last column, and the positions listed are those of the
planned die, measured from its south-west corner.

=============================================== ===== ====== ================= ==========================================
Ports                                           Edge  Layer  Planned (um)      Part of the edge
=============================================== ===== ====== ================= ==========================================
``dm_data``, ``dm_chan``, ``dm_valid``          west  Metal5 y 118 to 245      below the hunt macros
``pd_*``                                        east  Metal5 y 377 to 615      between the counter and context macros
``rp_*``, ``irq``, ``sec_strobe``,              south Metal4 x 456 to 770      between the west core edge and the
``reg_clk``, ``reg_rst_n``                                                     counter macros
``clk``, ``rst_n``, ``scan_*``, ``test_mode``   north Metal4 x 960 to 1,033    between the hunt and context macros
=============================================== ===== ====== ================= ==========================================

Every pin is 0.40 um wide and 1.00 um deep. Pins are eight routing tracks
apart, 3.36 um on Metal5 and 3.84 um on Metal4, with the highest bit of a bus
nearest the south-west corner. The exact positions follow from the macro
places and are given by the LEF view.

The demapper should sit to the west and the payload demultiplexer to the east
of each instance, because the input and output budgets (3.8 ns and 3.4 ns of
the 8.51 ns period outside the block) leave little room for long chip wires.
The block may be placed in R0, MX, MY or R180. It must not be rotated by 90
degrees, because its TopMetal1 supply straps must stay vertical.

5. Power
========

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps that
run over the whole core. Each strap is 4.00 um wide, and a ``VDD`` and a
``VSS`` strap, 4.00 um apart, repeat every 30 um. The chip connects them with its own TopMetal2
straps, which it runs horizontally across the block. The block draws no
TopMetal2, so that layer is left entirely to the chip. Where two chip
TopMetal2 lines run side by side for more than 50 um and one of them is wider
than 5 um, they must be at least 5 um apart (the kit's rule TM2.bR), over the
block as elsewhere. Signals use Metal1 to Metal5 only.

The block's static IR drop is at most 3% of the supply on each rail (36 mV at
the nominal 1.2 V), at the workload's power and measured from its TopMetal1
pins. The chip's own drop from its pads to those pins adds to this, so the
chip must hold its distribution to its total budget minus the block's 3%. The
block's power at the workload comes from the sign-off run records.

6. Scan and test
================

Scan is inserted by the flow into 8 chains, given in the following table.
The chain lengths come from the scan insertion run.

============ =========== ===============================
Chains       Clock       Ports
============ =========== ===============================
0 to 6       ``clk``     ``scan_in[6:0]``, ``scan_out[6:0]``
7            ``reg_clk`` ``scan_in[7]``, ``scan_out[7]``
============ =========== ===============================

In function, ``scan_en`` and ``test_mode`` must be held at 0. For shift both
are 1 and both clocks run at 25 MHz. ``scan_en`` also drives the test enable
of every clock gate. The nine SRAM macros are not on the chains, and their
BIST ports are tied inactive inside the block, so memory test is not reachable
from the block's pins.

7. Three instances
==================

Each instance has its own demapper and payload ports, register port and
``irq``. The chip decodes which instance a register transfer goes to, and
drives ``rp_req`` of that instance only. The ID register reads the same value
in all three. The three instances take 3 x 2.888 = 8.66 mm2 at the planned
size, and the chip's TopMetal2 straps can run across all three in one row.
