=====================================================
Run 31: both levels from a clean clone, release 1.0
=====================================================

1. Outcome
==========

Run 31 is ``make -j2 -k signoff`` in a clean clone of the repository, at 7
threads, building the frozen design and its release B ECO and judging both
levels in one run. The clone started at commit 77febc4 and was advanced to
commit e264baf while its frozen stages ran, before any ECO stage had started.
No input of a frozen stage differs between the two commits, so make rebuilt
none of them; the ECO stages, the GDS and the views ran on commit e264baf.
Both levels gave SIGNOFF PASS in that run, the own checks passed on both, and
``signoff run --release`` then passed on both levels (section 5).

The following table gives each level's sign-off figures.

=============================== ================== ==================
Figure                          ``pfm``            ``pfm_eco``
=============================== ================== ==================
Kit views                       installed          release B
Setup, slow corner              +0.043 ns          +0.046 ns
Hold, fast corner               +0.043 ns          +0.053 ns
Placed cells (sign-off)         35,327             35,466
Cell area                       572,080 um2        574,163 um2
Power, typical corner           74.7 mW            75.5 mW
Static IR drop                  0.67 mV            0.68 mV
Throughput, latency             3,760.3 Mb/s, 6    3,760.3 Mb/s, 6
DRC, LVS                        clean              clean
=============================== ================== ==================

2. Frozen design
================

The frozen stages repeated run 27a's up to the detailed route: -0.103 ns
after the tree, -0.030 ns and -0.060 ns of hold extracted after the
detailed route. The first timing ECO round read +0.043 ns of setup and
+0.044 ns of hold, where runs 27a and 27b read +0.010 and +0.048 ns, and the
second round had nothing to repair::

    eco_repair: 0 slew and 0 capacitance misses, setup 0.043 ns, hold 0.044 ns
    eco_repair: nothing to repair

3. Release B trial and ECO
==========================

The trial timed the routed frozen database on release B's views:

::

    slow  max   WNS   -0.234 ns  TNS    -4.423 ns     38 failing endpoints
            update_loop             13 endpoints, worst   -0.234 ns at pointer_source[12]$_DFF_PN0_/D
            register_read           15 endpoints, worst   -0.217 ns at port_rdata[26]$_SDFF_PP0_/D
            other                    8 endpoints, worst   -0.206 ns at u_regs.channel_event[199]$_DFF_PN0_/D
            hunt_sram_input          1 endpoints, worst   -0.165 ns at u_hunt_bank1.u_macro/A_ADDR[1]
            status_path              1 endpoints, worst   -0.086 ns at status_value[1]$_DFF_PN0_/D
    fast  min   WNS    0.038 ns  TNS     0.000 ns      0 failing endpoints
    slow  SRAM output u_hunt_bank0.u_macro/A_DOUT[13]            58.6 fF

The ECO's rounds are given in the following table, with the flow's
extraction after each round's reroute and antenna repair.

============== ======================================== ========== ========== ==========
Round          Moves                                    Setup      TNS        Hold
============== ======================================== ========== ========== ==========
trial          none                                     -0.234     -4.423     +0.038
eco_release_b  64 clock delay buffers on 36 endpoints,  -0.038     -0.062     +0.005
               4 READ flops advanced, 1 SRAM output
               buffered, 99 cells added, 40 resized
eco_repair     1 flop advanced, 3 SRAM inputs           +0.046     0.000      +0.048
               buffered, 32 cells added
eco_repair_2   nothing to repair                        +0.046     0.000      +0.048
============== ======================================== ========== ========== ==========

After the first round's clock delay, and before its repair, the resizer's
estimate read -3.167 ns, and the extraction after the round's reroute read
-0.038 ns. That estimate is not a layout figure, and its cause was not
looked for. The ECO's own checks on the two databases of this build:

::

    eco_changes: added        139  (ANTENNA_89, ANTENNA_90, ANTENNA_91, ...)
    eco_changes: removed        0
    eco_changes: resized       40  (_23156_, _23202_, _24391_, ...)
    eco_changes: moved         14  (_23156_, _24424_, _30566_, ...)
    eco_changes: changed      179 of 35336 frozen instances, 0.51% (limit 15.00%)
    withdrawn_cells: PASS
    frozen_geometry: PASS (0 differences)

4. Own checks
=============

On each level's routed database the floorplan check, the clock-gate check,
the scan shift through all eight chains (465, six of 466, and 64 flops) and
the four-state run passed::

    check_floorplan: PASS (0 failures)
    clock_gates: PASS 17 clock gates, 15 on clk, 2 on reg_clk, buffers only
    scan_shift: PASS all 8 chains shift
    four_state: PASS 1540 samples, no X or Z after 1000 cycles

5. Sign-off runs
================

``make signoff`` ran each level's whole sign-off run in the clone, where the
lock check does not apply, since the clone has no specification folder
beside it. Level ``pfm_eco`` had no recorded figures, so they were written
from this build in a run of its own with ``--record``, limited to the checks
that give the recorded figures, and copied into the clone before make's
``pfm_eco`` run reached its record check. The release run of ``pfm``
compared its figures with run 27a's record, and ``pfm``'s record was then
renewed from this build alike. Both release runs were started from the
project's working copy at commit e264baf on the build folder of run 31, so
that the lock was compared too.

===================== ==================================== ====================================
Run                   ``pfm``                              ``pfm_eco``
===================== ==================================== ====================================
``make signoff``      SIGNOFF PASS, 29 checks              SIGNOFF PASS, 30 checks
``--record``          12 checks, figures recorded          12 checks, figures recorded
``--release``         SIGNOFF PASS, 30 checks              SIGNOFF PASS, 31 checks
===================== ==================================== ====================================

6. Not done
===========

The ECO ran once, on this build's frozen database, and its figures depend on
the thread count through the detailed router (run 30). Repeatability of the
ECO between two clean builds was not measured. The resizer's estimate of
-3.167 ns after the first clock delay (section 3) was not explained.
