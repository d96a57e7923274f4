==========================================================
Tulcea-PFM Frame and Path Monitor: Specification and Plan
==========================================================

1. Design
=========

Tulcea-PFM monitors 64 DS3 and E3 tributaries that a demapper delivers as one
32-bit word per cycle, each word tagged with a 6-bit channel number. It frames
every channel, checks its path overhead, counts errors per second and reports
through a register port. Every word leaves unchanged after exactly 6 cycles,
together with a 32-bit overhead mask and a frame-start flag. The monitor never
alters the data.

Each channel is configured as M23 DS3, C-bit parity DS3, G.832 E3 or off. The
DS3 formats follow the DS3 section of ANSI T1.107 (Digital Hierarchy Formats
Specifications), and the E3 format follows ITU-T G.832 clause 2.1
(frame structure at 34 368 kbit/s).

The block is one level, ``pfm`` (top module ``pfm_top``), closed flat in IHP
SG13G2 at 117.5 MHz. A framer carries three instances, one for each group of 64
tributaries of its OC-192/STM-64 line. The sizing parameter ``CHANNELS`` in
``pfm_pkg`` is planned at 64 and may be set from 48 to 64 after the first
synthesis, to come nearest 30,000 placed instances. The nine macros do not
change with it.

One word per cycle is 32 bits in 8.51 ns, or 3,760.28 Mbit/s, against
64 x 44.736 = 2,863.1 Mbit/s for 64 DS3 tributaries.

2. Word stream and pipeline
===========================

2.1 Bit order and word classes
------------------------------

Element i (0 to 31) of a word is ``dm_data[31-i]``, so element 0 is the earliest
bit on the line. Bit ``31-i`` of ``pd_oh_mask`` marks element i as overhead,
which means that mask bit k marks ``pd_data[k]``.

The channel number and the channel's configured mode decide how a word is
handled. The classes are listed in the following table.

=============================== ============================================================
Word                            Handling
=============================== ============================================================
``dm_valid`` low                passes, with zero mask and frame start, and touches nothing
channel at or above CHANNELS    passes with zero mask, writes nothing, advances nothing
block initializing              passes with zero mask and writes nothing
mode off                        zero mask, writes the reset context of mode off and a reset
                                hunt window, and advances the word phase
M23, C-bit or E3                monitored as described in sections 3 to 5
=============================== ============================================================

``pd_data``, ``pd_chan`` and ``pd_valid`` are the inputs delayed by exactly 6
cycles in every cycle, valid or not. ``pd_oh_mask`` and ``pd_frame_start`` are 0
whenever ``pd_valid`` is 0.

2.2 Word phase
--------------

Each channel has a word phase s, which is even and runs from 0 to 168. It is
kept as s/2 (7 bits) in flops in ``pfm_ingress``. A word of channel c uses
s = phase[c], after which phase[c] becomes (s + 32) mod 170. The DS3 bit phase
of element i is (s + i) mod 170. All phases are 0 after reset.

2.3 Pipeline stages
-------------------

A word sampled at the end of cycle t is in ADDR in cycle t+1 and leaves on
``pd_*`` in cycle t+6. The six register stages are given in the following
table.

====== ======== ======================================================================
Stage  Cycle    Work
====== ======== ======================================================================
IN     t        input flops, with ``sec_strobe``
ADDR   t+1      word-phase lookup and increment, mode lookup, hunt and context read
                addresses to the macros
READ   t+2      macro outputs into flops with no logic between, channel compares
                against the three words ahead, registered as forwarding selects
UPDATE t+3      forwarding merge, hunt window alignment and update, candidate
                select, E3 search, tracker, path checks, mask, flush accept
WRITE  t+4      inverse alignment, bit-masked hunt write, context write, status update
OUT    t+5      output registers, ``pd_*`` valid in cycle t+6
====== ======== ======================================================================

2.4 Forwarding and the hunt window
----------------------------------

The context of a channel (96 bits, ``pfm_pkg::context_t``) is read at the edge
that ends ADDR and written at the edge that ends WRITE. A word of the same
channel that follows d cycles later reads at the edge ending t+d+1, and sees
the write only when t+d+1 > t+4. The context read is therefore stale for the
words that follow 1, 2 and 3 cycles later. At d = 3 the read and the write fall
on one edge, which the two-port macro does not resolve.

UPDATE therefore takes the newest of three forwarding registers (ages 1, 2 and
3) whose channel matches the word's own. The matches are computed in READ
against the words then in UPDATE, WRITE and OUT, and registered at its end. The forwarding registers hold the context exactly as it is
written, including the mode and the cleared accumulators of an accepted flush.
A context whose mode differs from the mode configured for the word (read in
ADDR) is replaced by the reset context of the configured mode before use. The
reset context of mode m is all zero except for the mode field, which means
state HUNT and hunt pointer 0.

The hunt memory needs no forwarding. Successive words of a channel cover phases
s, s+32, s+64, s+96, s+128 and s+160 (mod 170), so the sixth word is the first
whose window overlaps that of the first, and it follows at least 5 cycles
later, after the write has landed. The three words that can read stale data
cover other phases, and every write is bit-masked to the 96 bits of its own
window, so words that share a macro row do not disturb each other.

3. DS3 framing
==============

3.1 M-frame
-----------

The DS3 M-frame has 4,760 bits in 7 subframes of 680 bits, each made of 8
blocks of 85 bits. The first bit of each block is an overhead bit and the other
84 are payload. Bits are numbered q = 0 to 4759 from the start of the M-frame,
subframes n = 1 to 7 as in ANSI T1.107, and blocks k = 0 to 7 within a
subframe, so that bit q is overhead when q mod 85 = 0, with
n = (q div 680) + 1 and k = (q mod 680) div 85.

The overhead bits are listed in the following table. C(n,j) is the j-th C-bit
of subframe n.

============ =============================== =============================================
Block k      Bit q                           Overhead bit
============ =============================== =============================================
0            680(n-1)                        X1 (n = 1), X2 (2), P1 (3), P2 (4),
                                             M1 = 0 (5), M2 = 1 (6), M3 = 0 (7)
1, 3, 5, 7   680(n-1) + 85, 255, 425, 595    F1 = 1, F2 = 0, F3 = 0, F4 = 1
2, 4, 6      680(n-1) + 170, 340, 510        C(n,1), C(n,2), C(n,3)
============ =============================== =============================================

The bits used by the checks are therefore X1 = 0, X2 = 680, P1 = 1360,
P2 = 2040, M1 = 2720, M2 = 3400, M3 = 4080, the FEAC bit C(1,3) = 510, the CP
bits C(3,1..3) = 1530, 1700 and 1870, and the FEBE bits C(4,1..3) = 2210, 2380
and 2550. A word holds at most one overhead bit.

3.2 Hunt memory
---------------

The hunt engine keeps a 3-bit state for every one of the 170 phases of every
channel, 510 bits per channel, with phase p at bits 3p to 3p+2 (bit 3p is the
LSB of the state). Chunk j (0 to 15) is bits 32j to 32j+31 and is stored in
bank j mod 4 at row j div 4, at macro address {channel[5:0], row[2:0]}. Bits
510 and 511 and rows 4 to 7 of each channel are unused.

The window of a word at phase s is the 32 phases (s+i) mod 170 for i = 0 to 31,
that is bits 3((s+i) mod 170) to 3((s+i) mod 170)+2. For s = 140 to 168 it
wraps from phase 169 to phase 0 and skips bits 510 and 511. The window always
lies in four consecutive chunks (mod 16), one in each bank, so one read of each
bank fetches it. The aligner, the inverse aligner and the write mask all
follow the phase formula and never the plain bit offset 3s.

DS3 channels in HUNT or CONFIRM write the updated states back. DS3 channels in
frame, E3 channels and channels that are off write the reset state (all zeros)
into their window, so a channel that loses frame starts its hunt clean.

3.3 Per-phase automaton
-----------------------

Every bit of a word is an F-bit candidate for its own phase. The state n of the
phase moves on the bit value b as given in the following table, which is KMP
matching of the periodic pattern 1, 0, 0, 1 anchored at F1.

=== ========================== ======= =======
n   Meaning                    b = 0   b = 1
=== ========================== ======= =======
0   nothing matched            0       1
1   matched 1                  2       1
2   matched 1 0                3       1
3   matched 1 0 0              0       4
4   locked, last bit was F4    2       5
5   locked, last bit was F1    6       1
6   locked, last bit was F2    7       1
7   locked, last bit was F3    0       4
=== ========================== ======= =======

A phase is qualified when its new state is 4 or more. The F position of a
qualified phase follows from the new state: 5 means that the bit just seen was
F1, 6 means F2, 7 means F3 and 4 means F4. From state 0 the true F phase is
qualified after 4 to 7 of its bits (4 when the first bit seen is F1, 7 when it
is F2).

3.4 Candidate selection and the hunt pointer
--------------------------------------------

A DS3 channel in HUNT keeps a hunt pointer h (phase 0 to 169) in its context.
In UPDATE the word computes j0 = (h - s) mod 170. When j0 < 32, the candidate
is the first element i >= j0 whose phase is qualified, and its F position comes
from the new state. When no such element exists, h becomes (s + 32) mod 170,
the first phase of the channel's next word. When j0 >= 32 the word leaves h
as it is.

The pointer therefore sweeps the phases in order, 32 phases per word while
nothing is qualified. When a candidate is rejected, h becomes (candidate
phase + 1) mod 170, and the sweep resumes after it. Every qualified phase is
therefore tried in turn, and no phase can hide the true F phase by always
coming first. On loss of frame, h becomes the phase s of the word that lost
it.

A payload that repeats FF 00 00 FF makes every payload phase read a rotation
of 1, 0, 0, 1, so the sweep confirms each phase that it reaches for 10 M bits
before it rejects it. The reference model frames such a channel with its F
phase at 37 in about 4,300 words of that channel, and with its F phase at 1,
3 or 169 in about 34,900 words (about 25 ms). The channel does frame, but
slowly, and ``+test=repeat_payload`` covers the F phase of 37 only.

3.5 M-bit confirmation
----------------------

The context field ``pos`` always holds the position of element 0 of the
channel's next word. A word uses ``pos`` as the position of its own element 0
and writes back ``pos`` + 32, modulo the period of its state.

On a candidate at element i with F position f (0 to 3 for F1 to F4), element i
is at subframe offset 85 + 170f, so element 0 is at
off0 = (85 + 170f - i) mod 680, and the context takes ``pos`` = (off0 + 32)
mod 680. The candidate phase goes into the hunt-pointer field, the M history
and its count are cleared, and the channel enters CONFIRM (M-search).

In CONFIRM, ``pos`` is the subframe offset (0 to 679) of element 0. The
overhead bit of the word, if any, is element o with (``pos`` + o) mod 85 = 0,
in block k = ((``pos`` + o) mod 680) div 85.

* For odd k it is an F bit. A wrong value rejects the candidate.
* For k = 0 the bit is shifted into the 3-bit M history (newest in bit 0) and
  counted. When the history reads 010 and at least three bits have been
  counted since CONFIRM began, element o is taken as M3, element 0 is at
  M-frame bit (4080 - o) mod 4760, the context takes ``pos`` = that value
  plus 32, mod 4760, and the channel is in frame. Otherwise, when the count
  reaches 10, the candidate is rejected.

The rejecting word selects no new candidate, and the channel's next word hunts
from h.

The count condition is needed because the history starts at 000. Without it
the first two M-candidate bits alone could read 010. A true F phase that
enters CONFIRM just before X2 with X2 = 1 and P1 = 0, or just before P2 with
P2 = 1, would then take P1 or M1 for M3 and lock four or two subframes off.
With the condition, three consecutive M-candidate bits of a valid M-frame,
in which X1 = X2 and P1 = P2, read 010 only at M1, M2 and M3.

The mask is 0 in HUNT and CONFIRM.

3.6 In frame, out of frame
--------------------------

In frame, ``pos`` is the M-frame bit of element 0 and advances by 32 mod 4760.
The overhead bit of the word, if any, is marked in the mask. Frame start is 1
when the word holds M-frame bit 0 (X1).

Every wrong F or M bit adds 1 to counter 0. The channel goes out of frame when
either of these criteria is met:

* 3 or more of the last 8 F bits are wrong (8-bit history),
* 2 of the last 4 M-frames had an M-bit error, judged at M3, where an M-frame
  has an M-bit error when any of M1, M2 and M3 is wrong.

Going into frame clears both histories, the path-check state and the AIS,
RDI and FEAC status.

The word that detects out of frame still carries its mask and frame start,
because it was in frame when it arrived. The channel's next word is in HUNT
with h = s of the detecting word. Loss of frame clears the RDI, AIS and FEAC
status. Accumulated errors are kept and flushed (section 6.1).

3.7 Reframe time on random payload
----------------------------------

The time to frame on random payload was measured on the reference model in
run 40. It is counted in line bits (44.736 Mbit/s, so 1,000 bits is 22.4 us)
from the channel's first word in HUNT to the word that takes it into frame at
the true alignment, false locks included. Each of four runs, two in M23 and
two in C-bit mode, made 250 hunts from the reset context and 1,000 reframes
after a loss of frame forced by three wrong F bits after 150 to 450 words in
frame. The results are given in the following table as the range over the
four runs.

=================== ================ ================= ========= ==============
Hunt                Mean (bits)      95% within (bits) Longest   Rejected
                                                       (bits)    candidates
=================== ================ ================= ========= ==============
from reset context  9,204 to 9,754   15,552 to 16,544  28,576    9.8 to 10.8
after loss of frame 12,787 to 13,129 17,920 to 17,952  32,224    16.5 to 17.2
=================== ================ ================= ========= ==============

The true F phase is qualified after 4 to 7 of its F bits (680 to 1,190 bits),
and its candidate locks at the first M3 that is at least its third
M-candidate bit, at most 8 M-candidate bits after its first. The rest is the
false candidates that the sweep meets first. The difference between the two
rows, about 3,450 bits for 6.6 more rejected candidates, puts the cost of one
at about 520 bits. After loss of frame all phase states are 0, because the
in-frame words wrote the reset state, and the pointer starts at the phase s of
the detecting word, at most 31 phases before the true F phase. The sweep
passes the true phase before it is qualified, so it meets the false
candidates of nearly the whole circle, where a hunt from the reset context
meets those of half of it on average.

False locks were 23 of the 5,023 locks of the four runs (0.005 per lock). The
true phase of a valid signal locks only at M3 (section 3.5), so a false lock
is a payload phase that passed every F bit up to its third M-candidate bit
and then read 010. An errored X or P bit during CONFIRM can still give a
false 010. Each false lock of run 40 was taken out of frame again within 416
to 2,464 bits, which is before any M3 is judged, so by the F-bit criterion,
and the hunt started over. While it lasts, the channel reports in frame,
marks a wrong mask or frame start, and counts the errors that the wrong
alignment produces.

4. DS3 path checks
==================

The path checks run only while the channel is in frame. The checks start with
the word after the one that takes the channel into frame. Each check is listed
with the overhead bits that it reads.

P parity
   The parity of an M-frame is the XOR of its 4,704 payload bits. The word that
   holds bit 4759 processes it, stores the parity of the finished M-frame as
   "previous" with a valid flag, and restarts the accumulator with the payload
   bits of the next M-frame in the same word. P1 and P2 are compared with the
   previous parity, and when either differs counter 1 is incremented once,
   judged at P2. Nothing is checked while the previous parity is not valid.
   The M-frame in which the channel goes into frame is incomplete, so its
   parity is discarded. The previous parity becomes valid at the end of the
   first complete M-frame, and the P and CP checks start in the M-frame after
   it.

CP parity (C-bit mode)
   C(3,1), C(3,2) and C(3,3) are compared with the previous parity. When any of
   them differs, counter 2 is incremented once, judged at C(3,3).

FEBE (C-bit mode)
   When C(4,1), C(4,2) and C(4,3) are not all 1, counter 3 is incremented once,
   at C(4,3).

X-bit RDI
   RDI status is 1 when X1 and X2 are both 0. It is updated at X2.

AIS
   Payload bit j places after an overhead bit (j = 1 to 84) is compared with
   the AIS pattern, which is 1 for odd j and 0 for even j. The differing bits
   are counted in a 4-bit saturating counter. At the end of the M-frame AIS
   status becomes 1 when the count is below 8, and the count restarts.

FEAC (C-bit mode)
   The C(1,3) bits are shifted into a 15-bit register. With the incoming bit
   they form S[15:0], S[15] oldest. A codeword is S[15:8] = 8'hFF,
   S[7] = 0 and S[0] = 0, with code S[6:1] (S[6] received first). On a
   codeword, when the code equals the last code the repeat count becomes
   min(count + 1, 3), otherwise the code becomes the last code with a count
   of 1. FEAC valid is 1 when the count is 3, and the status code field holds
   the last code. Loss of frame clears FEAC valid, the count and the code.
   An idle counter counts C(1,3) bits since the last codeword and saturates
   at 32. When it reaches 32, FEAC valid and the count clear. A code is
   therefore valid after three codewords without another code between them,
   that is after 48 M-frames (5.1 ms).

In M23 mode counters 2 and 3 stay 0 and the FEAC status is 0.

5. E3 framing and path checks
=============================

5.1 Frame
---------

The G.832 frame at 34 368 kbit/s has 537 octets (4,296 bits, 125 us). Octet n,
bit b (b = 0 first, the MSB) is frame bit 8n + b. The overhead octets are given
in the following table.

======== ======= ============ =======================================
Octet    Bits    Name         Use in the monitor
======== ======= ============ =======================================
0        0-7     FA1 (0xF6)   frame alignment
1        8-15    FA2 (0x28)   frame alignment
60       480     EM           BIP-8 of the previous frame
120      960     TR           trail trace, marked only
180      1440    MA           bit 0 RDI, bit 1 REI
240      1920    NR           marked only
300      2400    GC           marked only
======== ======= ============ =======================================

In frame, the mask marks all 56 bits of these 7 octets. Frame start is 1 when
the word holds frame bit 0.

5.2 FA1/FA2 search
------------------

The aligner (``pfm_e3_align``) looks at 47 bits: the 15 elements carried from
the channel's previous word (oldest first, held in the context) followed by the
32 elements of the word. Match[i] is 1 when the 16 bits ending at element i
equal 0xF628, first bit the MSB. Every E3 word updates the carried bits, in
every state. After reset or a mode change the carried bits are 0.

5.3 States
----------

In HUNT the candidate is the lowest i with match[i]. Element i is then frame
bit 15, so element 0 is frame bit (15 - i) mod 4296, the context takes ``pos``
= that value plus 32, mod 4296, and the channel enters CONFIRM. At the word
that holds frame bit 15 one frame later, a match at that element takes the
channel into frame, otherwise back to HUNT, and the search resumes with the
next word. The mask is 0 in HUNT and CONFIRM.

In frame, the FA is checked at the word that holds frame bit 15. An errored FA
adds 1 to counter 0. Four errored FAs in a row take the channel out of frame
(back to HUNT), and a correct FA clears the run. RDI status clears on loss of
frame. The word that detects it still carries its mask and frame start.

After an FA loss of frame the channel returns to frame 2 frames (0.25 ms)
after the word that detects the loss, because the true FA lies a whole frame
after that word and is confirmed one frame later. A false FA1/FA2 pattern in
the payload, found first, costs one frame more. In run 40 on the reference
model, 151 of 2,000 reframes on random payload took one or two frames more,
each after a rejected candidate, for a mean of 2.08 frames. Hunts from the
reset context took 1.52 frames on average.

5.4 Path checks
---------------

The path checks run while the channel is in frame, except for AIS.

BIP-8
   Every frame bit x, overhead included, goes into BIP bit x mod 8. At the end
   of the frame (the word that holds bit 4295) the accumulator becomes
   "previous" with a valid flag and restarts. EM bit b is compared with
   previous BIP bit b while the previous value is valid. As for DS3 parity,
   the incomplete frame in which the channel goes into frame is discarded, so
   the check starts in the second complete frame. Counter 1 adds the
   number of differing bits and counter 2 adds 1 for each frame whose EM has
   any differing bit, judged at the word that holds the last EM bit.

RDI and REI
   MA bit 0 is RDI and MA bit 1 is REI. RDI status is MA bit 0 of the latest
   frame. Every frame with REI = 1 adds 1 to counter 3.

AIS
   In every state, zeros are counted over blocks of 134 words of the channel
   (4-bit saturating count, 8-bit word count). At the end of a block AIS
   status becomes 1 when fewer than 8 zeros were seen.

6. Counters and the one-second strobe
=====================================

6.1 Accumulators and flushes
----------------------------

Errors first accumulate in the context, in acc0 (6 bits), acc1 (4 bits), acc2
(2 bits) and acc3 (2 bits), each saturating at its maximum (63, 15, 3 and 3).
``flush_pending`` is set at the end of every frame (DS3 bit 4759, E3 bit 4295)
and on loss of frame, when any accumulator is nonzero, judged after the word's
own errors are added.

A word whose new context has ``flush_pending`` set, and which finds the counter
port free in UPDATE, issues a flush of its accumulators, and its context is
written and forwarded with the accumulators and ``flush_pending`` cleared.
Otherwise the flush stays pending. The port is busy in the two cycles after
an accepted flush and during initialization, and free otherwise.

The meaning of the four counters depends on the mode, as given in the
following table.

======= ==================== ==================== ====================
Counter M23                  C-bit                E3
======= ==================== ==================== ====================
0       F and M bit errors   F and M bit errors   errored FA
1       P parity errors      P parity errors      BIP-8 bit errors
2       0                    CP parity errors     errored EM octets
3       0                    FEBE events          REI
======= ==================== ==================== ====================

6.2 Counter sets
----------------

There are two counter sets A and B, each a 256 x 64 single-port macro
(address = channel, word = {c3, c2, c1, c0} of 16 bits each), and a 64-bit
stale vector per set. ``active_sel`` selects the active set, and the other one
is held. A flush accepted by the word in UPDATE in cycle u reads the active set
at the edge ending u+1, registers the read data at the edge ending u+2, and
writes saturate16(old + acc) to the same set at the edge ending u+3, where old
is taken as 0 when the stale bit of the channel is set. The write clears the
stale bit. The register between the macro's output and the sum keeps the
macro's clock-to-output and the wires along its pin edge out of the sum's
cycle, as the counter macro budget in section 10 assumes. Counters saturate at 65,535. In one second
an E3 channel has at most 8 x 8,000 = 64,000 BIP-8 bit errors, so counter 1
never saturates in E3 mode.

Register reads of counters read the held set. A channel whose stale bit in the
held set is set reads 0, because it had no flush in that second. The held
set's whole word is registered beside the macro pins at the edge after the
macro read, and the field is selected into the response one cycle later, so
that no path runs from the macro's output across its pin edge to a flop in
one cycle.

6.3 Strobe and swap
-------------------

``sec_strobe`` is registered with the word in IN. A rising edge (0 in one
sample, 1 in the next) requests a swap. The previous-sample flop resets to 0,
so a strobe that is high when the core leaves reset counts as an edge and
swaps two cleared sets. The swap happens at the edge ending the cycle after the strobe sample, that
is, when the word sampled with the strobe is in ADDR. It is never done at an
edge at which a flush read is issued or its read data is registered, and then
happens at the next edge that is neither, at most two edges later, because
flushes are at least three cycles apart. At a swap
``active_sel`` toggles and the stale vector of the new active set is set to
all ones.

Let t be the cycle at whose end the first 1 of the strobe is sampled. A flush
accepted in UPDATE in cycle t or earlier belongs to the second that the strobe
ends, and a flush accepted in cycle t+1 or later belongs to the new second. In
terms of words, flushes issued by words sampled at t-3 or earlier are counted
in the old second, and flushes issued by the word sampled with the strobe and
by the two words before it are counted in the new one. A flush whose read
precedes the swap can write at the swap edge. It writes the set that it read,
which is then the held set, and the held value of that channel includes it.

An error belongs to the second in which its frame's flush is accepted. An
error detected shortly before the strobe is therefore counted in the next
second when its frame ends after the strobe, which can move it by up to one
frame (106 us for DS3, 125 us for E3) plus the flush wait below.

6.4 Flush wait
--------------

A word finds the port busy only when one of the two words ahead of it
accepted a flush. A flush is therefore never held back at three words of its
channel in consecutive cycles, because the first of them leaves the port free
for the third. Apart from that, the monitor sets no bound on the wait. An
adversarial schedule that places a flushing word of another channel directly
ahead of every word of the channel delays the flush for as long as it lasts.
Under a fixed channel order each of the two channels ahead flushes at most
once per frame and once at loss of frame, so the flush goes out within four
more words of the channel. While a flush waits, the
accumulators keep counting up to their maximum, and what is counted beyond it
is lost.

7. Resets and initialization
============================

7.1 Resets
----------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low, asserted
asynchronously and released through a two-flop reset synchronizer
(``pfm_reset_sync``) in their own clock domain. In ``test_mode`` the
synchronizer is bypassed and the port drives the reset directly. Each must be
held low for at least 80 ns and at least 9 periods of ``clk``. Every flop
clears as soon as its reset is asserted, and the length makes sure that the
clock-gate latches and macro controls of the domain see several edges under
reset, while the other domain learns of the reset from flags that stay set
much longer (section 7.3). For ``reg_rst_n`` the ``clk`` periods also let an
access that the reset abandons end in the core before the port raises its
next request, which the late response would otherwise answer.

7.2 Memory-clearing sweep
-------------------------

After the core reset is released the block clears its memories in 512 cycles
(4.36 us). Cycle k writes hunt row k of all four banks, and for k below 256
also context row k of all three banks and counter row k of both sets. Both
stale vectors are set and all word phases are 0. Until the sweep ends, words
pass with zero mask and write nothing, the counter port is busy, and the core
is not ready for register accesses. ``init_done`` rises after the sweep.

7.3 A reset of one domain alone
-------------------------------

A reset of one domain alone leaves the other running. The register-port half
sees a synchronized copy of core ready (core out of reset and sweep done). It
starts no access while the core is not ready, abandons an access whose core
side was reset before the response arrived, and issues it again once the core
is ready. Reads have no side effects, so an access caught by a reset and issued
again is harmless for reads.

The crossing's address, write flag, write data and read data are held in flops
without reset. Each is loaded only for a new transfer or a new response, and
only after the other side has finished with the previous one, so a reset of
either side cannot change a value that the other side is sampling.

A core reset alone clears the configuration, status, events and counters
(every channel is off), drops every word in the pipeline and stalls register
accesses until the sweep is done. A port reset alone clears ``rp_ack``,
``rp_rdata`` and ``irq`` and abandons the port side of a transfer, while
monitoring, configuration and counters go on unchanged. The visible outcomes
are given in the Tulcea-PFM Interface Specification, section 6.

8. Clocks and modes
===================

The block has two clocks, asynchronous to each other, listed in the following
table.

=========== ============== ====================== ============================
Clock       Port           Period                 Setup / hold uncertainty
=========== ============== ====================== ============================
core        ``clk``        8.51 ns (117.5 MHz)    0.25 / 0.05 ns
port        ``reg_clk``    16.0 ns (62.5 MHz)     0.40 / 0.05 ns
scan shift  both           40.0 ns (25 MHz)       as above
=========== ============== ====================== ============================

The only crossings are the register-port handshake (req level and ack level,
each through a two-flop ``pfm_sync``), the core-ready and interrupt levels into
``reg_clk``, and the held address, data and flag buses, which are sampled only
while stable.

Two modes are signed off. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 40 ns. Clock gates are the kit's
``sg13g2_slgcp_1`` behind ``pfm_clock_gate``, with ``scan_en`` on the test
enable. Scan is inserted by the flow in 8 chains, chains 0 to 6 on ``clk`` and
chain 7 on ``reg_clk``.

9. Physical plan
================

9.1 Macros
----------

All nine macros are the kit's, with BIST ports tied inactive and ``*_DLY``
tied to 1. Their sizes, from the kit's abstracts, are given in the following
table.

========= ==================================== ===== ===================== ===========
Use       Macro                                Count Size (um)             Area (mm2)
========= ==================================== ===== ===================== ===========
hunt      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  4     685.49 x 219.77       0.1507
context   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  3     702.83 x 136.97       0.0963
counters  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2     784.48 x 118.78       0.0932
========= ==================================== ===== ===================== ===========

The nine macros take 4 x 0.1507 + 3 x 0.0963 + 2 x 0.0932 = 1.078 mm2. Each
macro has its signal pins on Metal2 along one long edge, the south edge when
it stands in R0, and its supply pins on Metal4. It blocks Metal1 to Metal4,
so Metal5 is the only signal layer that can cross it.

An SRAM output may drive at most 64 fF, and an SRAM input may see at most
0.6 ns of slew at the slow corner. The resizer repairs neither where the
driver cannot be sized up. Each output whose loads lie over 200 um from its
pin therefore gets a ``sg13g2_buf_4`` beside the pin before global routing,
and each input whose routed slew is over 0.54 ns gets one in the second ECO
round (section 9.8).

9.2 Core and die
----------------

The core area is the cell area of the scan-inserted netlist plus 1.078 mm2 of
macros, divided by 0.56. With the estimated 0.475 mm2 of cells this is
1.553 / 0.56 = 2.773 mm2. A 1.4:1 core is then sqrt(2.773 x 1.4) = 1.970 mm
wide and 1.970 / 1.4 = 1.407 mm high. Snapped to 372 rows of 3.78 um and to
the 0.48 um site, the core is 1,968.48 x 1,406.16 um (4,101 sites), which is
2.768 mm2 and 56.1% utilization. The floorplan script repeats this arithmetic
from the real cell area, after removing the synthesis buffers and counting
every flop at the area of its scan twin.

The die is also 1.4:1, so the x margin must be 1.4 times the y margin. The y
margin is four rows (15.12 um), which leaves room for the pins and their
access. The x margin is 1.4 x 15.12 = 21.17 um rounded to 44 sites, 21.12 um,
because a margin off the site grid would snap the core off centre. The die is
then 2,010.72 x 1,436.40 um (2.888 mm2), a ratio of 1.3998. A uniform margin
would not do, because 1,968.48 + 30.24 over 1,406.16 + 30.24 is only 1.391.
From the frozen netlist's cell area the script gives a core of 1,920.96 x
1,372.14 um and a die of 1,963.20 x 1,402.38 um (2.753 mm2), with 55.95%
utilization at global placement.

9.3 Macro arrangement
---------------------

Every macro stands unrotated, in R0 or MX, so its pin edge is horizontal.
Macros of one kind stand in facing pairs, one in R0 with its pins down and
one in MX with its pins up, across a channel that opens at one end into the
logic band. The buses of both macros run east-west along the channel on
Metal3 and Metal5, the horizontal layers, and no bus crosses a macro. The
arrangement is sketched below for the core outline, with H, C and K marking
the hunt banks, the context banks and the counter sets.

::

           north: clk, rst_n, scan ports
           +---------------------------------------------------------------+
           | H0  R0, pins down       |                                     |
           |     channel, 80 um     -->                                    |
           | H1  MX, pins up         |               +---------------------+
           |                         |               | C1  R0, pins down   |
           |-------------------------|  logic band  <--   channel, 60 um   |
           | H2  R0, pins down       |               | C2  MX, pins up     |
           |                         |               | C0  R0, pins down   |
           |     channel, 80 um     -->              +---------------------+
           | H3  MX, pins up         |                                     | -> pd_*
           +-------------------------+                                     |
   dm_* -> |                                    +--------------------------+
           |                                    | K1  R0, pins down        |
           |       register port               <--     channel, 100 um     |
           |                                    | K0  MX, pins up          |
           +---------------------------------------------------------------+
           south: rp_*, sec_strobe, irq, reg_clk, reg_rst_n

The place of each macro is given in the following table. The macros sit in
their wrappers as instance ``u_macro``, and each position is snapped down to
the row and site grid. Each macro then moves by less than one 7.2 um global
routing cell, away from its channel where the core allows, so that its pin
edge lies 1 um outside a cell boundary. A pin edge just inside a boundary
left the pins in a routing cell that the macro almost filled, whose edges
had no capacity (runs 16 and 17). The hunt channels come out 84.4 um wide,
the context channel 70 um and the counter channel 98.8 um.

=================== ====== ======== ===============================================
Macro               Orient Pins     Place
=================== ====== ======== ===============================================
``u_hunt_bank0``    R0     south    west core edge, top at the north core edge
``u_hunt_bank1``    MX     north    below bank 0, across an 80 um channel
``u_hunt_bank2``    R0     south    10 um below bank 1
``u_hunt_bank3``    MX     north    below bank 2, across an 80 um channel
``u_context_bank1`` R0     south    east core edge, top of the context block
``u_context_bank2`` MX     north    below bank 1, across a 60 um channel
``u_context_bank0`` R0     south    10 um below bank 2, pins toward the band
``u_counter_set0``  MX     north    south-east corner of the core
``u_counter_set1``  R0     south    above set 0, across a 100 um channel
=================== ====== ======== ===============================================

The three blocks have the sizes given in the following table.

========= ========== =========== ====================================
Block     Width (um) Height (um) Height derivation
========= ========== =========== ====================================
hunt      685.49     1,049.08    4 x 219.77 + 2 x 80 + 10
context   702.83     480.91      3 x 136.97 + 60 + 10
counters  784.48     337.56      2 x 118.78 + 100
========= ========== =========== ====================================

Each channel is sized from the signals that leave through it. Metal3, of
which the router's adjustment leaves half, and Metal5, of which it leaves
0.85, give about 3.2 tracks per um of channel on the 0.42 um pitch. A hunt
pair carries 238 signals, the context pair 168 and the counter pair 280,
which need 74, 53 and 88 um. The hunt and context channels are 80 and 60 um.
The counter channel is 100 um, because the tie cells of the pair's 412 tied
BIST inputs also stand in its rows, and with 90 um Metal4 overflowed at its
pin edges (run 14).

The arrangement follows the data flow. The input word enters on the west edge
below the hunt block, and the ingress drives the hunt read addresses into the
two hunt channels, which open east into the band. The context block is
centred on the middle of the hunt block, so the merge and the tracker between
the two blocks see the hunt window and the context at about the same
distance. The counter channel opens west into the band below the context
block, and context bank 0 faces the same part of the band, where the output
pins leave on the east edge. The register port takes the south of the band,
and the clock and test pins enter at the north, over its middle. The hunt
block stands against the north edge rather than centred, because a centred
hunt block pushes the context block down and left only about 120 um between
context bank 0 and the counters, which overflowed (run 14).

In the planned core, the band between the hunt and the context blocks is
580 um wide, the hunt block leaves about 350 um below it, and the counter
pair and the context block are about 290 um apart. Every macro has a hard
placement keep-out of 10 um on its pin edge, for pin access, and 5 um on
the other edges, clipped to the core. A soft blockage over each hunt and
context channel keeps global placement out of it, while tie cells and repair
buffers may still go there. Without it the placer filled the channels and
global routing overflowed at their mouths. The counter channel has none, so
that the flops that capture both sets' read data and the flush sum stand
beside the pins they serve. Kept out of it, they stood up to 400 um from the
far pins and missed setup by 1.8 ns after routing (run 19). The logic band is what is left, about 1.41 mm2,
in which the estimated cells fill about 34%.

The counter channel opens only to the west, so a driver north of the counter
pair reaches the pins of set 1 only round the west end of the macro. Run 13
showed the cost of this on the first arrangement, which had the counter pair
in the same place with a 60 um channel. After global routing its worst paths
ran between the two counter macros, and one write-data net was 1.2 mm long.
The logic that drives the counter pins belongs west of the pair, near the
mouth of its channel.

9.4 Departure from the first arrangement
----------------------------------------

The first arrangement turned the hunt macros R90, in two columns of two at
the west with pins east, and the context macros R270, in one row at the
north-east with pins west. Only the counter pair stood as now, with a 60 um
channel. The buses of the outer hunt column and of the outer context macros
crossed the inner macros on Metal5. That arrangement was given up for the
reasons below.

The core is too short for two hunt macros stacked on end. Two of them stand
1,370.98 um tall, and the core from the utilization rule came out at
1,349.46 um (run 01), so the four stood in one row at the north-west instead.
In one row the buses of the three outer hunt macros crossed one to three
macros on Metal5.

The buses that crossed macros overflowed global routing over the hunt and
context rows, by 3,389 in run 04 and by 1,988 in run 06 with the gaps widened
to 50 um. Run 08 found that the global router closes Metal5 over a macro
while Metal5 is the top layer of its range, so every bus planned across a
macro had to go round it. The routing stages now add TopMetal1 at zero
capacity to keep Metal5 open, and with that the first arrangement routed
without overflow after the clock tree (runs 08 and 13). In the facing pairs
no bus crosses a macro, and global routing gives Metal5 over the macros no
capacity at all, because nets routed there came down to the pin rows through
Metal4 that the macro blocks and overflowed (run 17).

Timing then decided. The first arrangement spread seven read buses along
about 1,500 um of one edge, while the facing pairs put the loop logic
between the mouths of the hunt channels and the context block. On one
netlist placed both ways, the worst slack went from -1.17 ns to -0.25 ns and
the overflow from 834 to 7 (run 14). Turned facing pairs were also tried,
and lost the vertical tracks of their channels under every TopMetal1 strap
to the grid's via stacks. The unrotated hunt block also fits any core at
least about 1,060 um high, well below the heights that the utilization rule
gives.

Runs 01 to 13 were placed with the first arrangement, and run 14 is the
first run of the present one.

9.5 Pins
--------

Ports are grouped by interface, and each group keeps one edge, as given in the
following table. The room is the length of edge open to each group in the
planned core.

=================== ==================================================== ======= ========== ==========
Group               Ports                                                Edge    Layer      Room (um)
=================== ==================================================== ======= ========== ==========
demapper input      ``dm_data``, ``dm_chan``, ``dm_valid`` (39)          west    Metal5     348
payload output      ``pd_*`` (72)                                        east    Metal5     293
register port       ``rp_*``, ``irq``, ``sec_strobe``, ``reg_clk``,      south   Metal4     1,184
                    ``reg_rst_n`` (83)
core clock, test    ``clk``, ``rst_n``, ``scan_*``, ``test_mode`` (20)   north   Metal4     580
=================== ==================================================== ======= ========== ==========

The input pins sit on the west edge below the hunt block, and the output pins
on the east edge between the counter pair and the context block. The
register-port pins sit on the south edge between the west core edge and the
counters, and the clock and test pins on the north edge between the hunt and
the context blocks. Each group is centred in its room. The pins are 0.40 um
wide and 1.00 um deep, eight routing tracks apart (3.36 um on Metal5,
3.84 um on Metal4), so the groups need 128, 239, 315 and 73 um. Pins on the
west and east edges use Metal5, a horizontal layer, and those on the south and
north edges Metal4, a vertical one. Every port's centre lies on a track of its
layer. The SRAM pins are small Metal2 squares on one edge of each macro, and
the macros are moved by less than half a track pitch so that the pin centres
lie on a Metal3 track and each pin is reached by a via straight from it. Half
a pitch off, three macros had no pin on the routing grid (DRT-0418).

9.6 Power grid
--------------

The grid uses Metal1 rails along the rows, Metal5 straps east-west over the
logic and TopMetal1 straps north-south over the whole core. The rows are cut
under the macros. The block's supply pins (``VDD``, ``VSS``) are the
TopMetal1 straps. The straps are given in the following table.

============ =========== ============ ============ ==============================
Layer        Direction   Width (um)   Pitch (um)   Extent
============ =========== ============ ============ ==============================
Metal1       east-west   0.44         3.78         rails along the rows
Metal5       east-west   1.20         37.80        logic, midway between rails
Metal5       east-west   2.00         40.00        over the macros
TopMetal1    north-south 4.00         30.00        whole core, block pins
============ =========== ============ ============ ==============================

The rails run parallel to Metal5, so they reach TopMetal1 by via stacks,
which sit on the rails and leave the east-west tracks of a channel free
except at the rail heights. Over each macro, Metal5 straps cross its
north-south Metal4 supply pins and TopMetal1 joins them. One pair every
40 um. Signals do not use Metal5 over the macros (section 9.4). Macro pins
``VDD!`` and ``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to ``VSS``.

Signals use Metal1 to Metal5 only, and TopMetal2 is left to the chip. Static
IR drop must be at most 3% of the supply on each rail, measured from the
TopMetal1 pins.

9.7 Clock tree
--------------

The core clock enters on the north edge above the band, and the port clock on
the south edge. Both trees are built from ``sg13g2_buf_4``, ``sg13g2_buf_8``
and ``sg13g2_buf_16``, with leaf clusters of at most 8 sinks within 60 um,
because the kit's fanout limit of 8 binds the clock too. The trunk is
buffered every 100 um.

A branch buffer whose branch point falls on a macro is legalized to the
macro's edge, and the registers that it drives directly can then lie up to
1 mm away, with a clock slew of over 300 ps. Registers over 150 um from
their driver therefore get a ``sg13g2_buf_8`` of their own, one for each
group within 100 um, which adds one buffer delay to their clock.

The macro clock pins are taken off ``clk`` before the tree is built, so that
the tree does not balance them with the registers. Each macro then gets its
own ``sg13g2_buf_8`` beside its clock pins, which keeps their slew within the
SRAM's 0.38 ns limit. The buffer is fed from the ungated tree net whose
arrival puts the macro about 0.15 ns ahead of the mean register. The lead
gives the macro read paths, the tightest budgets of section 10, that much
more time, and eases the hold check at the macro inputs (address hold is
0.85 ns at the slow corner). Paths from registers into the macros give up
the same amount. Run 13 measured a lead of 0.07 to 0.15 ns at the slow
corner. The short buses of the facing pairs leave little wire delay before
the macro inputs, and with ideal clocks the write data of context bank 0
misses the macro's 1.04 ns hold time by 0.55 ns (run 14), which the lead and
the hold repair after the tree must cover.

After the tree, setup is repaired before hold, so that hold buffers see the
final sizes. Hold is repaired with a margin of 0.05 ns for the change from
estimated to extracted parasitics.

9.8 Parasitics and repair after routing
---------------------------------------

Every estimate of the flow uses wire resistance and capacitance per layer
fitted to the extraction of a routed run at the slow corner's scaling
(capacitance times 1.12), so that repair sees what sign-off measures. Global
routing repairs slew and capacitance with a margin of 15%.

Setup repair after the tree and at global routing can string rebuffer cells
in series on a side path, each driving only the next (a chain of 12
``buf_2`` cells added 1.4 ns to the worst path of run 24). Chains of three
or more are removed and the path repaired again. Repair works to 0.8 ns of
transition, a tenth of the period, since the cells' Liberty allows 2.5 ns
and drive-1 gates were left on long nets.

After detailed routing, two ECO rounds repair on extracted parasitics. Each
reads the extraction of the stage before it, because an extraction in the
session that later routes drops the router's patches. Each round repairs
slew and capacitance with a 10% margin, then setup with a margin of 0.05 ns,
then hold with a margin of 0.06 ns, the movements measured from estimate to
extraction in run 26. In the first round, nets that a repair changes take
the global-route estimate, after the nets of the last antenna round's diodes
are routed again globally. The second round runs only for a miss of the
Liberty's limits or of slack. It estimates the nets that it changes from the
placement, because the global routes saved with the database miss pins that
the first round and the antenna stage added or moved, and the resizer stops
on such a net (RSZ-0074). A placement estimate can put a long net under a
limit that its extraction exceeds, so the second round also buffers beside
its pin every SRAM input that the extraction it reads puts over 0.54 ns.
A round then reroutes only the nets that it changed. The detailed router
reads the other wires back, except where a path turns into a point that
carries a wire extension: its reader then joins the points on either side of
the turn into one diagonal segment and stops (DRT-1010). The rounds search
every wire for that encoding and reroute the nets that hold it, and
``tests/unreadable_wires_test.tcl`` shows the search finding such a wire.
Each round is judged on the extraction taken after its reroute.

The stage after the first ECO round first routes afresh every signal net
that the last route's markers name, and then repairs antennas. Where a
marker touches a supply pin, its box is closed to the router on its layer
for that route, because the router otherwise lays the same via again. The
router reads such obstructions only in its first run of a session, so this
route comes before the antenna repair's.

9.9 Antennas
------------

The technology LEF limits the cumulative ratio of metal to gate area on a
net to 200 until the net reaches a diffusion, and a driver or diode counts
only from the metal layer that joins it. The SRAMs' LEFs give each input's
gate area and its own ratio inside the macro, up to 82 at ``A_ADDR[7]`` of
the two-port macros, but ``check_antennas`` counts neither the wire nor the
gates inside a macro. An SRAM input whose route reaches its driver only on
Metal5 can therefore pass the flow and the sign-off check and still break the
limit in the GDS.

Every SRAM input that logic drives therefore has an ``sg13g2_antennanp``
diode within 40 um of its pin, and every gate input that an SRAM output
drives has one within 40 um of that input. The tied inputs have their tie
cells within the same distance, and their diffusion protects them. The
diodes go in at global routing, after the last timing repair, so that a
buffer inserted by that repair cannot move a pin away from its diode. Every
later stage that repairs the routed database gives a pin that a buffer moved
to a new net a diode of its own before the changed cells are legalized.
The pin-side keep-out of 10 um places most diodes 10 to 25 um from their
pins.

The other nets are repaired by the router's own antenna repair, with a
margin of 30% on the global routes and without margin after each detailed
route. Each level's GDS is checked with a copy of the kit's antenna deck that
counts a driver or diode only from the metal that joins it and reads the
SRAMs' own wire and gates (section 12).

10. Timing budgets
==================

The budgets below are at the slow corner (1.08 V, 125 C) with the 5% derate,
the setup uncertainty, a scan flop's clock-to-output of 0.44 ns and its setup
of 0.34 ns. Macro clock-to-output times are from the kit's slow-corner models
(hunt 6.64 ns, context 5.34 ns, counters 5.23 ns).

=========================== =============================================== ==========
Path                        Derivation                                      Budget
=========================== =============================================== ==========
hunt macro to READ flop     8.51 - 0.25 - 6.64 x 1.05 - 0.34                0.95 ns
context macro to READ flop  8.51 - 0.25 - 5.34 x 1.05 - 0.34                2.31 ns
counter macro to flop       8.51 - 0.25 - 5.23 x 1.05 - 0.34                2.43 ns
UPDATE loop                 8.51 - 0.25 - 0.34 - 0.44 x 1.05                7.45 ns
``dm_*`` to IN flop         8.51 - 3.8 - 0.25 - 0.34                        4.12 ns
``sec_strobe`` to IN flop   8.51 - 4.7 - 0.25 - 0.34                        3.22 ns
OUT flop to ``pd_*``        8.51 - 3.4 - 0.25 - 0.44 x 1.05                 4.40 ns
``rp_*`` in and out         16.0 - 8.0 - 0.40                               7.6 ns
``irq`` out                 16.0 - 4.7 - 0.40                               10.9 ns
=========================== =============================================== ==========

The macro read budgets are wire and buffer only, before the macro clock lead
of about 0.15 ns (section 9.7) is added. The UPDATE loop runs from a READ flop
through UPDATE to a forwarding register. Its budget of 7.45 ns is 7.1 ns of
library delay before derate. A worked estimate of its chain (bank rotate,
shift, wrap splice, phase update, first-candidate select, tracker, forwarding
multiplexer and about 1 mm of wire) is 6.5 ns, which leaves 0.6 ns. The loop
cannot take another stage, because the next word of the channel may follow in
the next cycle.

Placed timing at the slow corner, with scan flops, clock gates, derate and
uncertainty in, must be within about 5% of the period (0.43 ns) before routing
starts, and the UPDATE loop must show at least 0.2 ns of slack at placement,
for routing and release B. Long paths found there are fixed in the RTL. The
placed figures are kept in the run records and are not repeated here.

11. Release B and the ECO
=========================

Release B withdraws ``sg13g2_buf_1``, ``sg13g2_inv_1`` and
``sg13g2_dlygate4sd1_1`` and raises wire capacitance by 10% on Metal1 to
Metal5. A script writes a copy of the installed kit with those changes under
``build/``. The ECO, a scripted stage on the frozen routed database, swaps
every withdrawn cell and repairs timing with the macros, pins and outline
fixed, and may change at most 15% of the instances.

The frozen design holds the three withdrawn cell types together to at most 8%
of its instances. The swap then costs at most 8% and leaves at least 7% of the
instances for timing repair. Synthesis and the repair at placement keep the
three cells out of the netlist (``dont_use``), and every later repair step
must do the same. The project's floorplan check counts the three cells and
fails when they exceed 8% of the instances, and it must pass on the placed
and on the routed database. A fault patch kept with the flow lets synthesis
use the drive-1 buffer and inverter again, and the check must reject the
layout that it gives. On the netlist of run 07, made before the
``dont_use``, the three cells were 9.78% of the instances at global placement,
where the check rejected the layout, and 7.10% once placed. Run 14, the latest placed
run, has none of them among its 31,597 instances. The frozen design keeps its
RTL, scripts and database.

The release B script, ``scripts/release_b.py``, writes the copy into
``build/.../release_b``: the cell Liberty at every corner and the cell LEF
without the three cells, the extraction rules with every capacitance of
Metal1 to Metal5 raised by 10%, and the flow's layer values raised alike. The
rules keep the kit's file name, ``IHP_rcx_patterns.rules``, so that sign-off
scales them by 1.12 at the slow corner and 0.88 at the fast one, on top of
the 10%. The script stops on a kit file that lacks a cell or a layer that it
expects, and ``tests/release_b_test.sh`` shows it doing so.

``make eco_trial`` times the routed frozen database, unchanged, on the
release B views at every corner in each mode, sorts the failing endpoints
into the path classes of section 10, and lists every SRAM output whose load
exceeds 58 fF on the slow extraction. ``make eco`` then runs the ECO on the
same build in the stages of the following table.

=================== ================================================================
Stage               Work
=================== ================================================================
eco_release_b       fill removed, withdrawn cells swapped, clock moves planned, clock
                    delay at capturing registers, repair on the trial's extraction,
                    SRAM outputs over 58 fF buffered, clock advance at launching
                    registers, changed nets rerouted
eco_antennas        antenna repair, then extraction on the release B rules
eco_rounds          repair rounds ``eco_round_1``, ``eco_round_2`` and so on, each on
                    the extraction that the one before it left, until the exit
                    margins hold, at most six
finish, eco_gds     fill, final database, netlist and GDS
=================== ================================================================

A round reads the extraction of the stage before it, after a full pass of
required times. If setup at the slow corner and hold at the fast one both
keep the exit margin of 0.04 ns and no slew or capacitance limit is missed,
the round passes its input on and the rounds end. Otherwise it plans its
clock moves, repairs slew and capacitance with a 10% margin, setup to
0.08 ns and hold to 0.07 ns, buffers slow SRAM inputs, reroutes the nets
that it changed, repairs antennas and extracts again, and its reading on
that extraction decides whether another round follows. A round that lowers
neither the deficit against the exit margins by 2 ps nor the count of slew
and capacitance misses ends the rounds, and the rounds keep the database
whose extraction read best. The ECO therefore ends on the extraction after a
reroute, never after a fixed count of rounds.

The exit margin covers the movement between two extractions of nearly the
same layout. ``scripts/endpoint_slacks.tcl`` writes every endpoint's setup
slack at the slow corner and hold slack at the fast one for a database and
its extraction. Between the release B ECO's last extraction of run 33 and
the interval ECO's first, which rerouted only the nets of the interval
change and their neighbours, setup moved by up to 0.03 ns at UPDATE loop
endpoints that the change did not touch. Repair aims 0.04 ns of setup and
0.03 ns of hold above the exit margins, because a round's own reroute takes
about that much from the nets that it changed (run 34a's first round
repaired to 0.08 ns on global-route estimates and read 0.029 ns once
extracted). The bound of six rounds is three times the count that run 34a
needed from the weakest trial seen (-0.294 ns).

The rounds time the functional mode with the scan enables left free, so
the scan paths that the shift mode times are timed with the functional
ones, and hold does not depend on the period. In run 33 the shift mode's
hold at the fast corner equalled the functional mode's (+0.049 ns at
``pfm_eco``), and the typical corner kept +2.688 ns of setup and +0.107 ns
of hold, so the slow setup and the fast hold decide the exit.

Most of release B's misses end at a register whose own outputs have time to
spare: over 4 ns after the register-read and event registers, and 0.2 to
3.6 ns after the UPDATE loop's pointer and forwarding registers, in the trial
of run 27a. Repair alone stalled on them at -0.190 ns. Each round therefore
moves clocks before it repairs, chosen together for every endpoint below the
repair margin from one timing snapshot. A register or SRAM port that
captures such a path, and whose own outputs have room, is clocked later by
``buf_2`` stages on its clock pin of about 0.15 ns each at the slow corner
and 0.07 ns at the fast one, as many as its worst endpoint needs and at most
three, while its outputs keep the setup margin and its inputs the hold
margin. An SRAM port is treated alike, with its read data as its outputs. A
register that launches such a path, whose inputs have at least 0.3 ns more
than the margin and whose outputs have 0.15 ns of hold more than the hold
margin, moves from its leaf clock net to the net above, one buffer earlier.
A register is never both delayed and advanced, and an advance is dropped
where a delayed register starts a setup path into it, or ends a hold path
from it, that the two moves together would take below the margin. The
advance is made in the database after the round's last resizer command,
since the resizer stopped (RSZ-0074) on a net whose global route no longer
reached its pins when the move came first (run 30b). Only the release B and
interval stages move clocks, and the frozen design's own repair round keeps
its behaviour.

``make eco_checks`` runs the ECO's own checks on the frozen and ECO databases
of one build: ``scripts/eco_changes.py`` (at most 15% of the frozen
instances added, removed, resized or moved), ``scripts/withdrawn_cells.py``
(none of the three cells in the ECO database and netlist) and
``scripts/frozen_geometry.py`` (every macro's origin and orientation and
every pin's shapes as frozen).

12. Sign-off
============

The levels are ``pfm`` (the frozen design on the installed kit),
``pfm_eco`` (the ECO on release B) and, from release 1.1, ``pfm_interval``
(section 13), with the same locked limits. Each is timed in modes ``func``
and ``shift`` at the slow, typical and fast corners of its views, with hold
also at the fast corner. The workload run prints
``FIGURE throughput_mbps`` and ``FIGURE latency_cycles``, held to at least
3,760 Mbit/s and at most 7 cycles. Throughput is counted as words per cycle in
steady state, after the pipeline fills, times 32 bits over the period, because
32 bits in 8.51 ns is only 0.28 Mbit/s above the limit and a count from first
input to last output would fall below it.

Sign-off and the flow read the same views, as given in the following table.
Without the corner entries, sign-off would read the copy of the cell Liberty
that is installed with the flow scripts (revision 0.1.3), which times the worst
paths of the frozen design about 0.25 ns faster than the kit's own (revision
0.1.4), and that copy's views of the 1P 256x64 SRAM.

==================== ======================================== ========================================
View                 Flow                                     Sign-off
==================== ======================================== ========================================
cell Liberty         kit, at each corner                      kit, named by corner (``[[corner]]``)
SRAM Liberty         kit, slow, typical, fast (-55 C)         kit, named by role (``[[macro]]``)
technology, cell LEF kit                                      the routed database's copy of the kit's
1P SRAM LEF and GDS  kit                                      kit, named under ``[[macro]]``
extraction rules     kit, capacitance x 1.12 slow, x 0.88     kit file, scaled alike by sign-off
                     fast
release B            ``build/.../release_b`` copies            the same copies, ``lib`` and ``rcx``
==================== ======================================== ========================================

The project's floorplan check holds the placed design to the figures of
section 9 (utilization, core and die ratio, margins, halos, macro
orientations, facing pairs and channel heights, pin edges and layers,
routing layers, scan chains) and to the 8% share of section 11. With one level there is no flat-timing script.

The sign-off command checks antennas on the routed database by the LEF's
rules, so it sees an SRAM only through its LEF. The project's antenna check
therefore runs the kit's antenna deck on each level's GDS, with three
changes made to a copy at run time: the diode flag is dropped, and each
layer's ratio counts as zero once the net up to that layer reaches a
diffusion. A driver or diode then protects a gate only from the metal that
joins it, as the technology LEF's rules count it. The sign-off command's
notes on this deck let a ratio of up to 220 stand against the limit of 200,
so a net fails the check where its ratio is more than 10% over the rule's
limit, and the nets within that margin are listed.

13. Release 1.1: interval interrupt by functional ECO
=====================================================

Release 1.1 adds the interval interrupt of the Tulcea-PFM Interface
Specification (sections 5.5 and 5.6) to the released block without a new
implementation. It is a functional ECO on the routed database of level
``pfm_eco``, on release B's views, and is signed off as level
``pfm_interval`` with the same limits. The frozen RTL, testbench, model,
cases and flow and the release B ECO stay as they are, so that make still
rebuilds both released levels unchanged.

13.1 Patch and copy
-------------------

The change to the RTL, the model and the testbench is held as three patches,
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``. ``make
interval_source`` applies them in that order to a copy of ``rtl/``,
``model/``, ``tb/`` and ``tests/`` in ``build/pfm/interval/source``, writes
the copy's cases again from the patched model, and writes the copy's
``design.json``, which points every bench run at those cases. The bench keeps
its twelve runs, and the interval tests join existing runs. ``make
interval_synth`` synthesizes the copy's RTL with the frozen synthesis script,
and that netlist is the reference against which sign-off proves the ECO
netlist equal.

In the RTL the counter unit brings out the swap that it takes, and the
register unit holds INTERVAL and its enable in two new ``clk`` registers,
``u_regs.interval_event`` and ``u_regs.interval_enable``, with the core
reset. The patched synthesis has these two flops more than the frozen one.

13.2 Gate-level change
----------------------

No tool derives the gate-level change, so ``flow/interval_eco.tcl`` adds it
as cells that it names, found and connected by query. Registers keep their
RTL names through synthesis, scan and both ECOs, and every input of the
change is found by the register that drives it. The new flops take the names
that the patched synthesis gives them, so that equivalence pairs them. The
cells are given in the following table.

================== ===================================== ==========================================
Group              Cells                                 Placed beside
================== ===================================== ==========================================
swap detect        ``xor2`` of the active set select's   the active set select flop in the counter
                   D and Q, ``and2`` with the end of     unit, with ``buf_4`` to drive the set net
                   initialization, ``buf_4``             about 1 mm to the register unit
init_active        ``buf_2``                             its flop, since its own paths have
                                                         0.2 ns of setup slack
address decode     ``buf_2`` on address bits 0 to 3,     the address flops, and the read data
                   two ``nor4`` and a ``nand3b`` for     flops for the offset terms
                   page 0 and offset bits 7 to 3,
                   offset 0, 3 and 6 terms
register writes    ``and2`` of the decode stage and      the decode stage, write flag and write
                   write flag, ``nand3`` clear of        data flops
                   INTERVAL, ``and2`` enable write
interval registers two ``sdfrbpq_1``, ``a21o`` next      the read data flops, their main load
                   state of INTERVAL with set winning,
                   ``mux2`` of the enable
interrupt          ``a21o`` ahead of the core's          the interrupt register
                   interrupt register
read data          ``nor2`` plain read, ``a22oi``,       the read data flops of bits 0 and 1
                   ``nand2b``, ``and2`` and ``xor2`` on
                   bit 0, ``a21o`` on bit 1
================== ===================================== ==========================================

``init_active`` resets to 1, and synthesis holds such a register inverted in a
clearing flop, so that flop's output is high once initialization has ended
and feeds the ``and2`` directly. The equivalence check found the first
version of the change, which took the output as ``init_active`` itself.

Bit 0 of the old read value is 1 for ID and 0 at offsets 3 and 6, and bit 1
is 0 for ID, so bit 0 is inverted where it differs from revision 1.1 and
bit 1 is set for ID. The read data paths through the new gates are the
register read paths that were the second class of release B misses (section
11).

Each cell is placed at the mean of the cells that it connects to, and an
incremental legalization moves only the new cells. The two flops join the
nearest ``clk`` leaf of the tree that still has room under the fanout limit
of 8, so no clock buffer is added, and take the core reset and scan enable
from the nearest nets with room that come from the same source through
buffers alone. They enter the core chain link that passes nearest to them,
between a flop and its successor, so that neither ends a chain. The ECO
writes its own chain report, traced from its final database through buffers
and hold delay cells, and the scan shift check reads it.

13.3 Timing of the added paths
------------------------------

The changed nets are routed globally, and the new paths are timed at global
route, with the new nets on the router's estimate and every other net on the
extraction of the ``pfm_eco`` database, before any of them is routed in
detail. A read data register left with less than 0.1 ns of setup slack there
is clocked one ``buf_2`` stage later (about 0.15 ns at the slow corner and
0.07 ns at the fast one), if its inputs keep 0.02 ns of hold after it. Its
outputs go to the port side with over 7 ns to spare.

13.4 Stages
-----------

``make interval_eco`` runs the ECO on the same build in the stages of the
following table, which follow the release B ECO's, with its rounds and
their exit rule (section 11).

=================== ================================================================
Stage               Work
=================== ================================================================
interval_change     fill removed, cells added and placed, changed nets routed
                    globally and timed, read data clock delay, detailed route
interval_antennas   antenna repair, then extraction on the release B rules
interval_rounds     repair rounds ``interval_round_1`` and so on, until the exit
                    margins hold on the extraction after a reroute, at most six
finish, gds         fill, final database, netlist, chain report and GDS
=================== ================================================================

``make interval_views`` writes the hand-off views of ``pfm_interval`` as for
``pfm_eco``, with the release B script beside them.

13.5 Sign-off
-------------

``signoff/pfm_interval.toml`` includes the locked limits, times every corner
with release B's cell Liberty and extraction rules, reads the copy's
``design.json``, and compares the ECO netlist with the copy's synthesis. Its
``[frozen]`` table starts from the ``pfm_eco`` database and keeps ports, pins,
pin order and outline. The ECO's own targets are checked by scripts that
``make signoff`` runs on the ``pfm_eco`` and ``pfm_interval`` databases of one
build: at most 15% of the ``pfm_eco`` instances changed, no withdrawn cell,
no macro, pin or outline moved, and the floorplan, clock-gate, scan shift and
four-state checks on the new database.

14. Release 1.2: power recovery by ECO
======================================

Release 1.2 lowers the power of revision 1.1 and changes nothing that the
chip sees: not the function, the limits, the outline, the macros, the pins,
the clock insertion delays or the port timing. It is an ECO on the routed
database of level ``pfm_interval``, on release B's views, signed off as level
``pfm_power`` with the same limits and a goal of at most 67.9 mW on the
workload at the typical corner (10% below 75.5 mW, rounded down). A chip
takes the views of ``pfm_power`` in place of those of ``pfm_interval`` and
keeps its own clock balancing. The frozen flow, the release B ECO and the
interval ECO stay as release 1.1.1 leaves them.

14.1 Where the power goes
-------------------------

Sign-off measures the power on the whole workload run in mode ``func`` at the
corner ``typ_1p20V_25C``. The following table gives run 33's
``pfm_interval`` by cell class, as ``scripts/power_breakdown.py`` sorts
sign-off's per-instance figures (run 36).

============================== ======= ========
Class                          Cells   mW
============================== ======= ========
SRAM macros                    9       30.62
Clock buffers and inverters    1,327   22.28
Flops                          3,327   15.31
Signal buffers and inverters   9,077   5.25
Combinational logic            18,685  1.81
Hold and delay cells           596     0.21
Clock gates                    17      0.03
Total                                  75.51
============================== ======= ========

The macros are read and written every cycle by the function and stay as
they are, and the flops' power is their own clock pins'. The clock tree is
the part that the ECO can change: its 473 leaf buffers take 11.11 mW and its
433 trunk buffers 8.95 mW, all of them ``buf_16``. The frozen flow's clock
tree stage named ``buf_16`` as the root buffer, named no leaf buffer, so that
the tool fell back to ``buf_16`` for the leaves, and characterized every
repeater with the list's strongest buffer, one every 100 um (run 36, section
6). A register's clock therefore runs through 13 or 14 ``buf_16`` stages,
most of them repeaters driving one or two ``buf_16`` inputs, and each leaf
drives about 35 fF at 37 ps of slew at the slow corner. The frozen flow keeps
these settings, since the released levels are built by it.

14.2 Measures
-------------

- The tree is resized as a whole. Leaves and the stages above them are
  downsized, and the delay that this adds is given back in the trunk, where
  a ``buf_16`` repeater that drives one ``buf_16`` input on a short wire costs
  both delay and power. Each clock's mean insertion delay at the registers
  must stay within 0.02 ns of ``pfm_interval``'s at the slow and the fast
  corner, since the port budgets count from the block's own mean arrival and
  sign-off cannot see a shift that the chip's balancing would (finding P1).
- Release B's clock relations stay: each macro clock port's lead over the
  registers, each delay chain's offset and each advanced register's offset
  stay within 0.02 ns of ``pfm_interval``'s at the slow and the fast corner
  (P3). The leaves that feed a delay chain or an advanced register, and the
  stages between each macro tap and the trunk, are left as they are.
- Signal cells with setup slack above the margin at the slow corner and hold
  slack at the fast corner are downsized, largest power first. Buffers at a
  macro pin, hold buffers and the buffers that serve the SRAMs' pin limits
  (64 fF at an output, 0.6 ns of slew at an input) stay (P5). Other buffers
  that no path needs may go.
- Each cell is resized in place with incremental legalization, and only the
  changed nets are routed again. Repair rounds with the exit rule of section
  11 follow, each judged on the extraction after its reroute. The logic does
  not change, and the ECO netlist must be equivalent to the patched copy's
  synthesis.

14.3 Acceptance of a resize
---------------------------

A resize is kept only if the following hold on the extraction after the
reroute, and is undone otherwise.

- Setup at the slow corner keeps at least 0.05 ns through every register
  below the resized cell (P2).
- Hold at the fast corner and in the shift mode stays non-negative with the
  repair rounds' margin.
- The register clock-pin slew is at most 130 ps at the typical corner, which
  leaves 20 ps of sign-off's 150 ps for the reroute (P4), and at most 200 ps
  at the slow corner. The slow cap is the typical bound times 1.54, the ratio
  of the leaves' mean slews at the slow and the typical corner in run 36.

The ECO's sessions therefore load the typical corner beside the slow and the
fast ones, and check it again after every reroute.

14.4 Stages and sign-off
------------------------

The ECO reads ``build/pfm/interval/final.odb`` and runs in stages under make,
as the release B and interval ECOs do: the clock tree resize, the signal
resize, antennas, repair rounds with the exit rule of section 11, fill,
stream-out and the ECO's own chain report. The new stages name a report
file on every ``global_route -start_incremental``, since the router
otherwise writes its congestion markers to a stale name (run 34, section 6).
``make power_views`` writes the hand-off views of ``pfm_power`` with the
release B script beside them.

``signoff/pfm_power.toml`` includes the locked limits, times every corner
with release B's cell Liberty and extraction rules, reads the patched copy's
``design.json``, takes the patched copy's synthesis as the reference for
equivalence, and has a ``[frozen]`` table from the ``pfm_interval`` database
that keeps ports, pins, pin order and outline. The own targets are run by
``make signoff``: at most 15% of the ``pfm_interval`` instances changed, no
withdrawn cell, no macro, pin or outline moved, the floorplan, clock-gate,
scan shift and four-state checks on the new database, and
``scripts/clock_tree_report.tcl``, which reports each clock's mean insertion
delay and skew at every corner and mode, each macro port's lead and each
release B move's offset before and after, and fails where one moves by more
than 0.02 ns at the slow or the fast corner.

14.5 The ECO as built
---------------------

The stages are in ``flow/power.mk``. ``power_extract`` extracts the
``pfm_interval`` database at the three corners, since the interval ECO's
rounds extract only the slow and fast ones. ``power_resize``
(``flow/power_resize.tcl`` with ``flow/power_plan.tcl``) plans and makes the
resize on that extraction, then repairs to the rounds' margins and routes the
changed nets again; ``power_rounds`` runs ``flow/power_round.tcl`` under the
release B rounds' driver with the exit rule of section 11; then fill, the
chain report, the GDS and the views. Every session loads the slow, typical
and fast corners and reads the constraints after the extraction, so that
``at_mean_arrival`` picks the port reference register as sign-off does.

- Leaves. A leaf is a ``clk`` buffer that drives only register clock pins
  and dummy loads. Every leaf is sized to ``buf_8`` and then every free leaf
  to ``buf_4``, and each register's arrival is timed at both sizes; a leaf's
  cost is the delay that ``buf_4`` adds at its registers as a share of the
  ``clk`` mean. Leaves go to ``buf_4`` cheapest first while the predicted
  mean stays within 0.014 ns of the start at the slow and fast corners and
  their registers keep 0.08 ns of setup; the others go to ``buf_8`` where
  their registers keep 0.05 ns. The timer's mean and every macro port's lead
  of the mixed tree then decide, and the dearest ``buf_4`` leaves go back to
  ``buf_8`` until both keep 0.014 ns. The remaining 0.006 ns is left to the
  reroute and the repair rounds.
- Gated leaves, below a clock gate, take ``buf_8`` only: on the workload the
  gates are mostly closed, and such a leaf saves nothing at ``buf_4`` while
  it spends the mean's budget (run 38).
- Held leaves, on a net that also holds a register, take ``buf_8`` only, and
  go back to their size where the held register's offset against the
  registers below its net moves by more than 0.01 ns. At ``buf_4`` the offset
  would move by the leaf's own delay, about 0.04 ns.
- No trunk stage is resized. A trunk ``buf_8`` costs 0.011 to 0.016 ns a
  level at the slow corner (run 37), and a repeater removed gives back about
  0.11 ns at slow but 0.05 ns at fast, so it cannot pay for the leaves, whose
  cost is mostly at slow, without moving the fast mean out of its band.
- The 300 dummy loads are removed.
- Signal buffers (``buf_16``, ``buf_8``, ``buf_4``), inverters (``inv_8``,
  ``inv_4``) and ``sdfrbpq_2`` flops go one size down, largest power first
  by the timer's vectorless estimate at the typical corner, and a resize
  stays where setup through the cell keeps 0.10 ns (the repair margin and
  0.02 ns for the reroute). Cells on a net with a port or a macro pin, hold
  buffers, the SRAM input buffers and every cell of the clock network stay.
- Acceptance. The resized leaves are listed in the stage's report. Each
  round reads them on the extraction after the last reroute, and a leaf with
  a register below 0.05 ns of setup, or a register clock pin over 130 ps at
  typical or 200 ps at slow, goes back one size before the round repairs;
  such a leaf counts as a miss in the round's reading, so the rounds do not
  end on it.
- Every incremental global route names its report file, and the nets that
  the resize changed are laid again before the estimates are read, since the
  saved global routes are those of the start (RSZ-0074 in run 38).

Run 38 found two limits of this release's stages, which stay as they are in
release 1.2 and are open. The acceptance rule reads the worst setup through
a register, at its data inputs as well as its output. Where the worst path
is one that the register captures, the resize helped it, and sending the
leaf back makes it worse (+0.057 ns before a round, +0.035 ns after it); the
rule's purpose (P2) is the paths that a register launches. And the budget
counts the macro ports' leads before the reroute: in run 38 the register
mean read +0.012 ns after it while the macro taps went 0.008 ns earlier, so
one lead reached +0.020 ns against the 0.02 ns allowed. A trial that removed
the dummy loads before sizing the leaves, so that the budget would see
their effect, moved the whole tree 0.023 ns earlier at its first buffer for
a reason not found, and was not taken (runs/38_power_eco.rst, section 6).
Run 39, with this release's order, showed the same 0.023 ns at the first
buffer, and four macro leads moved by 0.025 to 0.027 ns, so the clock tree
check failed: the budget does not hold the leads until the cause is found.

Run 39, the clean build of the release 1.2 candidate, found a limit of the
release B and interval rounds of section 11 as well: they buffer SRAM outputs
over 58 fF only in the release B ECO's first stage, and a later round's
reroute left ``u_context_bank1.u_macro/A_DOUT[29]`` at 64.14 fF against 64 fF
at sign-off, which the rounds' own reading did not count. The power ECO's
stages buffer such outputs ahead of repair in every stage and round; the
release B and interval rounds need the same step, and a miss in their
reading for any SRAM output over 58 fF, before release 1.2 can be built
again (runs/39_release_1_2.rst).
