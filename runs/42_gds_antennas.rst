==================================================
Run 42: antenna ratios of the SRAM nets in the GDS
==================================================

1. Outcome
==========

Run 42 built level ``pfm`` of commit 44b022e from a clean clone with
``make gds`` at 7 threads, and ran the project's new antenna check on its
GDS with the check's own files from commit 50b2ddf::

    make gds_antennas

The check took 14 minutes and failed on one net into an SRAM, so this GDS is
the bad input on which the check is seen to fail.

2. Cause
========

Sign-off's antenna check passed run 41's build of the same sources. It sees
an SRAM only through its LEF, and ``check_antennas``
counts neither the wire nor the gates inside the macro, whose own ratio at an
input reaches 82 against the limit of 200 (``ANTENNAMAXAREACAR`` of
``A_ADDR[7]`` in the two-port LEFs). The kit's deck, not run here, counts
a net as protected by any diffusion on it, even a driver that only a higher
metal joins. The copy of the deck that the check writes counts a driver or diode
only from the metal that joins it, and reads the SRAMs from the GDS::

    gds_antennas: build/pfm/final.gds
    gds_antennas: stands Ant.b_Metal3     210.6 against 200, 5 rules, 2 gates, first at (189.89,641.915;...)
    gds_antennas: FAIL   Ant.b_Metal4     260.6 against 200, 5 rules, 2 gates, first at (1591.76,658.26;...)
    gds_antennas: 2 nets marked, 1 over 1.10 times the limit, 1 within it

The failing net's gates lie inside context bank 0. In the routed database
that net is ``net29829``, from the ``buf_8`` ``wire29837`` to
``u_context_bank0.u_macro/A_ADDR[5]``, routed on Metal1 to Metal5: its pin
side reaches the driver only through Metal5, so at Metal4 the macro's gates
carry its own wire and the route's Metal2 to Metal4 alone. The net within the
allowance has its gates inside hunt bank 2. Its name was not traced.

3. Fix
======

Every SRAM input that logic drives now has an ``sg13g2_antennanp`` within
40 um of its pin, and every gate that an SRAM output drives has one within
40 um of its input (commit 50b2ddf, doc/plan.rst section 9.9). Tied inputs
have their tie cell within that distance. On this run's placed database the
step added 984 diodes for 3,149 pins and loads, and legalization left them
at a median of 14.5 um and at most 35.4 um from their pins (a trial in a
scratch session, not a stage of the flow). Run 43 is the clean build with the
diodes.

4. Not checked
==============

The check ran on level ``pfm`` only; the other three levels of commit
44b022e were not built in this run.
