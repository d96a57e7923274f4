=====================================================
Run 36: where the power of release 1.1 goes
=====================================================

1. Outcome
==========

Run 36 analyses the power and the clock tree of level ``pfm_interval`` as run
33 built and signed it off, with ``pfm`` and ``pfm_eco`` for comparison. It
changes no database and reruns no stage. The clock network takes 22.3 mW of
the 75.5 mW at the typical corner, and 20.1 mW of that is in 906
``sg13g2_buf_16`` leaf and trunk buffers whose loads need far less drive. The
clock tree stage chose ``buf_16`` everywhere because of its own settings,
which section 6 traces through the stage's log. Two new scripts produced the
figures below, and the clock tree report is the check that release 1.2 needs
for its insertion delays, macro leads and clock moves (section 7).

2. Power by group
=================

Sign-off measures the power on the workload run, mode ``func``, at the
corner ``typ_1p20V_25C``. The following table gives its groups for the three
levels of run 33, in mW.

================= ========= =========== ================
Group             ``pfm``   ``pfm_eco`` ``pfm_interval``
================= ========= =========== ================
Clock             21.93     22.30       22.31
Macros            30.65     30.65       30.62
Sequential        15.27     15.30       15.31
Combinational     6.89      7.28        7.27
Total             74.74     75.53       75.51
================= ========= =========== ================

Internal power is 62.5 mW of the total at ``pfm_interval`` and leakage is
0.01 mW, so the power is set by what switches each cycle and by the cells'
own internal power, not by their size at rest. Release B added 0.37 mW to the
clock group and 0.39 mW to the logic. In the clock group its delay chains
take 0.10 mW, and the switching of the clock nets, whose wire capacitance
release B raises by 10%, rose by 0.29 mW. The interval ECO changed almost
nothing.

3. Power by cell class and unit
===============================

``scripts/power_breakdown.py`` reads a level's ``power/instances.tsv`` and its
flat netlist. It places a cell in the clock network when it is reached from
``clk`` or ``reg_clk`` through buffers, inverters and clock gates. A register
or cell whose name starts with a unit's instance name belongs to that unit,
and a register named after a top-level wire belongs to the unit whose output
port drives that wire in ``pfm_top`` (``addr_chan`` to ``u_ingress``). Every
other cell, such as ``_22887_`` or ``wire26101``, takes the unit of most of
the cells that its output nets drive, repeated until nothing changes, and
the cells still open after that take the unit of their drivers. Clock tree
cells are shown as a unit of their own, since the trunk serves every unit.
The hunt and context wrappers are merged into ``u_hunt_bank*`` and
``u_context_bank*``.

The following table gives the classes at ``pfm_interval``, in mW.

============================== ======= ======== ========= ======
Class                          Cells   Internal Switching Total
============================== ======= ======== ========= ======
SRAM macros                    9       30.571   0.043     30.617
Clock buffers and inverters    1,327   14.941   7.337     22.279
Flops                          3,327   14.749   0.561     15.312
Signal buffers and inverters   9,077   1.510    3.741     5.254
Combinational logic            18,685  0.590    1.213     1.805
Hold and delay cells           596     0.121    0.093     0.213
Clock gates                    17      0.029    0.000     0.029
Fill, antenna and tie          82,746  0.000    0.000     0.000
============================== ======= ======== ========= ======

The classes add up to sign-off's groups exactly: clock buffers with the clock
gates are the clock group (22.308 mW), the flops are the sequential group and
the last four classes are the combinational group.

The following table gives the power by unit, in mW. The buffers are the
signal buffers and inverters, and the last column holds the logic, hold
cells and clock gates. The reset synchronizers take 0.015 mW. Every instance was
attributed, 58.8% of the power by name, 2.0% through the top level's wires,
9.5% by loads and 0.1% by drivers, and none is left open.

==================== ======== ====== ====== ========= ======
Unit                 Total    Flops  SRAM   Buffers   Other
==================== ======== ====== ====== ========= ======
(clock tree)         22.279   0      0      22.279    0
``u_hunt_bank*``     18.416   0      17.380 0.867     0.169
``u_context_bank*``  13.713   0      13.233 0.323     0.157
``u_context``        5.898    3.377  0      1.277     1.245
``u_regs``           5.056    4.563  0      0.432     0.061
``u_ingress``        3.798    2.832  0      0.784     0.182
``u_hunt``           3.535    2.385  0      1.014     0.136
``u_egress``         1.950    1.330  0      0.539     0.081
``u_counters``       0.806    0.772  0.003  0.015     0.016
``u_regport``        0.042    0.038  0      0.001     0.003
==================== ======== ====== ====== ========= ======

The seven two-port macros take 4.35 to 4.42 mW each and are the seven
largest consumers. The two counter macros take 3 uW together, since only flushes,
register reads and the initialization sweep access them. After them come clock buffers,
the largest at 0.070 mW (``clkbuf_7_125_0_clk_regs``). The largest signal
cells are ``buf_16`` repeaters on the SRAM buses (``wire27216`` at 0.016 mW)
and the ``sdfrbpq_2`` flops of ``status_channel`` and ``update_word`` at
0.012 to 0.013 mW, so no single signal cell is worth a resize on its own.

The clock network splits by the role that the flow's stages gave each cell.
The following table gives it, in mW.

==================== ====== ============================================ ======
Role                 Cells  Cells by size                                Total
==================== ====== ============================================ ======
Leaf buffers         473    473 ``buf_16``                               11.109
Trunk buffers        433    433 ``buf_16``                               8.952
Dummy loads          300    26 ``buf_16``, 51 ``buf_8``, 88 ``buf_4``,   1.324
                            135 inverters
Latency buffers      25     25 ``buf_16``                                0.590
Far sink buffers     25     25 ``buf_8``                                 0.106
Clock delay chains   62     62 ``buf_2``                                 0.104
Macro clock buffers  9      9 ``buf_8``                                  0.095
==================== ====== ============================================ ======

A leaf ``buf_16`` takes 23.5 uW, of which 17.0 uW is its own internal power
and 6.5 uW the switching of its net.

4. Clock tree by level
======================

``scripts/clock_tree_report.tcl`` walks each clock from its port through
buffers, inverters and clock gates and reports every level. The insertion
delay of a register is its rising clock arrival midway between the early and
the late path, which is the underated arrival, since the derates are
symmetric. Macros and clock gates are no registers here. The following table
gives the mean insertion delay and the skew at the register clock pins of
``pfm_interval``, in ns. Modes ``func`` and ``shift`` give identical figures.

======== ========= ============= ============= =============
Clock    Registers Slow          Typical       Fast
======== ========= ============= ============= =============
clk      3,263     2.614 (0.726) 1.655 (0.524) 1.119 (0.414)
reg_clk  64        1.057 (0.070) 0.666 (0.048) 0.438 (0.034)
======== ========= ============= ============= =============

The means are sign-off's clock arrivals to the picosecond. At ``pfm`` they
were 2.539, 1.609 and 1.091 ns for ``clk``, so release B alone moved the
mean 0.075 ns later at the slow corner and 0.028 ns at the fast one.

The following table gives the ``clk`` tree by level at ``pfm_interval``:
the driving cells, their mean fanout and routed output wire, their mean
output slew at the slow, typical and fast corners with the slow maximum, and
the mean arrival at their outputs. Dummy loads are counted apart.

===== ==================================== ====== ===== ============ ===== ===================
Level Cells                                Fanout Wire  Slew (ps)    Max   Arrival (ns)
===== ==================================== ====== ===== ============ ===== ===================
1     2 ``buf_16``                         1.0    247   76/45/28     89    0.810/0.483/0.293
2     2 ``buf_16``                         1.5    352   57/33/20     74    0.967/0.583/0.362
3     3 ``buf_16``                         1.3    195   49/30/19     63    1.094/0.667/0.422
4     4 ``buf_16``                         1.2    205   47/28/17     74    1.238/0.760/0.487
5     5 ``buf_16``                         1.6    68    38/25/17     43    1.383/0.856/0.555
6     7 ``buf_16``, 1 gate                 1.0    103   49/32/22     134   1.497/0.930/0.606
7     8 ``buf_16``                         1.1    261   44/26/17     80    1.615/1.004/0.658
8     9 ``buf_16``                         1.7    459   64/37/21     105   1.792/1.121/0.739
9     14 ``buf_16``, 1 gate                1.7    177   53/34/23     137   1.933/1.216/0.809
10    21 ``buf_16``, 1 ``buf_8``, 2 gates  1.9    99    50/33/22     136   2.113/1.333/0.888
11    40 ``buf_16``, 6 gates               2.5    229   63/39/25     138   2.265/1.431/0.956
12    59 ``buf_16``, 13 ``buf_8``, 4 gates 2.8    90    46/31/21     148   2.382/1.507/1.009
13    98 ``buf_16``, 1 gate                2.8    124   44/29/18     138   2.408/1.518/1.019
14    147 ``buf_16``, 10 ``buf_8``         3.9    171   56/36/23     117   2.504/1.581/1.066
15    485 ``buf_16``, 10 ``buf_8``,        6.3    76    37/24/17     50    2.625/1.662/1.125
      17 ``buf_2``
16    31 ``buf_2``                         1.0    12    36/23/15     59    2.681/1.685/1.130
17    14 ``buf_2``                         1.0    10    35/22/15     45    2.736/1.717/1.154
===== ==================================== ====== ===== ============ ===== ===================

Levels 1 to 14 hold 419 ``buf_16`` with a mean fanout of 1 to 4, most of
them repeaters between two other ``buf_16`` on 70 to 460 um of wire. The
slews up to 150 ps belong to the clock gates (``slgcp_1``), whose outputs
drive their own subtrees. The 485 ``buf_16`` leaves at level 15 drive 6.6
loads on 79 um of wire at a mean slew of 37 ps at the slow corner and 24 ps
at the typical one, against sign-off's limit of 150 ps. The ``reg_clk`` tree has seven levels of 27 ``buf_16`` and
two gates and reaches its 64 registers at 1.057 ns at the slow corner.

5. Macro taps and release B's clock moves
=========================================

Each macro has its own ``buf_8`` beside its clock pins, fed from a tree net
chosen by the clock tree stage for a lead of about 0.15 ns at placement. The
following table gives each macro port's lead, the register mean less the
port's arrival, at ``pfm_interval`` in ns. The two ports of a macro are equal
except for hunt bank 1.

============================== ====== ======= ======
Port                           Slow   Typical Fast
============================== ====== ======= ======
Hunt bank 0                    0.150  0.107   0.081
Hunt bank 1, port A            -0.087 -0.043  -0.022
Hunt bank 1, port B            0.131  0.091   0.068
Hunt bank 2                    0.164  0.116   0.086
Hunt bank 3                    0.145  0.103   0.077
Context bank 0                 -0.136 -0.123  -0.107
Context bank 1                 0.155  0.109   0.080
Context bank 2                 0.154  0.109   0.080
Counter set 0                  0.156  0.104   0.074
Counter set 1                  0.158  0.109   0.080
============================== ====== ======= ======

Hunt bank 1's port A has release B's two delay stages. Context bank 0 is
clocked 0.136 ns after the registers at the slow corner, and was 0.120 ns
after them at ``pfm`` already, while the clock tree stage reported a lead of
0.133 ns on placement parasitics. Its buffer's nets are short (48 um and
112 um), so the lag comes from the tap's branch. This run did not trace it
further.

Release B added 61 ``buf_2`` delay stages in 35 chains, each chain on one
capturing register or SRAM port, and the interval ECO added one more stage on
``port_rdata[1]``. A delayed sink's offset is its arrival less the mean of
the other clock sinks on the leaf net that feeds its chain, or less the
arrival at the chain's input where that leaf holds no other sink. The
following table gives the chains by length, with the range of their offsets
in ns.

====== ====== =============== =============== ===============
Stages Chains Slow            Typical         Fast
====== ====== =============== =============== ===============
1      11     0.096 to 0.114  0.060 to 0.071  0.042 to 0.047
2      24     0.193 to 0.223  0.121 to 0.137  0.083 to 0.092
3      1      0.305           0.189           0.129
====== ====== =============== =============== ===============

Release B also moved five launching flops one stage up the tree:
``u_hunt.bank_data[118]``, ``u_context.bank_data[83]``,
``u_context.slice_select[5]``, ``u_context.slice_select[24]`` and
``read_word[13]``. The database does not say which leaf a flop left, so the
report holds every register whose clock net also drives buffers that drive
registers, against the mean of the registers on the leaves below its net.
Eight more registers were placed so by the clock tree stage itself (they sit
there at ``pfm`` too). The five moved flops lead by 0.118 to 0.122 ns at the
slow corner and 0.052 to 0.054 ns at the fast one, and the eight others by
0.103 to 0.119 ns and 0.045 to 0.051 ns.

6. Why the tree is made of buf_16
=================================

The frozen flow's clock tree stage runs ``clock_tree_synthesis`` with the
buffer list ``buf_4 buf_8 buf_16``, root buffer ``buf_16``, sink clustering
of 8 sinks within 60 um, and a buffer every 100 um. The stage's log shows
how each setting came out::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0052] The following clock buffers will be used for CTS:
                        sg13g2_buf_4
                        sg13g2_buf_8
                        sg13g2_buf_16
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The root buffer is the one named. No leaf buffer is named, so the tool
infers one. It takes the smallest buffer whose output limit, derated by
``-sink_buffer_max_cap_derate`` (0.01 by default in this OpenROAD), exceeds
the capacitance of a wire as long as the core is wide (0.2 fF/um on the
flow's wire estimate over 1,921 um, or about 384 fF). The slow Liberty's
limits are 1.2, 2.4 and 4.8 pF for ``buf_4``, ``buf_8`` and ``buf_16``, so
the derated limits are 12, 24 and 48 fF and none passes. The tool then falls
back to the buffer with the largest limit, ``buf_16``. The wire segments of
the tree are characterized with one buffer, the one of the list with the
largest limit, so every repeater that the tool places along the tree is a
``buf_16`` as long as ``buf_16`` is in the list.

The distance between buffers sets how many repeaters there are::

    [INFO CTS-0020]  Wire segment unit: 18900  dbu (18 um).
    [INFO CTS-0021]  Distance between buffers: 2 units (100 um).

The clustering sets the number of leaves. The register net ``clk_regs`` had
2,880 sinks, which became 489 clusters, and the tool notes that a free
clustering might do better::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 60.0 um.
    [INFO CTS-0205] Better solution may be possible if either -sink_clustering_size, -sink_clustering_max_diameter, or both options are omitted to enable automatic clustering.
    [INFO CTS-0019]  Total number of sinks after clustering: 489.

The H-tree over those clusters has seven levels, and the repeaters every
100 um make a register's path 13 to 14 buffers deep. The tool then added
dummy loads to balance the branches and delay buffers to balance the two
clocks::

    [INFO CTS-0018]     Created 744 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 13.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 14.
    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0100]  Leaf buffers 469
    [INFO CTS-0207]  Dummy loads inserted 288
    [INFO CTS-0036]  inserted 21 delay buffers

The tree as built bears this out (section 4). Every leaf and trunk cell is a
``buf_16``, with an input of 15.9 fF against 3.5 fF for ``buf_4``, and the
leaves drive about 35 fF (6.6 clock pins of 2.7 fF and 79 um of wire) at
37 ps of slew. The trunk's repeaters drive one or two ``buf_16`` inputs each.
Much of the trunk's power goes into the inputs of the next ``buf_16``, and
much of each leaf's power into its own internal power.

A new implementation should build the tree with the following settings.

1. ``-sink_clustering_buffer sg13g2_buf_4`` names the leaf buffer. A leaf
   load of about 35 fF gives ``buf_4`` an output slew under 100 ps at the
   slow corner by the Liberty's tables, and the leaf alone carries half of
   the clock power.
2. ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}`` with ``-root_buf sg13g2_buf_16``
   keeps the one root cell strong and makes ``buf_8`` the repeater, since
   the repeater is always the list's strongest buffer. ``buf_8`` has half
   the input capacitance of ``buf_16`` and drives the trunk's 50 to 80 fF
   in 0.14 to 0.15 ns at the slow corner.
3. ``-distance_between_buffers`` should be raised to about 200 um. A
   ``buf_8`` then drives about 40 fF of wire and one 8 fF input, for about
   0.13 ns and 60 ps of slew at the slow corner by the Liberty's tables, and
   the long branches need about half as many repeaters.
4. The clustering of 8 sinks within 60 um can stay, since the SDC's fanout
   limit of 8 binds the clock nets too. The leaf count follows from it.

The smaller tree will be slower per stage and have fewer stages, so its
insertion delays will differ from ``pfm_interval``'s. That is acceptable for
a new implementation, whose views the chip balances again, but not for
release 1.2, which must keep them within 0.02 ns (section 7). The frozen flow
keeps its settings, since the released levels are built by it.

7. The clock tree check
=======================

``scripts/clock_tree_report.tcl`` measures one database with its extraction
at the slow, typical and fast corners in one mode. With a reference database
it measures that first in a second session of itself, prints every figure
before and after, and exits with status 1 where a clock's mean insertion
delay, a macro port's lead, a delayed sink's offset or an advanced
register's offset differs by more than 0.02 ns at the slow or the fast
corner. A move or port that only one side has fails too. Skew is printed but
not held. A report that cannot be made exits with status 2.

``tests/clock_tree_report_test.sh`` makes a copy of ``pfm_interval`` with
``clkbuf_1_1_0_clk_regs`` changed from ``buf_16`` to ``buf_4`` and the nets
untouched, so that the level's extraction still applies. The following table
gives its outcome in mode ``func``.

============================== ================== ====== =========================================
Database                       Reference          Status Figures beyond 0.02 ns
============================== ================== ====== =========================================
Copy with one buffer resized   ``pfm_interval``   1      34, among them the ``clk`` mean
                                                         (+0.073 ns at slow, +0.022 ns at fast)
``pfm_interval``               ``pfm_interval``   0      none
``pfm_eco``                    ``pfm``            1      85, among them the ``clk`` mean
                                                         (+0.075 ns at slow), 35 new chains, 5 new
                                                         advanced flops and hunt bank 1 port A
============================== ================== ====== =========================================

The last row compares release B with the frozen design, each on its own
views, and shows that the check finds every one of release B's moves.

8. Commands
===========

The figures of sections 3 to 5 were produced with run 33's build and sign-off
folders, the release B views of that build and the kit's SRAM views, at 2
threads, one OpenROAD session at a time::

    python3 scripts/power_breakdown.py SIGNOFF/pfm_interval/power/instances.tsv \
        --rtl BUILD/pfm/interval/source/rtl
    python3 scripts/power_breakdown.py SIGNOFF/pfm/power/instances.tsv
    python3 scripts/power_breakdown.py SIGNOFF/pfm_eco/power/instances.tsv
    THREADS=2 IN_DB=SIGNOFF/pfm_interval/layout/final.odb \
        SPEF_slow=... SPEF_typ=... SPEF_fast=... LIBS_slow=... LIBS_typ=... LIBS_fast=... \
        MODE=func MODE_SDC=constraints/func.sdc FIGURES=... REPORT=... \
        openroad -no_init -exit scripts/clock_tree_report.tcl
    (the same with MODE=shift, and for pfm_eco with REF_DB, REF_SPEF_* and
    REF_LIBS_* of pfm on the installed kit's views)
    LEVEL_DIR=SIGNOFF/pfm_interval RELEASE_B_LIB=BUILD/pfm/release_b/lib \
        tests/clock_tree_report_test.sh

The databases and extractions are sign-off's own exports of each level
(``layout/final.odb`` and ``parasitics``), since the flow's scratch folders
hold no typical-corner extraction.

9. Not done
===========

The clock tree stage was not run again with other settings, and no resize of
the tree was tried, so section 6's settings rest on the log, the Liberty and
the tree as built, not on a trial. The report was not run in mode ``shift``
on ``pfm`` and ``pfm_eco``. The cause of context bank 0's lag was not traced.
The clock-pin slew cap at the slow corner that release 1.2 needs was not
derived here.
