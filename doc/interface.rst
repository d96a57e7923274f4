==================================
Tulcea-PFM Interface Specification
==================================

1. Design
=========

Tulcea-PFM takes one 32-bit word per ``clk`` cycle from a demapper, passes it
on to the payload demultiplexer after exactly 6 cycles with an overhead mask
and a frame-start flag, and reports framing state and error counts of 64
channels through a register port on ``reg_clk``. This document gives what is
seen at the ports and registers. The framing and path-check rules behind the
mask, the status and the counters are in the Tulcea-PFM Specification and
Plan, sections 2 to 7.

The block exists in two revisions, which differ only in their registers and
in ``irq``. Revision 1.0 is the frozen design and its release B ECO (sign-off
levels ``pfm`` and ``pfm_eco``). Revision 1.1 (level ``pfm_interval``) adds an
interrupt at the end of every one-second interval, so that software reads the
held counters once a second without polling. The differences are given in the
following table, and every other statement holds for both.

=============================== ========================= =========================================
Item                            Revision 1.0              Revision 1.1
=============================== ========================= =========================================
ID                              0x5046_4D31               0x5046_4D32
0x003 and 0x006                 read 0, writes ignored    GLOBAL_EVENT and GLOBAL_ENABLE (5.6)
``irq``                         any IRQ_PENDING bit       any IRQ_PENDING bit, or INTERVAL and its
                                                          enable (5.5)
interrupt record                IRQ_PENDING               IRQ_PENDING and GLOBAL_EVENT
=============================== ========================= =========================================

2. Ports
========

All ports of ``pfm_top`` are listed in the following table. Inputs on ``clk``
and ``reg_clk`` are sampled on the rising edge, and outputs change after it.

================== ===== ===== =========== ==============================================
Port               Dir   Width Clock       Description
================== ===== ===== =========== ==============================================
``clk``            in    1                 core clock, 117.5 MHz (8.51 ns)
``rst_n``          in    1                 core reset, active low, asynchronous assert
``dm_data``        in    32    ``clk``     word, ``dm_data[31]`` received first
``dm_chan``        in    6     ``clk``     channel number of the word
``dm_valid``       in    1     ``clk``     word present
``sec_strobe``     in    1     ``clk``     one-second strobe, rising edges at least 4
                                           ``clk`` cycles apart
``pd_data``        out   32    ``clk``     ``dm_data`` delayed by 6 cycles
``pd_chan``        out   6     ``clk``     ``dm_chan`` delayed by 6 cycles
``pd_valid``       out   1     ``clk``     ``dm_valid`` delayed by 6 cycles
``pd_oh_mask``     out   32    ``clk``     bit k marks ``pd_data[k]`` as overhead
``pd_frame_start`` out   1     ``clk``     the word holds the first bit of a frame
``reg_clk``        in    1                 register-port clock, 62.5 MHz (16 ns),
                                           asynchronous to ``clk``
``reg_rst_n``      in    1                 register-port reset, active low,
                                           asynchronous assert
``rp_req``         in    1     ``reg_clk`` transfer request
``rp_write``       in    1     ``reg_clk`` 1 for a write, 0 for a read
``rp_addr``        in    12    ``reg_clk`` word address
``rp_wdata``       in    32    ``reg_clk`` write data
``rp_rdata``       out   32    ``reg_clk`` read data, 0 while ``rp_ack`` is low
``rp_ack``         out   1     ``reg_clk`` transfer acknowledge
``irq``            out   1     ``reg_clk`` interrupt, active-high level
``scan_en``        in    1                 scan shift enable, 0 in function
``test_mode``      in    1                 test mode, 0 in function
``scan_in``        in    8                 scan chain inputs
``scan_out``       out   8                 scan chain outputs
================== ===== ===== =========== ==============================================

The external timing budgets are given in the following table, relative to the
rising edge of the port's clock.

=========================== ===================================
Ports                       Budget outside the block
=========================== ===================================
``dm_*``                    input valid 3.8 ns after the edge
``sec_strobe``              input valid 4.7 ns after the edge
``pd_*``                    output needed 3.4 ns before the edge
``rp_req``, ``rp_write``,   input valid 8.0 ns after the edge
``rp_addr``, ``rp_wdata``
``rp_rdata``, ``rp_ack``    output needed 8.0 ns before the edge
``irq``                     output needed 4.7 ns before the edge
=========================== ===================================

3. Word stream
==============

A word sampled at the end of cycle t appears on ``pd_data``, ``pd_chan`` and
``pd_valid`` in cycle t+6. These three outputs are the inputs delayed by
exactly 6 cycles in every cycle, valid or not, including the cycles of
initialization, except around a core reset. They are 0 during the reset and
until the first word sampled after the release reaches them (section 6.1).
Element i (0 to 31) of a word is ``dm_data[31-i]``, and ``pd_oh_mask`` bit
``31-i`` marks element i, so mask bit k belongs to ``pd_data[k]``.
``pd_oh_mask`` and ``pd_frame_start`` are 0 whenever ``pd_valid`` is 0.

The mask and frame start of a valid word depend on its channel's mode and
state, as given in the following table.

=============================== ===================================================
Word                            ``pd_oh_mask`` and ``pd_frame_start``
=============================== ===================================================
DS3 channel in frame            the one overhead bit of the word, if any, and 1
                                when the word holds M-frame bit 0 (X1)
E3 channel in frame             every bit of the 7 overhead octets in the word,
                                and 1 when the word holds FA1 bit 0
any channel hunting, confirming 0 and 0
channel off                     0 and 0
channel at or above CHANNELS    0 and 0
core initializing               0 and 0
=============================== ===================================================

The word that takes a channel out of frame still carries its mask and frame
start, and the word that takes it into frame does not.

Any channel may follow any other, itself included, and idle cycles may fall
anywhere. The block sustains one word per cycle without stalls.

4. Register port
================

4.1 Handshake
-------------

The register port uses a four-phase handshake in ``reg_clk``. The steps are
given in the following table.

==== ======================================================================
Step Action
==== ======================================================================
1    The host raises ``rp_req`` with ``rp_write``, ``rp_addr`` and
     ``rp_wdata`` valid.
2    The block performs the access and raises ``rp_ack``. For a read,
     ``rp_rdata`` is valid with ``rp_ack`` and held while it is high.
     For a write, ``rp_rdata`` is 0.
3    The host drops ``rp_req``.
4    The block drops ``rp_ack``, and ``rp_rdata`` returns to 0.
==== ======================================================================

The host must keep ``rp_write``, ``rp_addr`` and ``rp_wdata`` unchanged while
``rp_req`` is high, and must not raise ``rp_req`` again before ``rp_ack`` is
low. The access is done in the ``clk`` domain through a level handshake with
two-flop synchronizers in each direction, so its time is not fixed. The host
waits for ``rp_ack`` without a timeout shorter than a core reset plus 512
``clk`` cycles (about 5 us at 117.5 MHz). The block acknowledges no transfer
while the register port is in reset or while the core is in reset or
initializing, except a response already taken by the port side (section
6.1), whose ``rp_ack`` can rise up to 2 ``reg_clk`` cycles after ``rst_n``
falls.

4.2 Addresses
-------------

Addresses are 12-bit word addresses to 32-bit registers. Unlisted addresses
read 0 and ignore writes, and writes to read-only registers are ignored. Both
are acknowledged like any other transfer. Channel registers of a channel at or
above CHANNELS read 0 and ignore writes. Reads never change any state.

5. Registers
============

5.1 Register map
----------------

The register map is given in the following table. Bits not listed read 0 and
ignore writes.

============== ================== ====== ============ =================================
Address        Name               Access Reset        Fields
============== ================== ====== ============ =================================
0x000          ID                 RO     0x5046_4D32  [31:0] identifier (1.0: 0x5046_4D31)
0x001          IRQ_ENABLE         RW     0x0          [3:0] enable of event bits 3 to 0
0x002          CHANNELS           RO     CHANNELS     [6:0] the CHANNELS parameter
0x003          GLOBAL_EVENT       W1C    0x0          [0] INTERVAL (1.1 only)
0x004          IRQ_PENDING_LO     RO     0x0          [31:0] channels 31 to 0
0x005          IRQ_PENDING_HI     RO     0x0          [31:0] channels 63 to 32
0x006          GLOBAL_ENABLE      RW     0x0          [0] enable of INTERVAL (1.1 only)
0x100 + c      CHAN_CONFIG        RW     0x0          [1:0] mode
0x200 + c      CHAN_STATUS        RO     0x0          [9:0] see 5.3
0x300 + c      CHAN_EVENT         W1C    0x0          [3:0] see 5.4
0x400 + 4c + k COUNTER            RO     0x0          [15:0] held counter k of channel c
============== ================== ====== ============ =================================

Here c is the channel (0 to 63) and k the counter index (0 to 3). With
CHANNELS at 64, CHANNELS reads 0x40.

5.2 CHAN_CONFIG
---------------

The mode field takes the values in the following table.

===== =========================================
Value Mode
===== =========================================
0     off, nothing monitored
1     DS3, M23
2     DS3, C-bit parity
3     E3, G.832
===== =========================================

5.3 CHAN_STATUS
---------------

The status fields are given in the following table. Status reflects the last
word of the channel that was processed, and is written when that word leaves
the WRITE stage (4 cycles after it was sampled). A channel that has had no
word since reset reads 0, and a channel set to off reads 0 from its next word
(section 7.5).

====== ============ ==============================================================
Bits   Field        Meaning
====== ============ ==============================================================
[0]    in frame     the channel is in frame
[1]    AIS          DS3: fewer than 8 payload bits of the last M-frame differed
                    from the AIS pattern. E3: fewer than 8 zeros in the last
                    block of 134 words
[2]    RDI          DS3: X1 and X2 both 0. E3: MA bit 0 of the latest frame
[3]    FEAC valid   C-bit only: the last FEAC code has been received 3 times
[9:4]  FEAC code    C-bit only: the code of the last FEAC codeword
====== ============ ==============================================================

5.4 CHAN_EVENT
--------------

Event bits 0 to 2 are set whenever a status write changes the field that
they watch, in either direction. Bit 3 is set only when FEAC valid rises,
that is when a code has been received three times without another code
between (Specification and Plan, section 4). FEAC valid falling sets
nothing, and neither does a change of the FEAC code field alone. A new code
restarts the repeat count and so clears FEAC valid first, which means that
every code that is validated sets bit 3 again. Each bit stays set until the
host writes 1 to it. The bits are given in the following table.

====== ========================================================================
Bit    Set when
====== ========================================================================
[0]    in frame changes
[1]    AIS changes
[2]    RDI changes
[3]    FEAC valid rises, that is a code is validated
====== ========================================================================

A write clears each event bit that is written as 1 and leaves the others.

5.5 Interrupt registers
-----------------------

Bit c of IRQ_PENDING_LO (channel c) and of IRQ_PENDING_HI (channel c+32) is 1
when CHAN_EVENT of channel c has a bit set that IRQ_ENABLE enables. ``irq`` is
1 when any bit of the two registers is 1, and in revision 1.1 also when
INTERVAL and GLOBAL_ENABLE bit 0 are both 1. It is registered in the ``clk``
domain one cycle after the event state changes, then passes a two-flop
synchronizer and an output register in ``reg_clk``. It therefore follows the
event state within one ``clk`` cycle and 3 ``reg_clk`` cycles (56.5 ns), and
one ``reg_clk`` cycle later when the first synchronizer stage resolves late.

5.6 Interval event
------------------

In revision 1.1, INTERVAL (GLOBAL_EVENT bit 0) is set in the ``clk`` cycle in
which the counter unit swaps its active and held sets, that is when the held
set starts to show the second just closed. A swap that is deferred past a
flush (Specification and Plan, section 6.3) sets INTERVAL when it is taken,
not at the strobe edge. Nothing else sets it. A swap taken while the core
still initializes after a core reset, as when ``sec_strobe`` is already high
when the reset ends, sets nothing, since no second has closed. INTERVAL stays
set until the host writes 1 to bit 0 of GLOBAL_EVENT.

GLOBAL_ENABLE bit 0 enables INTERVAL onto ``irq``. It does not affect whether
INTERVAL is set. The other bits of both registers read 0 and ignore writes,
so the register port still takes only ``rp_wdata[3:0]``.

A host that takes the interval interrupt reads the held counters, then writes
1 to GLOBAL_EVENT bit 0. Counters read before the next swap all belong to the
second that set INTERVAL.

5.7 Counters
------------

COUNTER reads the held set, which holds the counts of the last complete second
(between the last two rising edges of ``sec_strobe``). A channel that had no
flush in that second reads 0. Counters saturate at 65,535. The meaning of
counter k depends on the mode, as given in the following table.

=== ==================== ==================== ====================
k   M23                  C-bit                E3
=== ==================== ==================== ====================
0   F and M bit errors   F and M bit errors   errored FA
1   P parity errors      P parity errors      BIP-8 bit errors
2   0                    CP parity errors     errored EM octets
3   0                    FEBE events          REI
=== ==================== ==================== ====================

Errors are counted per frame and go into the second in which the frame's
counts are flushed, as the Specification and Plan states in section 6.3.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` must be low for at least 80 ns and at least 9 ``clk`` periods. It
clears the configuration (every channel off), IRQ_ENABLE, status, events and
counters, and in revision 1.1 GLOBAL_EVENT and GLOBAL_ENABLE, and drops the
words in the pipeline. ``pd_valid`` is 0 while the core is in
reset. The internal reset is released at the second ``clk`` edge after
``rst_n`` rises. Words are sampled from the first edge after the internal
release (the third after ``rst_n`` rises), and from then on the outputs again
follow the inputs 6 cycles later. For 512 ``clk`` cycles after the release
the block clears its memories. Words sampled at the first 511 edges after
the release pass with zero mask, and from the 512th edge on they are
monitored. The register port keeps running.

The outcome of register transfers around a core reset is given in the
following table.

======================================== ==============================================
Transfer                                 Outcome
======================================== ==============================================
started while the core is in reset or    waits, and is performed once the core is
initializing                             ready, on the cleared state
caught by the reset before its response  abandoned and performed again once the core is
reached the port side                    ready. A write takes effect on the cleared
                                         state, whether or not it had executed before
response already taken by the port side  completes normally. A read returns the value
                                         before the reset, and the effect of a write is
                                         then cleared by the reset
first transfer after the reset ends      performed once the 512-cycle sweep is done and
                                         core ready has reached the port side, at most
                                         3 ``reg_clk`` cycles later
======================================== ==============================================

6.2 Port reset
--------------

``reg_rst_n`` must be low for at least 80 ns and at least 9 ``clk`` periods,
so that an access that the reset abandons has ended in the core before the
port can raise the next request. While it is low, ``rp_ack``, ``rp_rdata``
and ``irq`` are 0 and no transfer is acknowledged. Monitoring, configuration,
status, events and counters go on unchanged.

The outcome of register transfers around a port reset is given in the
following table.

======================================== ==============================================
Transfer                                 Outcome
======================================== ==============================================
in flight when the port reset asserts    the port side is abandoned. If the core side
                                         had started the access, it completes, so a
                                         write takes effect
``rp_req`` still high after the release  the transfer is started again, so it may
                                         execute twice
first transfer after the reset ends      ``rp_req`` is sampled from the first
                                         ``reg_clk`` edge after the internal release
                                         (two edges after ``reg_rst_n`` rises), and the
                                         transfer starts once the core has dropped the
                                         acknowledge of an abandoned transfer
======================================== ==============================================

A transfer that executes twice is harmless for reads, CHAN_CONFIG,
IRQ_ENABLE and GLOBAL_ENABLE. A CHAN_EVENT or GLOBAL_EVENT write that executes
twice can clear an event that was set between the two executions, INTERVAL
included. After a port reset, software should read CHAN_STATUS of the
channels it watches rather than rely on CHAN_EVENT, and should take a second
as closed when the held counters change rather than rely on INTERVAL. ``irq``
returns within 3 ``reg_clk`` cycles after the internal release.

6.3 Both resets
---------------

When both resets are asserted, the port acknowledges nothing until both are
released and the core has finished initializing. No value that one side
samples from the other is corrupted by either reset, because the address,
write flag, write data and read data that cross are held in flops without
reset and are loaded only when the other side has finished with them.

7. Requests that meet
=====================

7.1 Counter reads at the strobe
-------------------------------

A counter read returns one whole 16-bit count of one second. A read near the
swap returns the count of either the second before the swap or the second
after it, never a mix, and never the new held set without a flush that
straddled the swap. The four counters of a channel are four separate reads,
so a strobe between them can give counters of two different seconds. Software
that needs the four of one second should read them soon after the strobe,
well within the second.

7.2 Status and event reads
--------------------------

A CHAN_STATUS or CHAN_EVENT read returns the state after some word of the
channel that left WRITE before the read was performed in the core. Against
words still in the pipeline, the order is free.

7.3 Event clear against a new event
-----------------------------------

When a CHAN_EVENT write clears a bit in the same ``clk`` cycle as a status
write sets it, the new event wins and the bit stays set. Otherwise the write
clears exactly the bits written as 1. In revision 1.1 the same holds for
GLOBAL_EVENT: a write of 1 to INTERVAL in the cycle of a swap leaves INTERVAL
set.

7.4 Interrupt
-------------

An IRQ_ENABLE write and an event in the same cycle need no order, because
``irq`` is the OR of the current enables and events. ``irq`` lags the core
state by up to one ``clk`` cycle and 3 ``reg_clk`` cycles (section 5.5), so it
can still be high when ``rp_ack``
of the write that cleared the last enabled event rises. Software should take
the interrupt record as the truth and ``irq`` as a prompt to read it. The
record is IRQ_PENDING in revision 1.0, and IRQ_PENDING with GLOBAL_EVENT and
GLOBAL_ENABLE in revision 1.1: ``irq`` settles to 1 exactly when a pending bit
is 1 or INTERVAL and its enable are both 1. A GLOBAL_ENABLE write and a swap
in the same cycle need no order either.

7.5 Reconfiguration of a channel in traffic
-------------------------------------------

A CHAN_CONFIG write takes effect for the words of the channel that enter the
ADDR stage after the write is performed in the core. Words already past ADDR
finish in the old mode. The first word in the new mode starts from the reset
context, out of frame, hunting, with clear accumulators and no carried E3
bits, so no false mask, frame start, alarm or count is produced. Errors of
the old mode that were not yet flushed are dropped. Counts already flushed
stay in the counter sets, so the second in which the mode changes holds
counts of both modes. Status and events show the change at the first word of
the channel in the new mode, and a channel set to off reads status 0 from its
next word. Writing the mode that is already set has no effect. A change that
is written back before the channel's next word enters ADDR has no effect. A
DS3 channel that is hunting keeps its hunt states across a change between M23
and C-bit, which can only shorten its reframe.

7.6 Channels at or above CHANNELS
---------------------------------

When CHANNELS is below 64, a word tagged with a channel at or above CHANNELS
passes with zero mask and frame start 0 and changes no state, counter,
status, event or word phase. Register addresses of those channels read 0 and
ignore writes. With CHANNELS at 64 every channel number is in range.
