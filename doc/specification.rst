corvina-mux specification
=========================

corvina-mux multiplexes sixteen asynchronous 150 Mb/s instrument streams into one
3.0 Gb/s link on the LFE5U-85F (speed grade 8, CABGA756). Each stream is recovered by
4x oversampling, written into an elastic store and mapped by sigma-delta justification
into one of four containers. The containers are mapped the same way into an outer
frame of 32-bit words at 93.75 MHz, which leaves the device on five 600 Mb/s LVDS lanes
with a forwarded clock. Transmit timing follows the terminal reference through phase
steps of the transmit PLLs and holds over on the local oscillator when the reference
fails. Control state is triplicated with voted feedback, the loop records being
restored from their vote at every loop update, and every block RAM port carries a
(39,32) SEC-DED code.

Figures marked *(assumed)* are not given by the customer's requirements or by a data
sheet. They are collected in `Assumed figures`_. The ports, configuration values and
reset behaviour seen at the device boundary are given in corvina-mux interface.

Frame formats
-------------

Justification rule
~~~~~~~~~~~~~~~~~~

Both levels use one rule. A server area of P positions carries Cm entities per frame,
and position k (1 to P) carries an entity exactly when (k × Cm) mod P < Cm. The entity
is one 32-bit word at both levels, so Cm is a word count. The rule is evaluated
incrementally: an accumulator is cleared at the start of every frame, Cm is added at
each position, and the position carries data when the sum reaches P, in which case P
is subtracted. Cm may take every value from 0 to P. A larger count from a loop is
clamped to P, and the clamped value is the one announced.

Justification control (JC)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A JC field is 16 bits:

========== ======= =============================================================
Bits       Field   Meaning
========== ======= =============================================================
15:7       cm      Word count of the next frame (0 to P)
6:4        frac    Remainder of the loop's sigma-delta, in eighths of a word
3:0        crc     CRC-4, polynomial x^4 + x + 1, initial value 0, over bits 15:4,
                   most significant bit first, no final inversion
========== ======= =============================================================

A status field (STAT) has the same layout with bit 15 the idle flag, bit 14 the
holdover flag and bits 13:4 zero.

Every JC and STAT field is sent three times. The far end accepts a value when at least
two copies pass the CRC and are equal. Otherwise, and for a count above P, it reports
a JC error and treats the data of that container or tributary in that frame as lost.

============================ ==========
Field                        Value
============================ ==========
JC, cm = 324, frac = 2       16'hA220
JC, cm = 94, frac = 0        16'h2F0B
JC, cm = 0, frac = 0         16'h0000
STAT, idle, no holdover      16'h8001
STAT, idle and holdover      16'hC008
============================ ==========

Outer frame
~~~~~~~~~~~

The outer frame has F words, one per core cycle. F is 1,520 at full size, so a frame
lasts 16.213 µs.

========== ================================================================================
Word       Content
========== ================================================================================
0 to 4     Alignment word of lane i: {16'hF628, lane number (4 bits), multiframe count (12 bits)}
5 to 10    Word 5 + 2k + h holds copy k of the JC of container 2h in bits 31:16 and of
           container 2h + 1 in bits 15:0 (k = 0 to 2, h = 0 or 1)
11 to 13   Word 11 + k holds STAT copy k in bits 31:16, bits 15:0 zero
14         BIP-8 of lanes 0, 1, 2 and 3 over the previous frame, lane 0 in bits 31:24
15         BIP-8 of lane 4 over the previous frame in bits 31:24, bits 23:0 zero
16 to F-1  Payload. Word 16 + j belongs to container j mod 4 at position k = j div 4 + 1
========== ================================================================================

Each container has a server area of P = (F − 16) / 4 positions. A payload position
carries the container's next word when the frame is not idle and the justification
rule selects it, and otherwise 32'h0 before scrambling. The JC in frame n gives the Cm
of frame n + 1. The three copies of one container's JC lie on three different lanes, so
a fault on one lane corrupts one copy at most. F must be a multiple of 20 and at least
120, so that a frame holds whole gearbox entries and whole rounds of the four
containers.

The multiframe count increases by one per outer frame, wraps at 4,096 and is 0 in the
first frame after a core reset.

The idle flag applies to the frame that carries it. An idle frame keeps the alignment
words, the overhead and the scrambler and carries no container words, whatever JC the
frame before announced. Its JC announces the next frame normally, so the last idle
frame announces the Cm of the first payload frame. The holdover flag repeats the
reference monitor's holdover state, sampled with the idle decision.

Whether a frame is idle is decided on its first word, from the transmit timing loop
(idle until it has settled) and from the gearbox. A frame is idle when the gearbox is
not ready at its first word or was not ready at any word of the frame before, because the
overhead that announced its Cm may not have reached the lanes. A payload frame pops a
container word at every position that the justification selects, also while the gearbox
is not ready and discards it. The far end keeps frame alignment through a stop shorter
than a frame and takes a word at each of these positions, so the container keeps its
alignment. The far end delivers the words of the stop as errored data, except where the
stop meets an alignment word or takes two of the three copies of a JC or STAT field
(`Justification control (JC)`_):

- It releases an outer frame only between two good outer alignment words, so a stop that
  meets the outer alignment words costs the two outer frames on both sides of them, every
  container frame that those touch, and the next container frame, whose counts were
  announced in a lost frame. An alignment word is good when it differs from the expected
  word in two bits or fewer, so a stop that clips an alignment word by that much does not
  meet it. The same holds for a container alignment word.
- A stop that takes the STAT copies of a frame, or the JC copies of a container in the
  outer overhead, keeps the frame but loses the data of every container in that frame, or
  of that container in the frame that the JC announces. The container loses its
  alignment and finds it again, so the cost is that of a dropped frame: every container
  frame that the frame touches and the next one.
- It releases a container frame only between two good container alignment words, so a
  stop that meets one costs each tributary of the container three container frames.
- A stop that takes the JC copies of a slot in a container frame costs that tributary its
  next container frame.

`Cost of a tx reset`_ gives what each case cost in simulation, and the largest cost. The
gearbox stop flag is part of the triplicated framer state. The first frame after a core
reset is always idle and announces Cm = 0 for every container.

BIP-8 of lane L over frame n is the exclusive OR, over every word of lane L in frame n
as transmitted (after scrambling, alignment word included), of the four bytes of the
word. It is sent in frame n + 1 and is zero in the first frame after a reset.

Scrambler
~~~~~~~~~

Every word except the alignment words is scrambled by an additive, frame-synchronous
scrambler with the generator x^31 + x^28 + 1. The 31-bit state s is set to the seed
31'h6B3C_6348 at the start of word 0. Each keystream bit is s[30] XOR s[27], which is
then shifted into s[0]. Every word, the alignment words included, consumes 32 keystream
bits, and the first keystream bit of a word is applied to bit 31. The keystream of
word 0 is 32'h65BEF216 (not applied), and the first applied keystream, that of word 5,
is 32'hCC687C4B.

The seed is chosen for a dense keystream over the overhead words. With a seed of all
ones the keystream of word 5 would be 32'h00FC0FC0 and that of word 7 would hold a run
of 24 ones, so the JC and STAT copies would go out nearly in clear. With the chosen seed
the keystream of words 5 to 15 is as follows.

====== ============ ====== ============
Word   Keystream    Ones   Longest run
====== ============ ====== ============
5      32'hCC687C4B 16     5
6      32'h5E573C23 17     4
7      32'h59DDBA73 20     3
8      32'h2E60D3D4 15     5
9      32'hBACC9AE2 17     3
10     32'hD9509BE8 16     5
11     32'h27A88952 13     4
12     32'h35D98787 17     4
13     32'h362B777D 20     5
14     32'h0EE1992A 14     4
15     32'hF3DAA0FA 19     5
====== ============ ====== ============

Taken in order, words 5 to 15 have no run of equal keystream bits longer than 5. Over
the whole frame every applied keystream word holds 8 to 24 ones. The keystream that each
lane carries (words L + 5, L + 10 and so on) has no run longer than 11 bits at full size
and 10 bits in short frames.

Run length on the lanes
~~~~~~~~~~~~~~~~~~~~~~~

An idle frame that announces Cm = 0 for every container, like the first frame after a
reset, has a zero payload and constant overhead apart from the multiframe count and the
parity bytes. On such frames the longest run of equal bits on each lane follows from the
seed. The bounds below hold for every multiframe count, with the parity bytes that each
count produces. Lane 0 reaches its bound inside the unscrambled alignment word, whose
last 19 bits are zero at multiframe count 0, so no seed can lower it.

====== ==================== ====================
Lane   Longest run, full    Longest run, short
====== ==================== ====================
0      19                   19
1      13                   13
2      14                   14
3      14                   14
4      16                   14
====== ==================== ====================

The model tests send idle frames through a multiframe count wrap and fail when a lane
exceeds its bound. With the all-ones seed the same frames would carry runs of 27, 20,
36, 32 and 30 bits on lanes 0 to 4. The keystream figures and both bound columns are
printed by scripts/keystream.py, which reads the seed from the package.

Container frame
~~~~~~~~~~~~~~~

A container frame has W words. W is 400 at full size, and at the container's nominal
640 Mb/s in local time a frame lasts 20 µs.

========== ===============================================================================
Word       Content
========== ===============================================================================
0          Container alignment word {16'hC3A5, container number (4 bits), frame count (12 bits)}
1 to 6     Word 1 + 2k + h holds copy k of the JC of slot 2h in bits 31:16 and of slot
           2h + 1 in bits 15:0
7          Loss of signal of slots 3 to 0 in bits 31:28, bits 27:0 zero
8 to W-1   Payload. Word 8 + j belongs to slot j mod 4 at position k = j div 4 + 1
========== ===============================================================================

Each slot has S = (W − 8) / 4 positions. Tributary t is carried in container t div 4,
slot t mod 4. A position selected by the justification rule carries the tributary's
next word, and any other position carries 32'h0. The JC in container frame n gives the
Cm of frame n + 1. The first container frame after a container reset uses Cm = 0 in
every slot, and its frame count is 0. W must be at least 132 so that a slot stays above
the fastest tributary.

Tributary bits are packed most significant bit first, so the first recovered bit of a
word is bit 31.

Lanes and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Outer word i is sent on lane i mod 5, so each lane carries F / 5 words per frame and
its alignment word first. Each lane sends its word most significant bit first at
600 Mb/s. The 8:5 gearbox turns five core words into eight tx cycles of 20 bits, four
bits per lane per cycle, and ODDRX2F input D0 carries the earliest bit. The forwarded
clock is a 300 MHz DDR clock from an ODDRX2F with the fixed pattern 1, 0, 1, 0, edge
aligned with the data. The far end samples every lane half a unit interval (0.833 ns)
after each forwarded-clock edge. While the gearbox read side is not running (tx reset,
a crossing reset, or before its start level is reached) every lane sends zeros. The
forwarded clock runs from the release of STOP in the start-up sequence onwards and is
not stopped by any domain reset.

Rates and margins
-----------------

All rates are in local time, which is the time of the local oscillator.

====================================== ============= ================
Figure                                 Full size     Short frames
====================================== ============= ================
Outer frame (words)                    1,520         160
Outer frame duration                   16.213 µs     1.707 µs
Container server area P (words)        376           36
Container server rate                  742.1 Mb/s    675.0 Mb/s
Container nominal rate                 640 Mb/s      640 Mb/s
Nominal outer Cm                       324.27        34.13
Container frame (words)                400           144
Container frame duration               20.0 µs       7.2 µs
Slot size S (words)                    98            34
Slot rate                              156.8 Mb/s    151.1 Mb/s
Nominal inner Cm at 150 Mb/s           93.75         33.75
Fastest tributary                      150.018 Mb/s  150.018 Mb/s
Spare slot rate                        6.78 Mb/s     1.09 Mb/s
Drain of 976 words at the spare rate   4.6 ms        28.6 ms
Rate gate (local-time ticks)           65,536        4,096
Rate gate duration                     1.311 ms      81.9 µs
====================================== ============= ================

The fastest tributary runs at 150 Mb/s + 100 ppm against an oscillator at −20 ppm,
which is 150.018 Mb/s in local time. The spare slot rate is the slot rate less this
figure, and the drain time of a full store headroom follows from it. The short-frame
configuration keeps every slot above the fastest tributary.

The store holds 1,024 words and the tributary loop holds its fill near 48 words, which
leaves 976 words (31,232 bits, 208.2 µs at the fastest tributary) for holdover.

Receiver
--------

Each tributary has its own receiver in the rx domain of its bank (rx_a for tributaries
0 to 7, rx_b for 8 to 15).

Data recovery
~~~~~~~~~~~~~

An IDDRX2F delivers four samples per 150 MHz rx cycle (Q0 earliest), so a nominal bit
is sampled four times. A transition at edge k lies between sample k − 1 and sample k,
and edge 0 lies between the previous cycle's Q3 and Q0. A two-bit phase p selects the
sample that is emitted. A transition at edge p without one at edge p + 1 is a late vote,
and a transition at edge p + 1 without one at edge p is an early vote. Transitions two
or three samples away from the selected sample do not vote, so the selected sample
stays at least a quarter of a unit interval from every transition that does not move
it.

Votes move a score between −3 and +3. A fourth net vote in one direction moves the
phase by one sample (late votes to p + 1, early votes to p − 1) and clears the score.
Votes taken in the cycle after a move refer to the old phase and are dropped. The
receiver emits one bit per cycle. A move from phase 0 to phase 3 emits two bits in one
cycle (the previous Q3, then the present Q3), and a move from 3 to 0 emits none, so the
bit count follows the tributary's rate. Bits are packed most significant bit first into
32-bit words, and each word is presented with a one-cycle strobe.

With runs of at most R bits without a transition, the receiver follows a frequency
offset up to 0.15 / (4R + 2). The tributary line code is taken to be scrambled NRZ with
no run longer than 64 bits *(assumed)*, which gives ±580 ppm against the ±120 ppm that
a tributary at ±100 ppm and the oscillator at ±20 ppm can reach.

Loss of signal
~~~~~~~~~~~~~~

Loss of signal (LOS) is declared when no transition is seen in 256 consecutive rx
cycles (1.71 µs). It is asserted 260 cycles after the input goes constant and released
4 cycles after the first transition. The run-length limit of the line code keeps LOS
clear on a live tributary. During LOS the receiver keeps emitting bits of the held
level, so the store keeps filling. In core, LOS holds the tributary loop (see
`Tributary loop`_) and is reported in word 7 of the container frame.

Rate meter
~~~~~~~~~~

The receiver reports its slips to core on two triplicated toggles. The early toggle
flips on every wrap of the phase from 0 to 3, which emits two bits in one cycle, and the
late toggle flips on every wrap from 3 to 0, which emits none. A toggle flips on the
registered wrap flag, one cycle after the wrap is registered. The copies of each
toggle leave the receiver straight from their flip-flops and are synchronized into core
separately (see `Clock-domain crossings`_), so the long wire falls on the crossing. The
placer still draws the toggles towards core, and their next state therefore comes from
the voted wrap flags alone, with no phase-tracking logic in front of that wire.

Core compares the voted toggles with their values of the cycle before and keeps a
triplicated 10-bit binary slip count. An early change counts up and a late change counts
down. Both in one cycle leave the count unchanged, which happens only when a receiver
reset clears both toggles.

Every change is seen in core. The phase moves on the fourth net vote after a move, and
the votes of the cycle after a move are dropped, so two moves are at least 5 rx cycles
apart. Two wraps in the same direction have at least one other move between them, so one
toggle changes at most once in 10 rx cycles (66.7 ns, 6.25 core periods), and the two
toggles together at most once in 5 rx cycles. With the routed delay bound of one core
period, a toggle level is held at the synchronizer inputs for at least 56 ns, so every
copy samples each level on at least two core edges. A phase that oscillates between 3
and 0 (transitions at samples 1 and 3 in every cycle, the extreme of input jitter)
reaches both limits, with late and early wraps alternating every 5 rx cycles. A
simulation assertion in the receiver flags a toggle that changes within 10 rx cycles of
its previous change.

Core measures the rate against local time over a gate of 2^G local-time ticks, with
G = 16 at full size and 12 with short frames. At every gate boundary the rate of the gate
just ended is::

    rate = 3 × 2^G + ((slips now − slips at the last boundary) mod 1,024, as signed)

The rx clock runs at exactly three times local time, so a gate holds 3 × 2^G rx cycles
and the rate is the number of bits recovered in the gate. A tributary at 150 Mb/s reads
196,608 at full size and 12,288 with short frames. One count is 5.1 ppm at full size and
81.4 ppm with short frames. A slip within a few core cycles of a boundary can fall in
either gate, so the rate lies within ±2 of 3 × 2^G × (1 + offset), where offset is the
tributary's offset from the local oscillator. The difference is unambiguous while fewer
than 512 slips fall in one gate, which allows ±2,604 ppm at full size, well beyond the
±580 ppm that the receiver can follow.

A gate boundary is a change of the gate index, bits 19 to G of the core view of local
time. The core view moves by at most one tick per core cycle, because its 50 MHz source
changes at most once per core period and its Gray code crosses one step at a time. It
jumps only when it reloads from 0 after a core reset. A change of index in the cycle
after the view read 0 is not a boundary, so the reload never ends a gate. One triplicated
register beside local time (rate_gate) detects the boundary for every tributary and
sends its three copies to the sixteen rate crossings, each of which votes them beside
itself, so every gate ends one core cycle after its index changed.

The rate is held in a triplicated register with a valid flag. The first boundary after a
core reset only records the count, so the first rate is valid one to two gates after the
reset (1.3 ms to 2.6 ms at full size). A core reset returns the count to 0, and a toggle
that is high reads as one change three core cycles after the release, before the
earliest boundary at five cycles. A receiver reset clears both toggles, which can read
as a slip, and the first cycle after it emits no bit, which no toggle reports, so the
difference across it means nothing. The rate is therefore also marked invalid while the
tributary's store is not ready, and the first boundary after the store is ready again
only records the count, as after a core reset, so the next rate covers a whole gate. This
covers every receiver reset, because the store goes through its crossing reset with the
receiver.

The rate register is set to 3 × 2^G by a core reset and loads only at a boundary that
ends a valid gate, that is with the valid flag about to be set. It therefore always holds
the last valid rate, and the loops read it whatever the state of the valid flag.

Store
-----

Each tributary has an elastic store written in its rx domain and read in core.

Word format and code
~~~~~~~~~~~~~~~~~~~~

The store holds 1,024 words of 39 bits, {check[6:0], data[31:0]}, in three EBRs
configured 1,024 × 18. The code is a Hsiao (39,32) SEC-DED code. Check bit r is the
exclusive OR of the data bits whose column has bit r set. The columns are the 32
weight-3 vectors of seven bits other than 7'h07, 7'h38 and 7'h49, which leaves every
check row with 13 or 14 data bits:

======== ====== ====== ====== ====== ====== ====== ====== ======
Bits     +0     +1     +2     +3     +4     +5     +6     +7
======== ====== ====== ====== ====== ====== ====== ====== ======
0 to 7   0B     13     23     43     0D     15     25     45
8 to 15  19     29     31     51     61     0E     16     26
16 to 23 46     1A     2A     4A     32     52     62     1C
24 to 31 2C     4C     34     54     64     58     68     70
======== ====== ====== ====== ====== ====== ====== ====== ======

On a read the syndrome is the recomputed check XOR the stored check. A zero syndrome
delivers the data unchanged. A syndrome of weight 1 (a check-bit error) or equal to a
data column is a single error: the data bit is corrected and the SEC flag is set. Any
other non-zero syndrome is a double error: the data is delivered uncorrected and the
DED flag is set.

Admission, overflow and dropped bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store takes a word offered by the receiver into an input register whenever the rx
domain is out of reset and the register is empty or is being written to the store in
the same cycle. This includes the first rx cycle after an rx reset and every cycle in
which the crossing is not ready. The register is written to the store when the
crossing is ready and the store is not full, one rx cycle after the word was taken at
the earliest. Full is judged against a registered view of the synchronized read
pointer, which can only lag, so a place freed by a read becomes usable one core cycle
and 2 to 4 rx cycles later.

A word offered while the register holds a word that cannot be written is dropped, and
the dropped-bit count grows by 32. The count is 32 bits wide in the rx domain, wraps at
2^32 and is cleared by the rx domain reset. Continuous drops reach 2^32 bits after
28.6 s at the fastest tributary, so a host that matches losses against the count over a
longer outage must read the monitor's dropped-bit counters with a snapshot and clear at
least every 28 s. When space returns, or the crossing is
ready again, the held word is written first, so the words lost in a run of drops are
the ones offered after it. A word held in the register is lost by an rx reset and kept
through a crossing reset. Words discarded by a crossing reset are not counted.

Read side and latency
~~~~~~~~~~~~~~~~~~~~~

A read request pops one word when the store is not empty and is ignored otherwise. The
data and the valid strobe appear exactly 3 core cycles after an accepted request (block
RAM output register, fabric register, decode register). The SEC and DED flags follow a
cycle later with the word's address, because they are classified from a registered
syndrome. The
fill is the synchronized write pointer less the read pointer (0 to 1,024 words). The
decoded write pointer and the difference are each registered, so the fill lags the
synchronized write pointer by two cycles and the read pointer by one. While the crossing
is not ready the store reads as empty, and the fill reads 0 from the next cycle. A written word
becomes visible to the read side once its pointer has passed one more rx register and the
two-stage synchronizer.

Each pointer copy passes one register of its own domain (tmr_export) before the other
domain's synchronizer, so that a pointer's copies and its voter have no net in common with
the far domain. Without that stage the placer drew pointer copies 20 to 35 tiles from their
voter towards the other side's synchronizer, and those were the worst rx paths of release
1.2. The stage adds one source cycle to each pointer crossing. It takes its domain's
reset rather than the crossing clear, so that the clear level has no sink towards the
other domain either, and it follows a cleared pointer one cycle later, while the partner
has not yet seen the clear.

Loops
-----

Update sequence
~~~~~~~~~~~~~~~

Each container has one tributary engine (trib_engine) that updates its four tributary
loops, and one container engine (cont_engine) updates the four container loops. The
state of every loop is held in three copies, one in each core control instance
(loop_copy). An engine holds no loop state. It contains a triplicated input snapshot,
one arithmetic pipeline and an unvoted staging register for each copy of each loop.

An update is started by the walker's word 0 of the container frame (tributary engines) or
by outer word F − 64 (container engine). In the following cycle snapshot copy k latches
copy k of every input: fill, rate and hold of the four loops, the container frame
duration, and kp, ki and slew from configuration shadow copy k. Three passes follow, and
pass k reads snapshot copy k and the voted loop state. A pass issues loop 0, 1, 2 and 3
on four consecutive cycles, and each result is written into staging register k of its
loop. A pass issues only after the previous one has left the pipeline. On one common
commit cycle every state copy loads its own staging register. In every other cycle the
records and the duration filter of each copy hold, and only the step counter advances.

================================ ================================ ==============================
Cycle after the start pulse      Tributary engine                 Container engine
================================ ================================ ==============================
1                                Snapshot latched                 Snapshot latched
Pass 1 (copy 0)                  2 to 12, issues 2 to 5,          2 to 8, issues 2 to 5,
                                 staging written 9 to 12          staging written 5 to 8
Pass 2 (copy 1)                  13 to 23                         9 to 15
Pass 3 (copy 2)                  24 to 34                         16 to 22
Commit                           35                               23
Done strobe, new Cm and frac     36                               24
================================ ================================ ==============================

The update step is a 6-bit counter {pass, offset} held in every state copy. Pass 0
holds idle (0), latch (1), commit (2) and done (3), and passes 1 to 3 count the offset
from 0 to 10 (tributary) or 0 to 6 (container). The issue at offset o is written into
staging at offset o + 7 (tributary) or o + 3 (container). The rate filter of the loop and
the duration filter of the tributary engine are complete two cycles after the issue and
are written into staging at offset o + 2. Each copy computes its next step
from the majority of the three step copies and its own start input, so a copy released
from reset one cycle late joins the others on the next clock. A start that arrives while
an update runs is ignored. A core reset in the middle of an update returns the step to
idle, and no commit follows.

Upset isolation rests on these rules:

* Every pipeline register is loaded on every cycle. Each issue reloads all of them,
  including the multiplier operands, from snapshot copy k and the voted state, so no
  register carries a value from one pass into the next.
* Snapshot copy k latches, and staging k is written, on the step decoded from state
  copy k, not on the vote. A fault in one of these decodes reaches copy k only.
* The read selects of the pipeline are decoded from the voted step and registered.
  A fault in them changes the operands of one issue.
* The engine votes the whole loop state with one kept majority voter, and each copy
  votes only its step counter and the announced Cm and frac of its four loops. The
  voters raise no flag. The disagreement of the loop state is detected by control_check
  (see `Disagreement`_).

One upset in a snapshot copy, in a staging register, in the pipeline during one issue, in
one state copy or in the registered commit flag of one copy therefore reaches at most one
copy of the loop state. An upset in the step counter is removed by the vote on the next
clock. An upset in the records or the duration filter stays in its copy until the next
commit rewrites it from the vote, at most one container frame later (20 µs at the
full frame size, see `Loop records between updates`_), and control_check flags the
disagreement until then. An upset that is captured by the voter or the select registers
of the engine and by several copies in the same cycle is not masked. Registers of the
engines and of the copies enroll in the upset registry of the testbench.

The select and commit signals are registered from the next step because the ECP5
mapping copies a select that is decoded in front of a wide multiplexer into every bit of
it, which doubled the size of each state copy.

Loop records between updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The records are not rewritten from the vote on every clock, because a per-cycle vote and
its load multiplexer cost two LUTs per bit in each of the three instances, which the
device did not have room for. Holding the records maps to the flip-flops' clock enable,
and the one voter in each engine serves all three passes. The change took the
synthesized image from 76,982 to 65,534 LUT4 equivalent (commits 200b640 and 980ee0e),
together with the registered store read request of the container multiplexers. An upset in a record is therefore
masked by the vote until the next update rewrites it, and the records lose their
protection only when two copies of the same bit are upset before that update. At 10^-7
upsets per bit per day *(assumed)*, a bit is upset within one container frame of 20 µs
with probability p = 10^-7 × 20 µs / 86,400 s = 2.3 × 10^-17.

=========================================== ======================
Figure                                      Value
=========================================== ======================
Two of three copies of one bit, 3 p²        1.6 × 10^-33 per frame
Record bits, 4 × 450 + 128                  1,928
Container frames per year                   1.58 × 10^12
Unmasked record upset per year              4.9 × 10^-18
=========================================== ======================

Tributary loop
~~~~~~~~~~~~~~

The tributary loop runs once per container frame. Its output is Cm and frac for the next
container frame. The feed-forward term F is the tributary's measured rate times the
container frame's measured duration, each taken through its own low-pass filter, and a
PI correction acts on the fill error. With e the fill error in words, a its part within
the window of ±2 words, T the word target and r the sigma-delta residue, an update
computes::

    ρ' = ρ + ((rate − R0) × 2^12 − ρ) div 2^12                  (2^-12 counts)
    δ' = δ + ((duration − D0) × 2^20 − δ) div 2^10              (2^-20 ticks)
    R  = R0 + ρ' div 2^12,   D = D0 × 2^7 + δ' div 2^13
    F  = (R × D) div 2^(G − 4)                                  (2^-16 words)
    e  = fill − 48
    a  = max(−2, min(2, e)),   b = e − a
    P  = sat(kp × b + (kp × a) div 2^6)
    I' = sat(I + sat(ki × b + (ki × a) div 2^11))
    T  = clamp(F + P + I', lower, upper)
    lower = max(0, T_last − slew × 256)
    upper = min(S × 2^16, T_last + slew × 256)
    I  = I                      if T was clamped high and e > 0,
                                or clamped low and e < 0
       = I'                     otherwise
    Σ  = T + r
    Cm = Σ div 2^16,  frac = (Σ mod 2^16) div 2^13,  r = Σ mod 2^16

sat limits a value to −2^24 to 2^24 − 1, and div rounds towards minus infinity. The rate
is the number of recovered bits in a gate of 2^G local-time ticks, read from the rate
register of the tributary (see `Rate meter`_), with G = 16 at full size and 12 with
short frames. Its nominal value R0 is 3 × 2^G (196,608 and 12,288). The duration is that
of the last complete container frame of the walker in 20 ns local-time ticks, and its
nominal value D0 is W × 5/2 (1,000 ticks at full size and 360 with short frames). F is
then the number of words that the tributary delivers in one container frame, W × 15,360
(6,144,000, or 93.75 words, at full size) for nominal inputs.

ρ and δ are exponential averages of the deviations from R0 and D0, over 4,096 updates
(82 ms) for the rate and 1,024 updates (20 ms) for the duration. ρ keeps its value on a
rate outside R0 ± R0/16 and while the loop is held. δ keeps its value on a duration
outside D0 ± D0/4, which covers a timer that is not yet valid and a frame stretched by
framed idle. ρ is part of each loop's state. δ belongs to the engine, is the same for
its four loops and runs whatever their hold. Both are reset to 0, so the filters start
at the nominal rate and duration. Within the two windows F stays below 1.33 times its
nominal value and needs no limit.

The filter lengths follow from what each input carries. The duration averages exactly
D0, because the container loop holds the container at 2/5 word per local-time tick, and
the frame start that bounds it jitters by about 11 ticks p-p because of the uneven
placement of the container words in the outer frame. Its filter therefore costs no
acquisition after a reset and only has to stay below the far end's 10 Hz. The rate
follows the tributary, so its filter trades the wander that it passes against the time
for which the integrator carries an offset step. At 40 ppm/ms the tributary's frequency
is a 100 Hz triangle of ±100 ppm, which the 82 ms filter passes at 2 %. The integrator
takes up an offset step at the full gain within a few updates, and then hands it over to
ρ with the filter's time constant. A step of 200 ppm moves the fill by at most 3 words.
The rate filter reaches 1 ppm of a 100 ppm offset 0.38 s after the first valid gate.

Within ±2 words of the setpoint the gains are kp/64 and ki/2,048, and beyond it the full
gains act on the part of the error outside the window, so the proportional term stays
continuous. With the designed gains the loop therefore has a bandwidth of about 30 Hz
near the setpoint at full size, and it acquires and drains at the full gain. The fill is
counted in whole words, and at the full gain its dither would reach the link (see
`Far-end desynchronizer`_).

A core reset clears I, r and both filters, so the filters start at nominal, and sets
the word target to the nominal count, which is the tributary bits in a container frame at
its nominal 640 Mb/s divided by 32, W × 150/640 words. In 2^-16 words this is exactly
W × 15,360: 6,144,000 (93.75 words) at full size and 2,211,840 (33.75 words) with short
frames. Every update, the first after a reset or a hold included, moves the target by at
most the slew.

The loop is held while its store is not ready, while the tributary is in LOS or disabled,
and before its container's frame timer has seen two frame starts. A held update announces
Cm = 0 and frac = 0 and leaves ρ, I, T and r unchanged. The slot then carries no data and
the store fills.

================ ========= ==================================================
Quantity         Format    Unit
================ ========= ==================================================
fill             u11       words
rate             u18       recovered bits per gate of 2^G ticks
duration         u16       20 ns local-time ticks
ρ                s27       2^-12 bits per gate, deviation from R0
δ                s30       2^-20 ticks, deviation from D0
R, D             u18, u18  bits per gate, 2^-7 ticks
kp, ki           u18       2^-16 words per word of fill error, per update
slew             u16       2^-8 words per update
F                u24       2^-16 words
P, I             s25       2^-16 words
T                u25       2^-16 words, 0 to S × 2^16
r                u16       2^-16 words
Cm, frac         u9, u3    words, eighths of a word
================ ========= ==================================================

The loop's designed gains are kp = 16,384 (0.25 word per word), ki = 2,048 (1/32 word
per word) and slew = 256 (one word per update). Each tributary engine uses three
18 × 18 products (R × D, kp × b and ki × b) for its four loops. The products with a are
a shift of the gain, because the magnitude of a is at most 2. D is read to 2^-7 ticks (7.8 ppm) so that
R × D fits one multiplier, and the integrator removes the rounding.

Drain after an outage
~~~~~~~~~~~~~~~~~~~~~

After payload resumes, the excess fill X above the setpoint is drained at the spare rate
v = S − F of the fastest tributary, which the output reaches at the slew s per update.
The output ramps up in v/s updates and back down in v/s updates, and the two ramps
together drain v²/s words, so the drain takes::

    N = X / v + v / s                                           (updates)

The integrator is frozen while the output is limited, so the proportional term starts the
ramp down about kp⁻¹ × v words above the setpoint (17 words at full size). The ramp down
itself drains v² / (2s) words, and this must stay below the 48 words under the setpoint,
which gives the minimum slew s = v² / 96.

=============================================== ============= ==============
Figure                                          Full size     Short frames
=============================================== ============= ==============
Fastest tributary per container frame (words)   93.761        33.754
Spare v (words per update)                      4.239         0.246
Minimum slew v² / 96 (words per update)         0.187         0.00063
Minimum slew setting                            48            1
Ramp at the designed slew (updates)             4.2           0.25
Drain of 976 words, N                           234.5         3,968
Drain of 976 words, time                        4.69 ms       28.6 ms
Ramp-down cost at the designed slew (words)     9.0           0.03
=============================================== ============= ==============

A second outage is hitless only after the drain of the first one is complete. The
minimum interval between outages is therefore the drain time of the table.

Container loop
~~~~~~~~~~~~~~

The container loop runs once per outer frame, started by the framer at word F − 64, and
commits before the frame's last word. It sets the outer Cm so that the container takes
exactly 2/5 of a word per local-time tick (640 Mb/s). With d the outer frame duration
in ticks and r5 the remainder in fifths of a word::

    q    = (2d + r5) div 5,   r5 = (2d + r5) mod 5
    Cm   = min(q, P)
    frac = (8 × r5) div 5

The division is a multiply by 52,429 / 2^18, which is exact below 2^18. A duration
outside ±1/16 of its nominal value (811 ticks at full size, 85 with short frames) is
replaced by the last accepted duration, which a core reset sets to the nominal value.
In an idle frame, and on the first update after one, the last accepted duration is used
because the measured one may span the idle time. While idle the output is still
computed, so the last idle frame announces a usable count, but r5 does not advance. The
container loop has no proportional or integral term and no slew limit.

The container engine uses one 18 × 18 product for the four loops. The product is
pipelined and the loops are issued on consecutive cycles, so a second multiplier would
only be idle. The four container loops have the same inputs and hold the same state.

Far-end desynchronizer
~~~~~~~~~~~~~~~~~~~~~~

The demultiplexer model smooths each tributary with a type-2 phase loop of 10 Hz
bandwidth and damping 0.707 *(assumed)*. It acquires at 1 kHz and halves the bandwidth
after every four envelope time constants until it reaches 10 Hz. Wander is the loop's
phase error in tributary unit intervals, and its peak-to-peak value must stay within
64 UI *(assumed)*. The model reports peak-to-peak and RMS wander and MTIE over windows
of 20 µs, 100 µs, 1 ms and 10 ms.

The desynchronizer settles 0.42 s after it starts, which is beyond any top-level run.
The wander figures therefore come from `make wander`, which steps one tributary one
container frame at a time at full size for 1.5 s of simulated time (1.6 s with an
outage). Each step takes the tributary bits, the store fill, the gate rate and the
container frame duration at the walker's frame start, runs one tributary loop update,
places the container words in the outer frames by the container loop and both
justification rules, and samples the desynchronizer at the far-end arrival of the next
container alignment word, as the demultiplexer model does. The oscillator is at
−20 ppm and term_ref at +15 ppm. Every loop update is also run through the RTL loop on
the same inputs, and Cm, frac, the target and the integrator must agree on every update.
The run fails when a case exceeds the tolerance or disagrees with the RTL.

Statistics start when the desynchronizer has settled. The source column is the
desynchronizer error for the tributary clock alone, sampled at the same instants, and
the output column is the desynchronizer output against the tributary. Figures are in UI.

========================== ======== ======= ======= ======= ======= ========== ==========
Tributary                  p-p      MTIE    MTIE    MTIE    MTIE    Source     Output
                                    20 µs   100 µs  1 ms    10 ms   p-p        p-p
========================== ======== ======= ======= ======= ======= ========== ==========
−100 ppm                   44.7     16.4    35.7    40.9    43.0    0.0        0.5
−30 ppm                    44.9     20.1    36.4    42.8    43.5    0.0        0.6
0 ppm                      44.6     20.1    36.2    39.6    43.1    0.0        0.6
+45 ppm                    44.3     19.9    35.8    40.9    43.2    0.0        0.6
+100 ppm                   44.0     19.8    35.3    42.3    43.3    0.0        1.6
±100 ppm at 40 ppm/ms      58.0     20.1    36.2    43.6    53.9    37.5       39.6
−60 ppm, +0.01 ppm/ms      44.6     20.2    35.8    42.4    43.4    0.0        1.3
========================== ======== ======= ======= ======= ======= ========== ==========

Every case is within the tolerance. The error is the word count in flight between the
tributary and the far end, sampled at the far-end arrival of the container alignment
word. That arrival jitters by 262 ns p-p (1.2 words), because the outer overhead, the
outer justification and the lane groups of five words place the container words
unevenly, and this jitter makes up nearly all of the remaining error. With the samples
moved to uniform instants in the testbench's arithmetic, 5.7 to 7.3 UI p-p remain for
the constant and slowly drifting offsets and 20.5 UI at 40 ppm/ms. The drifting case adds
the tributary's own wander, 37.5 UI p-p at the far end for the tributary clock alone.
With the measured rate and duration fed forward without their filters, the +45 ppm case
reaches 68.2 UI and the drifting case 126.5 UI.

A reference outage of 100 µs idles the link for 172 µs, and 100 µs of tributary LOS
holds the loop for 5 updates. Either stops the slot, so the desynchronizer sees a phase
hit of the stopped time at the tributary rate (26,334 UI and 15,883 UI p-p, with 808
and 517 words in the store at the peak). The tolerance does not cover such a hit.
Before the event the wander is 42.8 UI p-p in both cases, and from 0.3 s after payload
resumes it is 44.4 UI and 44.5 UI p-p.

Container multiplexer
---------------------

Each container multiplexer walks its container frame ahead of the outer framer and
keeps a prefetch buffer of 16 decoded words, so the framer finds a word ready whenever
the outer rule selects the container. The walker advances one word per core cycle while
fewer than 16 words are in flight or buffered. At word 1 it waits until all four
tributary loops have committed since the frame started, so the JC words always carry
the new counts. The counts for the next frame are taken at each loop's commit and
clamped to S, and they become the frame's own counts when its alignment word is walked.

At a data position the walker reads the tributary's store. If the store is empty, the
position carries 32'h0 and an underrun strobe is raised, and the tributary loses a
word. The read request is decided from the walker vote and the empty flag and is
registered in the multiplexer before it reaches the store, because the store's read
counter lies far from the voters. The empty flag that the multiplexer sees is itself
registered in the store (empty_seen, triplicated) and is one core cycle late, because
the pointer compare and the request logic did not fit in one cycle together. A store is
read at most every fourth cycle, so the flag seen at the next read of a store always
includes the read before it. The store cannot turn empty in the cycle between,
because one store is read at most every fourth word. Every word, read or generated,
passes through the same 4-cycle pipeline (request register and store latency), so words
reach the buffer in walk order. A container draws at most one word every four core
cycles, so 16 buffered words cover the 27-cycle wait for the loops and the read latency.
A pop returns its place in the reservation count one cycle later, so that the framer's
pop decision is registered before it reaches the count. The count then errs high for
one cycle, which can only hold the walker back when the buffer is full.

The prefetch buffer is a distributed RAM of 16 words per container. Each word is
stored as a (39,32) codeword, encoded on entry and decoded into the head register, so
the word offered to the framer comes from a register. A word that finds the buffer
empty and the head free goes straight to the head. The decoder corrects a single error
and pulses ecc_sec, and flags a double error on ecc_ded and passes the word on
uncorrected.

Outer framer
------------

The outer framer runs one word per core cycle. At a payload position it evaluates the
outer rule for the position's container and, when the frame is not idle, pops the
container's next word. The gearbox ready terms only decide whether the next frame is
idle (see `Outer frame`_), in the control blocks. The framer fields that the word assembly reads (word index,
multiframe count, scrambler state, announced counts, frame state and word flags) are
registered once per copy at the framer's input, with the reset values of the control
blocks, and voted there. Each copy then reaches the framer from a register beside its
voter, and has a whole cycle to cross from its control block, where the control copies
lie up to 99 tiles from the framer. The framer therefore works one cycle behind the
control blocks, and all its outputs (pops, gearbox data and valid, the idle flag) move
together. If the container has no word ready, the position carries
32'h0 and an underrun strobe is raised. The pop request leaves out the container's ready
flag, which the multiplexer applies to it, so the flag does not travel to the framer and
back within one cycle. For the same reason the framer takes the container's head word
without its ready flag, and the multiplexer holds that word at zero whenever no word is
ready (after a pop that finds nothing to load, and during a core reset). A simulation
check in the framer stops a run if a container that is not ready offers a non-zero word. The outer
counts of a frame are the ones announced in the frame before. The container loops are
started at word F − 64, their results are latched at commit and announced from the
next frame on.

Words are assembled and scrambled in a two-cycle pipeline and shifted five at a time
into a 160-bit gearbox entry, lane 0 in bits 159:128 and lane 4 in bits 31:0.

Gearbox
-------

The gearbox is an asynchronous FIFO of 4 entries, written in core and read in tx.
Each entry holds the five lane words as (39,32) codewords, 195 bits in flip-flops. The
entries are read through a multiplexer into a tx register, decoded in a second tx
stage and corrected as the lane register loads, with the same ecc_sec and ecc_ded
pulses as the prefetch buffer. The syndrome is classified in two further tx stages, a
weight count and the decision, and the five flags of an entry leave one per cycle,
starting four cycles after its fetch. Distributed RAM is not used here, because nextpnr packs
a RAM read LUT together with the tx register that it feeds into one slice, whose clock
is the RAM write clock. One entry arrives every 5 core cycles and one leaves
every 8 tx cycles, both 53.3 ns. The read side starts in the cycle after a new entry
makes the start level of 2 visible, and drops older surplus entries first, so every
start gives the entries the same age and the latency is the same after every start.
Each entry is loaded into a 160-bit shift register whose top four bits of each lane
drive ODDRX2F D0 to D3.

============================================= ==========================
Figure                                        Value
============================================= ==========================
Depth                                         4 entries of 160 bits
Start level                                   2 entries
Underflow margin                              6 tx cycles (40 ns)
Overflow margin                               about 81 ns
Core word to lane bits, lane 4                118.7 to 125.3 ns
Core word to lane bits, lane 0                161.3 to 168.0 ns
Entry written before it is read               at least 68.7 ns
============================================= ==========================

The latencies exclude the ODDRX2F. The write side accepts entries whenever the crossing
is out of reset, so the read side can reach its start level, and it reports ready to
the framer only once the read side runs. An underflow stops the read side, sends zeros
on every lane, drops the ready and restarts from the start level. An entry offered
while the FIFO is full is dropped.

Transmit timing
---------------

PLL_T and PLL_C always take local_ref and never lose their reference. The transmit
timing loop in core compares the core clock with term_ref and moves the stepped outputs
(CLKOS) of both PLLs through the dynamic phase port, so the link follows the terminal
reference. The feedback outputs are never stepped.

Phase detector
~~~~~~~~~~~~~~

The term_ref edge count R (a triplicated Gray counter in the term_ref domain) is
synchronized into core and registered once more beside the detector, where C counts
core cycles. Because 5 × 75 MHz = 4 × 93.75 MHz,
the value 5R − 4C is constant when core is locked to term_ref, and one unit of it is
2.667 ns. It is summed over an update interval of 80 core cycles (853.3 ns), which
resolves 33.3 ps. An interval in which the sampled count advances by more than 2 in one
cycle, or stays still for four cycles, is faulty and is not used.

Loop filter and steps
~~~~~~~~~~~~~~~~~~~~~

At the start of every interval the loop takes the last total. With e the total less
the phase offset, in 33.3 ps units::

    I = sat(I + 4e)
    u = sat(I + 512e)                  sat limits to ±61,439
    N = N + u
    N ≥ 65,536:  one PLL_C step forward (PHASEDIR = 1), N = N − 65,536
    N ≤ −65,536: one PLL_C step back (PHASEDIR = 0), N = N + 65,536

A PLL_C step is 1/8 of its VCO period (222.2 ps) and a PLL_T step 1/8 of its VCO period
(208.3 ps), so 16 PLL_T steps equal 15 PLL_C steps. Every PLL_C step adds ±16 to a step
debt counted in 13.9 ps units, and a PLL_T step subtracts 15. A PLL_T step is issued
when the debt reaches ±16. When the debt stands at ±15 and the loop calls for a PLL_C
step in the same direction, that step waits one update and the owed PLL_T step is
issued instead, so PLL_T never needs two steps in one update. The tx and core clocks
keep their relative phase within one PLL_T step. PHASEDIR is set with the request, PHASESTEP is high for two core
cycles, and the falling edge that applies the step comes 3 cycles after PHASEDIR and 2
after the rise. PHASEDIR and PHASESTEP come from a triplicated port stage, which only the
core hard reset clears, because the core reset is asserted at any point of a pulse. A
pulse that has begun therefore runs its two cycles with PHASEDIR held. The core reset
clears the sequencers asynchronously, so their outputs reach the port stage through a
two-stage synchronizer, and a pulse takes the direction seen in the cycle before it. The
port outputs follow the sequencers by three cycles. The sequencers are idle in reset, so a
pulse that starts at the port after the reset is asserted is one that the sequencer
began before it, and none starts later than two core cycles into the reset. Steps of one PLL are at least 32 core cycles (341 ns) apart. PHASESEL
is 00 (CLKOS) and PHASELOADREG is 0 on both PLLs. The vendor documentation does not
state the behaviour of the phase port, so the following is assumed: PHASESEL 00 selects
CLKOS, PHASEDIR 1 advances the output, the step is applied on the falling edge of
PHASESTEP with at least 5 ns of pulse and of setup, steps of one PLL are at least
250 ns apart, a step takes effect at the next phase-detector edge, and the output phase
rotates without limit. The project's EHXPLLL model implements these rules.

The saturation of u allows at most 15 PLL_C steps in 16 updates, so the tracking range
is ±244 ppm. A ±40 ppm offset takes one PLL_C step every 5.6 µs. The gains are equivalent to a
loop of about 3.8 kHz bandwidth with damping about 1.3.

Phase build-out occurs on the first good interval after the reference is accepted, and
whenever the magnitude of e exceeds 4,096 units (136.5 ns). The present total becomes
the new offset, e becomes 0 and no clock moves. After a faulty interval the next good
one also builds out.

Reference monitor
~~~~~~~~~~~~~~~~~

The reference monitor samples the term_ref edge count in the reg domain, at 50 MHz
local time, and decides loss and qualification there.

======================= ================================ ============================
Check                   Rule                             Figures
======================= ================================ ============================
Silence                 Sampled count unchanged          90 reg cycles (1.8 µs)
Window                  Edges in every window of 100     147 to 153 (150 expected)
                        reg cycles (2 µs)
Qualification gate      Edges in a gate of 2,500 reg     3,747 to 3,753 (3,750
                        cycles (50 µs)                   expected)
Range                   Edges in every gate while        3,743 to 3,757 (±7 edges)
                        qualified
======================= ================================ ============================

A silence or a window outside its band is a fault. A fault while qualified declares
loss, clears the qualified state and sets holdover. Gates run continuously and every
fault restarts the gate, so a gate that ends has seen a clean reference throughout. A
gate that ends clean with its count in the band qualifies the reference and clears
holdover. At power-up the reference is neither qualified nor in holdover.

While the reference is qualified, every gate that ends clean is checked against the
wider range band. A count outside it declares the reference out of range, which clears
the qualified state and sets holdover as a loss does. The monitor pulses range_event (reg
domain) for an out-of-range declaration and loss_event for a loss, never both. The
reference is then qualified again by a clean gate in the qualification band, as after a
loss.

Both bands are in whole edges and include the ±2 edge uncertainty of a difference of
two sampled counts (design review, DR-7). A gate therefore always accepts a reference
within ±266 ppm, whose true count lies within 1 edge of 3,750, and always rejects one
beyond ±1,333 ppm, whose true count lies more than 5 edges away. The window band has
one edge of margin over the uncertainty.

The range band is wider than the qualification band by the 4 edges that the counts of
one offset can spread over, so the decision has hysteresis and every constant offset
settles into one state. A reference that was qualified has a true count within 5 edges
of 3,750, so every later gate at the same offset counts within 7 edges and is never out
of range. A reference beyond ±1,333 ppm is never qualified. Between ±266 and
±1,333 ppm a reference is qualified by the first gate that counts within the
qualification band and then stays qualified. A qualified reference is never declared out
of range within ±1,333 ppm and always beyond ±2,400 ppm (a true count more than 9 edges
away), by the first gate that lies wholly beyond that offset, so at most 100 µs after the
offset is reached. A qualified reference between ±244 ppm, the tracking range of the
loop, and ±2,400 ppm can stay qualified without being tracked, and the loop then repeats
phase build-out (see `Loop filter and steps`_). Such an offset is more than ten times
the reference's assumed ±20 ppm.

Loss reaches core at most 1.93 µs after the last edge of a clean stop (by silence, or
earlier by the window), and at most about 2.2 µs after the onset of stray edges, which
only the window catches.

Holdover and return
~~~~~~~~~~~~~~~~~~~

Holdover is entered by a loss or by an out-of-range gate, and both end in the same
way. Qualified and holdover cross into core together, and the loop runs only while the
reference is qualified and not in holdover. Otherwise it stops stepping at once, keeps
its integrator and accumulator, marks itself unsettled and requests idle frames. Any
step already begun completes, and PLL_T completes the steps owed by the debt. The link
then runs on the local oscillator. No clock stops and no control state is reset during
holdover.

On return the reference is qualified after the window that contains the return and one
clean gate, at most 52.1 µs. The loop builds out on the next update interval and is
settled when 25 consecutive updates have an error within ±160 units (5.33 ns), at most
22.2 µs after the reference is accepted. The framer sends payload from the next frame
boundary.

Hitless outage limit
~~~~~~~~~~~~~~~~~~~~

Payload stops at the first frame after loss is declared and resumes at the first frame
after the loop has settled. The stores are not drained in between, so an outage of
length D leaves them undrained for at most D plus the qualification, the settling and
one frame. The outage is hitless when that time fits the store headroom at the fastest
tributary, with the fill at the setpoint when payload stops.

============================================ ============= ==============
Term                                         Full size     Short frames
============================================ ============= ==============
Store headroom, 976 words at 150.018 Mb/s    208.2 µs      208.2 µs
Qualification after return                   52.1 µs       52.1 µs
Build-out wait and settling                  22.2 µs       22.2 µs
Wait for the next frame boundary             16.2 µs       1.7 µs
Hitless outage limit                         117.7 µs      132.2 µs
============================================ ============= ==============

The time from loss to the first idle frame is left out, which only adds margin. A
longer outage fills the stores, and each tributary then loses exactly the bits counted
as dropped. After payload resumes the loops drain the stores at the spare slot rate
(see `Rates and margins`_).

Host register bus
-----------------

The register bus runs in reg. An SPI slave oversamples the host pins, a register file
holds the reg-domain registers and forwards addresses from 0x1000 to core, a host
crossing carries those accesses to the core bus, and a configuration crossing carries
the loop settings and tributary enables to core. The transaction format and the
register map are given in corvina-mux interface, section Host register bus.

========================= ========== ================================================
Unit                      Reset      Contents
========================= ========== ================================================
spi_slave                 reg hard   Pin synchronizers, bit count, transaction state
reg_file, registers       reg soft   Registers, status views, request routing
reg_file, soft timers     reg hard   One 64-cycle request timer per domain
host_xing                 reg hard,  Request and answer toggles, held words,
                          core       time-out
config_xing               reg hard,  Held value, request and answer toggles, core
                          core       copy of the configuration
pulse_xing (alarm clear)  reg hard,  One toggle crossing per rx and core alarm
                          rx, core
========================= ========== ================================================

Only the register file takes the reg soft reset. Everything that sequences a transfer
into another domain, and the timers that drive the soft resets, take the hard reset,
so a reg soft reset can neither cut its own request short nor clear a crossing while
the partner samples it.

SPI slave
~~~~~~~~~

spi_sclk, spi_cs_n and spi_mosi pass one tmr_sync of two stages, and every event is
taken from the voted view. A rising edge of the view shifts the mosi view into a
32-bit input register and advances a saturating 6-bit count. On the cycle after the
16th edge the command (write flag and address) is copied out of the input register.
For a read the slave then decides the status from the target's ready level and issues
the request. On the cycle after each later edge it loads spi_miso with the next status
or data bit, and on the cycle after the 24th edge it loads the answer, or zero when no
valid answer has arrived. When the view of spi_cs_n rises with a count of exactly 56
and a write command, the write is issued with the last 32 bits of the input register.
A transaction starts on a fall of the spi_cs_n view. The last view is part of the
triplicated state and resets to low, so a transaction that is under way when the reg
hard reset ends is ignored until spi_cs_n has been seen high.

The count, the transaction flags and the spi_miso register are triplicated. The input
register, the command and the output register are plain, because each lives for one
transaction. At 10^-7 upsets per bit per day *(assumed)*, the 80 plain bits of the
slave and the 162 of the host crossing held through one 11.2 µs transaction are hit
with a probability of about 3 × 10^-15, and a host polling every millisecond would see
one corrupted transaction in about 10,000 years. An upset there corrupts only that
transaction, which a read-back shows.

spi_miso is the voted register gated by the spi_cs_n pin, so it goes low as soon as
spi_cs_n rises, without waiting for the synchronizers.

Register file
~~~~~~~~~~~~~

Every register is a tmr_reg on the reg soft reset with its reset value as the initial
value. Status from other domains passes tmr_sync: link_up, timing settled and the core
alarm from core, the rx alarms and LOS levels from rx_a and rx_b, and the reset of each
domain, taken from its voted reset net. The three copies of each alarm and of each reset
are synchronized separately. Holdover, qualified, the PLL locks, the lock alarm, the reg
alarm and start-up done are already in reg.

The file reports ready three cycles after its reset ends, when every view has been
loaded. A local access is accepted when the file is ready. A core access is accepted
when the file is ready, core is seen out of reset and the host crossing is free.
Reads answer on the next cycle. A write of SOFT_RESET bit k loads timer k, which holds
its request for 64 reg cycles (1.28 µs) and restarts on a further write. The request
drives the domain's reset synchronizer directly from the voted timer state. A write of
ALARM_CLEAR raises a one-cycle pulse for each bit set. The reg alarm takes it directly,
and the rx_a, rx_b and core alarms through a pulse crossing.

Host crossing
~~~~~~~~~~~~~

The reg side holds the request word (write flag, address, data) from the moment it flips
its triplicated request toggle until the answer. Core synchronizes the toggle, takes a
request when the view differs from its answer toggle, copies the request word into its
bus register one cycle later and raises bus_req for one cycle in the next. On bus_ack it
holds {valid, bus_rdata} and flips its answer toggle. The reg side copies the held
answer one cycle after it sees the toggles equal and answers the register file in the
next cycle.

================================= ==========================================
Step                              Latency
================================= ==========================================
Request toggle to bus_req         4 to 5 core cycles
bus_req to bus_ack                1 to 64 core cycles (target)
bus_ack to answer in reg          4 to 5 reg cycles
Time-out, no answer               129 reg cycles after the request
================================= ==========================================

A core read of the monitor or the trace, which answer within 6 core cycles, takes about
0.25 µs, and one at the target limit about 0.9 µs, against the 1.6 µs between bit 40 and
bit 32 at 5 MHz.

For three cycles after a core reset the core side copies the request view into its
answer toggle instead of taking a request, so a request made before or during the reset
is dropped rather than replayed, and a core reset also clears the held valid bit. The
reg side then sees the toggles equal with valid 0 and answers not ready. If core stays in
reset, the reg side answers not ready after 128 reg cycles, and it refuses core accesses
until the toggles are equal again.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The crossing carries {kp, ki, slew, trib_enable}, 68 bits. The reg side holds a
triplicated copy of the value and sends when the crossing is free and either the value
differs from the held copy or a send is owed. It loads the held copy and flips the
request toggle in the same cycle. A send is owed after the reg hard reset and whenever
core is seen to finish its reset, because a core reset returns the core copy to the reset
values without a request. Core synchronizes the toggle, waits one more cycle, loads copy
k of its configuration register from copy k of the held value (tmr_reg_split), flips its
answer toggle and raises cfg_update for one cycle. A change made while a send is in
flight waits for the answer. Core applies a write to LOOP_KP within about 10 core cycles
plus the write's own 2 reg cycles.

The core copy starts at the reset values of the registers, so the loops run on them
before the first send lands. As in the host crossing, the first three core cycles after a
core reset realign the answer toggle without a capture.

Pulse crossing
~~~~~~~~~~~~~~

pulse_xing flips a triplicated toggle on each source pulse and holds a plain payload of W
bits with it. The destination synchronizes the toggle, raises dst_pulse for one cycle
when the view changes and loads dst_data in the same cycle. For three cycles after a
destination reset the view is reloaded without a pulse. A source reset returns the toggle
to 0 and can raise one pulse, so in the image every source in reg is on the reg hard
reset, and the sources in rx and tx have no reset on their toggles (see `Monitor
sources`_).

Source pulses must be at least 4 destination cycles plus 2 source cycles apart, or the
destination can miss one. A simulation check in pulse_xing reports every closer pair.
ALARM_CLEAR pulses are at least one SPI transaction (11.2 µs) apart.

Performance monitor
-------------------

The performance monitor (monitor_unit, with perf_monitor inside it) keeps 128 counters
of 32 bits in the core domain. Each counter has a one-cycle pulse input, and each pulse
adds the counter's weight. The counters live in block RAM as (39,32) codewords, in two
banks of 256 words: the live bank, which the monitor updates, and the snapshot bank,
which the host reads. Every pulse is first gathered in a small pending counter, and a
sweep visits one counter every even core cycle. A visit takes the
pending count, reads the live word, decodes it, adds the pending count times the weight
with saturation, encodes the result and writes it back six cycles later. A word is
always written whole, so no read sees a counter half updated.

The sweep visits all 256 word addresses, the spares and the reserved range included, so
one sweep takes 512 cycles (5.46 µs). A pending counter holds the pulses of the 511
cycles from one visit to the cycle before the next, and the pulse of that last cycle is
added on the way to the adder. Its width follows from the highest rate of its input:

================ =============================================== ============== =======
Counters         Highest input rate                              Pulses held    Bits
================ =============================================== ============== =======
0 to 89, 110     One pulse every 4 cycles, the rate that the     128            8
to 116           port accepts
90, 91           One decoder flag per cycle (sweep reads on      527            10
                 even cycles, host reads on odd ones) and one
                 scrubber finding every 32 cycles
92, 93           One flag per cycle (host reads on even          511            10
                 cycles, scrubber on odd ones)
94 to 109        A group level can rise every other cycle        256            9
================ =============================================== ============== =======

The sources of the image are slower than the port allows (a dropped word, for example,
comes at most once every 16 rx cycles, about 52 times in a sweep), but the counters keep
the rate of the port, one pulse every four cycles on every counter at once, so that the
unit stays exact on its own.

=================== ====== ===========================================================
Port                Dir    Function
=================== ====== ===========================================================
clk, rst[2:0]       in     Core clock and the three copies of the core reset
local_time[19:0]    in     Core view of local time, for the trace time word
trace_enable        in     ENABLE bit 16, carried into core
count_pulse[127:0]  in     Counter pulses, one core cycle each (`Counters`_)
event_pulse[27:0]   in     Trace sources 0 to 27, one core cycle each
event_word[27:0]    in     Event word of each source, valid with its pulse
bus_req             in     Core bus request, one cycle
bus_write           in     Write (1) or read (0)
bus_addr[14:0]      in     Word address. Bits 14:12 select the monitor (1) or trace (2)
bus_wdata[31:0]     in     Write data
bus_ack             out    Answer, one cycle, 1 to 6 cycles after bus_req
bus_rdata[31:0]     out    Read data, valid with bus_ack, 0 otherwise
ecc_sec, ecc_ded    out    A read of a monitor or trace RAM found a corrected or an
                           uncorrectable error (any reader, registered)
tmr_err             out    A voter of the unit disagrees (registered)
=================== ====== ===========================================================

Pending counters
~~~~~~~~~~~~~~~~

The pending counters are triplicated with voted feedback like every other counter. An
upset in a pending count would otherwise change one increment of one counter, by up to
2^w − 1 pulses times the weight, and stay in that counter's value until the host
clears it (design review, LL-1). Their disagreement flags are merged into the monitor's
status bit and counted in group 12.

The counter index of a visit in flight is not carried in the pipeline. The write of a
visit falls exactly three visits later, so its index is the sweep position less 3,
taken from the voted sweep, and the pipeline carries only the valid, zero, copy and
clear flags of each visit.

Counters
~~~~~~~~

A counter that reaches 2^32 − 1 stays there until it is cleared. A pulse on a spare or
reserved index is ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 46 8 14 8 12

   * - Index
     - Counter
     - Width
     - Saturates at
     - Weight
     - Source
   * - 0 to 15
     - Dropped bits of tributary t (one pulse per dropped word)
     - 32
     - 2^32 − 1
     - 32
     - rx, pulse crossing
   * - 16 to 31
     - Store overflows of tributary t (start of a run of drops)
     - 32
     - 2^32 − 1
     - 1
     - rx, pulse crossing
   * - 32 to 47
     - Loss-of-signal declarations of tributary t
     - 32
     - 2^32 − 1
     - 1
     - rx, LOS synchronizer
   * - 48 to 63
     - Corrected errors of store t
     - 32
     - 2^32 − 1
     - 1
     - core
   * - 64 to 79
     - Uncorrectable errors of store t
     - 32
     - 2^32 − 1
     - 1
     - core
   * - 80 to 83
     - Corrected errors of container buffer c
     - 32
     - 2^32 − 1
     - 1
     - core
   * - 84 to 87
     - Uncorrectable errors of container buffer c
     - 32
     - 2^32 − 1
     - 1
     - core
   * - 88
     - Corrected errors of the gearbox FIFO
     - 32
     - 2^32 − 1
     - 1
     - tx, pulse crossing
   * - 89
     - Uncorrectable errors of the gearbox FIFO
     - 32
     - 2^32 − 1
     - 1
     - tx, pulse crossing
   * - 90
     - Corrected errors of the monitor RAM, found by any read
     - 32
     - 2^32 − 1
     - 1
     - monitor_unit
   * - 91
     - Uncorrectable errors of the monitor RAM, found by any read
     - 32
     - 2^32 − 1
     - 1
     - monitor_unit
   * - 92
     - Corrected errors of the trace RAM, found by any read
     - 32
     - 2^32 − 1
     - 1
     - monitor_unit
   * - 93
     - Uncorrectable errors of the trace RAM, found by any read
     - 32
     - 2^32 − 1
     - 1
     - monitor_unit
   * - 94 to 109
     - Voter disagreements of group g (counted rises, see `Counting disagreements`_)
     - 32
     - 2^32 − 1
     - 1
     - core (group levels)
   * - 110
     - Reference losses
     - 32
     - 2^32 − 1
     - 1
     - reg, pulse crossing
   * - 111
     - Reference qualifications, the first after power-up included
     - 32
     - 2^32 − 1
     - 1
     - reg, pulse crossing
   * - 112
     - Failed qualification gates
     - 32
     - 2^32 − 1
     - 1
     - reg, pulse crossing
   * - 113
     - Time in holdover, one pulse per microsecond
     - 32
     - 2^32 − 1
     - 1
     - reg, pulse crossing
   * - 114
     - PLL lock losses
     - 32
     - 2^32 − 1
     - 1
     - reg, pulse crossing
   * - 115
     - Reference out of range (holdover entered by the frequency check)
     - 32
     - 2^32 − 1
     - 1
     - reg, pulse crossing
   * - 116
     - Trace events lost (trace full, source pending, or shared input still waiting)
     - 32
     - 2^32 − 1
     - 1
     - monitor_unit
   * - 117 to 127
     - Spare, reads 0
     -
     -
     -
     - none
   * - 128 to 255
     - Reserved for the justification histograms, reads 0
     -
     -
     -
     - none

The pulse inputs of counters 90 to 93 on monitor_unit are not used, because the unit
raises these itself. The pulse input of counter 116 carries events lost before they
reach the trace, which the unit adds to its own (`Full trace and lost events`_). A RAM
error is counted by every owner read that finds it and once by the scrubber, so one
upset can be counted by the sweep or a host read and again by the scrubber.

Snapshot and clear
~~~~~~~~~~~~~~~~~~

A write of MON_CONTROL with bit 0 set requests a snapshot. The request is taken by the
next sweep pass that starts at index 0, and that pass copies every counter into the
snapshot bank in the same read-modify-write that updates it. The copy holds the live
value plus the increments taken at the visit. With bit 1 set as well, the same write
zeroes the live word, and the increments that arrive after the visit stay in the
pending counter for the next visit, so no increment is lost. A snapshot completes at
most 1,030 core cycles (11 µs) after the request.

MON_STATUS bit 0 is set from the request until the last word of the pass is written, and
the snapshot count in bits 31:16 steps in the same cycle that bit 0 clears. A request
made while another waits is merged with it, and its clear bit is ORed in. A request
made while a pass is copying is served by the following pass.

The host reads the snapshot bank only. A read that meets increments returns the value
of the last snapshot, and a read during a pass that copies returns the old or the new
snapshot of that counter, each of them whole. A host that needs one consistent set
waits until MON_STATUS bit 0 is clear.

The first pass after a core reset writes zero into every word of both banks, and the
increments that it takes go into the live bank. Until that pass has written its last
word (within 520 core cycles after the reset ends), every counter reads 0 and the scrubber
leaves the monitor RAM alone. A core reset therefore clears every counter and the
snapshot count.

Slots of the monitor RAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is a simple dual-port RAM of 256 codewords. A two-bit slot counter shares its
ports by core cycle:

========== ============================================ =========================================
Slot       Live bank                                    Snapshot bank
========== ============================================ =========================================
0 and 2    Sweep read of the visited counter, sweep     Host read, sweep write of the copy
           write of the counter visited six cycles
           earlier
1          Scrubber read or write-back                  Scrubber read or write-back
3          Free, kept for the histogram updates         Free
========== ============================================ =========================================

Host reads therefore wait at most one cycle for their slot, and the answer comes four
cycles after the read is issued.

Justification histograms
~~~~~~~~~~~~~~~~~~~~~~~~

The histograms of a later release will take indices 128 to 255, 16 tributaries of 8
bins. The RAM depth (256 words per bank), the sweep over all 256 indices, its period
and the 8-bit pending counters already cover them, and the snapshot copies them like
any other counter. The histograms add a source per tributary, not a pending counter
per bin. Each tributary loop delivers one bin number (3 bits) with its commit strobe,
at most once per container frame. One pending bin per tributary is kept, triplicated
(16 × 4 bits), and the lowest pending tributary is applied by a read-modify-write of its
bin in slot 3, with one extra pipeline stage so that its write falls in slot 3 too. An
update is held while the sweep has the same index in flight. Slot 3 comes every four
cycles and 16 tributaries commit once per container frame (at least 144 core cycles),
so a pending bin waits at most 64 cycles and none is lost.

That addition is about 200 flip-flops and 150 LUTs (the pending bins with their voters,
a 16-way priority pick, the index compare and the write multiplexer). The monitor unit
placed out of context takes 6,081 flip-flops and 9,685 logic cells, so the histograms
grow it by about 3 % in flip-flops and 2 % in logic. Per-bin pending counters would
have added 128 counters of 8 bits, about 1,000 flip-flops and 2,000 LUTs.

Event trace
-----------

The event trace (event_trace) is a FIFO of 512 entries in the core domain. An entry is
two 32-bit words, each stored as a (39,32) codeword: the time word in a time RAM and the
event word in an event RAM, both 512 words deep and written in the same cycle.

============ ======== ==========================================================================
Word         Bits     Content
============ ======== ==========================================================================
Time         31:0     Local-time ticks (20 ns) since the core reset ended, wrapping every 85.9 s
Event        31:24    Event code
Event        23:0     Argument
============ ======== ==========================================================================

The time counter steps once for every change of the lowest bit of the core view of local
time, which moves by exactly one tick at a time. The time word is taken when the entry
is written, at most 2 × 32 + 4 core cycles after its pulse when every source fires at
once, so the time words of successive entries never decrease. A source waits longer
while sources of higher priority keep firing.

========= ============================================================ =================================================
Code      Event                                                        Argument
========= ============================================================ =================================================
0x01      Reference loss declared                                      0
0x02      Reference qualified, the first qualification included        0
0x03      Holdover entry                                               0 loss, 1 out of range
0x04      Holdover exit (payload resumes, first non-idle frame)        0
0x05      Domain reset                                                 Bit k set for each domain in reset (0 reg,
                                                                       1 rx_a, 2 rx_b, 3 core, 4 tx, 5 ref)
0x06      PLL lock loss                                                Bits 2:0 set for PLL L, T, C unlocked
0x10      Uncorrectable RAM error                                      Bits 23:16 RAM id, bits 15:0 word address
0x11      Store overflow (start of drops)                              Tributary
0x20      First disagreement of a voter group since reset or alarm     Group g
          clear
========= ============================================================ =================================================

The RAM ids are store t = t, container buffer c = 16 + c, gearbox 20, monitor 21 and
trace 22. The monitor's word address is the index in the live bank (0 to 255) or 256
plus the index in the snapshot bank. The trace's word address is the entry in the time
RAM (0 to 511) or 512 plus the entry in the event RAM.

Sources and priority
~~~~~~~~~~~~~~~~~~~~

Each source has a pulse and an event word that is valid with it. monitor_unit takes 28
outside sources (0 to 27) and adds four of its own at the lowest priority: uncorrectable
errors of the monitor RAM found by the sweep or a host read (28) and by the scrubber
(29), and of the trace RAM found by a host read (30) and by the scrubber (31).

An event is accepted when the trace is enabled (ENABLE bit 16), the trace is not full
and its source holds no pending event. An accepted event waits in its source's pending
register. On every odd cycle the lowest-numbered pending source is chosen, it is
released on the next cycle, and its entry is written on the even cycle after that, so
one entry is written every two cycles. A source is free again once it is released, two
cycles before its entry is written.

Full trace and lost events
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 512 entries the trace stops. An event that arrives while it is full, or while its
source is still pending, is lost, and so is a pending event whose entry finds the trace
full when it is due to be written. Each lost event adds one to TRACE_LOST, which
saturates at 2^32 − 1, and one to counter 116. The pulses to counter 116 are paid out of
a 16-bit backlog at one every four cycles, the rate that the monitor accepts, so the
counter can trail TRACE_LOST by a few cycles per lost event. A disabled trace neither
accepts nor counts events, and events accepted before it was disabled are still written.

The events refused in a cycle are registered, summed in groups of eight and summed again
before they reach TRACE_LOST and the backlog. These three registers hold the lost count
of one cycle on its way, so they are plain. An upset there changes TRACE_LOST and
counter 116 once, by at most 63, and is gone two cycles later. TRACE_LOST and the
backlog themselves are triplicated.

Events can also be lost before they reach the trace, at an input of the shared source
(`Trace sources`_). Each such loss arrives as one pulse on count_pulse[116] and is
counted with the events refused in that cycle, if the trace is enabled then.

Reading TRACE_EVENT returns the event word of the oldest entry and removes it. TRACE_TIME
returns its time word without removing it. Both read 0 from an empty trace. The host
reads the trace RAMs on even cycles and the scrubber on odd ones.

After a core reset the trace is empty and TRACE_LOST is 0. The first 1,024 core cycles
(10.9 µs) write zero into every word of both RAMs. Events are accepted meanwhile and held
pending, one per source, and are written after the clear.

Monitor sources
---------------

monitor_sources turns the raw status of the image into the counter pulses and the trace
events. An event from another domain crosses into core through a pulse_xing of its own,
and a level that is already in core is counted on its rising edge by a triplicated edge
detector. A pulse_xing needs its source pulses at least 4 core cycles plus 2 source
cycles apart, which is 56.0 ns from rx or tx and 82.7 ns from reg. The last column gives
the reason that each source keeps to it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 18 28

   * - Counter, trace code
     - Signal
     - Domain
     - Crossing
     - Spacing of the source pulses
   * - 0 to 15
     - dropped of store t, one pulse per dropped word
     - rx_a, rx_b
     - pulse_xing per tributary, W = 1
     - A word takes at least 16 rx cycles (107 ns), because the receiver emits at most
       two bits per cycle
   * - 16 to 31, 0x11
     - drop_start of store t, the first dropped word of a run, carried as the payload of
       the drop
     - rx_a, rx_b
     - As above
     - As above
   * - 32 to 47
     - Rising edge of the core view of LOS (rate_capture)
     - core
     - Edge detector
     -
   * - 48 to 79, 0x10
     - rd_sec, rd_ded and rd_address of store t
     - core
     - None
     -
   * - 80 to 87, 0x10
     - ecc_sec and ecc_ded of container buffer c
     - core
     - None
     -
   * - 88, 89, 0x10
     - ecc_sec and ecc_ded of the gearbox, each held in a saturating count of 7 in tx
     - tx
     - One pulse_xing for each flag
     - One pulse of each kind leaves every 16 tx cycles (107 ns)
   * - 94 to 109, 0x20
     - group_err_pulse[g], unless less than 16 core cycles after the last counted rise
     - core
     - None, the group levels are in core
     -
   * - 110, 0x01, 0x03 (0)
     - loss_event of the reference monitor
     - reg
     - pulse_xing
     - A loss needs a qualification in between, which takes a clean gate (50 µs)
   * - 111, 0x02
     - qualify_event
     - reg
     - pulse_xing
     - After the first, a qualification needs a loss or a range event and a clean gate
       in between
   * - 112
     - gate_done with gate_pass low and no range_event (a failed qualification gate)
     - reg
     - pulse_xing
     - Gates end at least 2,500 reg cycles apart
   * - 113
     - Tick every 50 reg cycles while holdover_reg is set
     - reg
     - pulse_xing
     - 1 µs
   * - 114, 0x06
     - Fall of any bit of pll_locked, with the unlocked PLLs as payload
     - reg
     - pulse_xing, W = 3
     - A loss within 8 reg cycles (160 ns) of the last one is not taken
   * - 115, 0x03 (1)
     - range_event
     - reg
     - pulse_xing
     - As loss_event
   * - 0x04
     - First fall of frame_idle after holdover, with holdover clear
     - core
     - State in core
     -
   * - 0x05
     - Rise of any soft-reset request, with the six requests as payload
     - reg
     - pulse_xing, W = 6
     - At most one per SPI write (11.2 µs)
   * - Re-arm of 0x20
     - ALARM_CLEAR pulses, with the four bits as payload
     - reg
     - pulse_xing, W = 4
     - At most one per SPI write (11.2 µs)

The time in holdover is a 6-bit count of reg cycles that runs only in holdover and keeps
its value between holdovers, so counter 113 is the total time in holdover to within 1 µs.
The gearbox flags come one per lane in five consecutive tx cycles, so they are paced. A
count that is full loses further flags of its kind.

The crossings from rx and tx have no reset on their source toggles. The toggles start at 0
from configuration and the vote repairs an upset, so an rx or tx reset cannot raise a
false event. The crossings from reg use the reg hard reset, as the alarm clears do. A
core reset clears the pending bits, the edge detectors, the lost backlog, the rise
timers and the first-disagreement state.
A core soft reset also empties the trace, so its own domain-reset event is not kept.

Trace sources
~~~~~~~~~~~~~

========= =============== ================================================================
Source    Code            Event
========= =============== ================================================================
0         0x01            Reference loss
1         0x02            Reference qualified
2         0x03, 0         Holdover entry by loss, from the same pulse as source 0
3         0x03, 1         Holdover entry by the range check
4         0x04            Holdover exit
5         0x05            Domain reset request
6         0x06            PLL lock loss
7         0x10, 0x11,     Shared source: uncorrectable words of the stores, buffers and
          0x20            gearbox, store overflows and first disagreements
8 to 27   none            Held at 0
========= =============== ================================================================

The shared source has 53 inputs, each with a triplicated pending bit: stores 0 to 15,
container buffers 0 to 3, the gearbox, the overflows of tributaries 0 to 15 and the first
disagreements of groups 0 to 15, in that order of priority. Every 128 core cycles
(1.37 µs) the lowest pending input is sent. Sources 0 to 6 fire rarely, and the trace
writes every source within 2 × 32 + 4 cycles, so the shared source is free again when it
next fires. Events that arrive together therefore all reach the trace, each with a time
word up to 1.37 µs later than the one before. The container buffers and the gearbox
report word address 0, because their read addresses are not brought out of their units.

A second event of an input that still waits is lost. An event in the cycle that its
input is sent sets the pending bit again and waits like a new event, and a store then
keeps the word address of that event. The losses of one cycle (at most 53) pass three
plain registers, as in the trace, and a triplicated 16-bit backlog sends them on
count_pulse[116] at one per cycle, so a loss reaches TRACE_LOST a few cycles after it
occurs, and later while earlier losses wait in the backlog. An upset in the plain
registers changes the lost count once, by at most 53.

The first disagreement of each group is traced once. Its armed bit is set by a core reset
and by the ALARM_CLEAR bit of the alarm that the group sets: bit 0 for group 0, bit 1 for
group 1, bit 2 for group 2 and bit 3 for groups 3 to 15. Every counted rise
(`Counting disagreements`_) steps its counter, armed or not, and a rise that is not
counted is not traced either.

The voters of monitor_sources in rx_a, rx_b, tx and reg reach core through flag_sync, and
together with the voters in core and those of monitor_unit they form group 12. In core the
flags of the crossings are ORed before err_collect registers them, in one term for each
group of eight drop crossings, one for the reg crossings, one for the gearbox crossings
and one each for the four synchronized levels and their own flags.

Upset protection
----------------

Control state
~~~~~~~~~~~~~

Control state is every register whose upset could outlast the data it travels with:
counters, pointers, state machines, loop state, justification state, synchronizers,
reset synchronizers and configuration. All of it is triplicated. Payload in flight is
not: store and buffer contents, the receiver's sample and shift registers, the loop
pipelines and staging registers, the framer's word pipeline, JC fields and parity, and
the gearbox entries and lane shift register, and the trace's lost count of one cycle.
An upset there corrupts at most the word, the parity report or the count that it
travels with.

The frame timing, justification, loop and configuration state of the core domain is
held in three kept instances of one module, core_control (control0, control1 and
control2). Instance k holds copy k of every register in the table below. It votes the
three copies with majority voters of its own, computes its next state from that vote
and its inputs, and loads its own copy. An upset in copy k, in the voters of instance k or in
its next-state logic therefore reaches copy k only, and the next clock restores it
from the other two. The loop records are the exception: they hold between updates and
are restored by the next commit (see `Loop records between updates`_). The next-state
functions are those of the units the state belongs to, so the link output is the same
as with the state triplicated in place.

================================ ================================================== ======
Unit                             State per copy                                     Bits
================================ ================================================== ======
Outer framer                     Word counter (11), lane counter (3), multiframe    236
                                 count (12), scrambler (31), latched, announced
                                 and ring counts (48, 48, 36), accumulators (36),
                                 frame state (2), word-class strobes (9)
Container walker, each of 4      Word index (9), frame count (12), frame start      203
                                 strobe (1), loop done flag (1), commit flags (4),
                                 next JC words (64), Cm and gap (72), slot
                                 accumulators (36), wrap flags (4)
Frame timer, each of 5           Last start time (20), long-gap flag (1),           39
                                 duration (16), start count (2)
Configuration shadow             kp, ki (18 each), slew (16), tributary             68
                                 enables (16)
Tributary loops, each container  Four loop records of 105 bits, the filtered         456
                                 duration (30) and the engine step counter (6)
Container loops                  Four loop records of 32 bits and the engine        134
                                 step counter (6)
Total                                                                               3,269
================================ ================================================== ======

The counter widths are those of the full-size frames in both frame sizes. The
configuration shadow holds the register reset values from a core reset until the first
completed transfer of the configuration crossing, and then loads all 68 bits in one
cycle (see `Configuration crossing`_).

Every input of the block comes from a register at its source, and no input is decoded
in the same cycle from voted control at a datapath. Where the source is triplicated,
each instance receives all three copies and votes them itself, so a transient in a
voter reaches one copy only.

=============================== ======================================= ================
Input                           Source                                  Copies
=============================== ======================================= ================
Reservation count (room)        Container multiplexer                   3
Local time                      Local time register in core             3
Idle request                    Transmit timing loop state              3
Holdover                        Reference monitor synchronizer chains   3
Gearbox ready                   Gearbox crossing run state and running  3
                                view
Configuration and its update    Configuration crossing                  3
Loop staging                    Loop engines, staging register k        1 per instance
=============================== ======================================= ================

The loop results that the walkers and the framer capture (Cm, frac and the done
strobe) are taken from the instance's own vote of the step counter and the announced
counts, so a commit does not return from the engine. A walker registers only the done strobe and reads Cm and frac
from the vote in the next cycle, which is safe because the loop state holds them from
one commit to the next. The walker keeps Cm and the gap P − Cm of each slot and derives
both wrap tests from them: acc ≥ 2 × gap after a wrap and acc + Cm ≥ gap otherwise.

The datapath reads control through voters of its own placed beside it. The container
multiplexer votes the walker's word index, frame count, commit flags, next JC words
and wrap flags, and takes the same step decision as every copy from these and from its
own reservation count. The framer votes its word counter, multiframe count,
scrambler, announced counts, frame state and strobes beside the word assembly. Each
loop engine latches snapshot copy k from copy k of every input: the frame duration,
the configuration and the timer valid flag from instance k, the rate from rate copy k.
A decision that the datapath makes from the vote, such as a pop or a store read,
returns to the copies only through a register that it loads, the reservation count.

The following stay triplicated where they live, with shared next-state logic as
described below: the prefetch buffer pointers, its reservation count and ready flag,
the store-read pipeline flags, the store and gearbox crossing pointers and crossing
reset states, local time, the reference monitor, the transmit timing loop, the core
side of the rate crossing, every synchronizer and reset synchronizer, and the alarm
stages. The buffer pointers and pipeline flags address the buffer and the stores in the
same cycle, and a voter in another region would add a round trip to that path. The
crossings, synchronizers and the other domains (rx_a, rx_b, tx, reg and term_ref) keep
their own triplication for the same reason.

For a register triplicated where it lives, one next value is computed from the voted
state and every copy loads it, so an upset in one copy lasts one cycle. A transient in
that shared next-state logic or in its voter that is captured at a clock edge reaches
every copy and is not masked.

Triplicated register primitives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ====================================================================
Primitive         Behaviour
================= ====================================================================
tmr_copy          One copy of a register, asynchronous reset to its initial value.
                  Each copy is a separate kept instance (copy0, copy1, copy2).
tmr_vote          Bitwise majority of three copies, kept. Its flag is set while any
                  copy differs.
tmr_majority      Bitwise majority of three copies, kept, without a flag. Used inside
                  core_control and for the step counter of the loop engines.
tmr_compare       Disagreement flags of three copies, one per 64-bit chunk, without a
                  majority. Used by control_check.
tmr_slice         One copy of a register (tmr_copy) and a tmr_majority of all three
                  copies. Used inside core_control, where instance k holds copy k, and
                  the next value is computed from the vote by the instance itself.
tmr_reg           Three copies and a voter. When enabled every copy loads the new
                  value, otherwise every copy reloads the vote.
tmr_reg_split     As tmr_reg, but on enable copy k loads its own input k.
tmr_sync          One synchronizer chain of two kept stages per source copy, then a
                  vote. Its flag is set only when the copies disagree on two
                  consecutive destination cycles. The chain outputs are also
                  available as copies, for a consumer that votes them itself.
reset_sync3       Three kept reset chains of three stages, asserted asynchronously and
                  released on the third clock edge, voted into one reset net.
================= ====================================================================

Every copy of a domain is reset by the voted output of the domain's three reset
chains, so an upset in one chain neither asserts nor releases the reset. One net per
domain is used rather than one per copy, because an ECP5 slice carries one set/reset
signal and three reset nets per domain left flip-flops with no legal site in
placement. The voted net leaves through a DCCA onto a global clock network, which
keeps a load of up to 20,000 flip-flops off the fabric routing. A glitch on the voted
net itself reaches all three copies. Instance k of core_control takes bit k of the
core reset, and the three bits are the same net. A crossing of triplicated state
synchronizes each source copy separately and votes after the synchronizers.
Gray-coded pointers stay valid under the bitwise vote because the copies differ by at
most one step.

Synthesis keeps every core_control instance as a module of its own, and the netlist
check (make tmr-check) requires exactly three of them with equal flip-flop counts,
besides the checks on every other group of copies. Every group needs a tmr_vote or a
tmr_majority over exactly its three copies. The check fails on a netlist whose
hierarchy was flattened and whose copies were merged.

Disagreement
~~~~~~~~~~~~

Every voter outside core_control and the loop engines has a disagreement flag, and each
unit merges its flags into one status bit per clock domain. A store, the gearbox, local
time and the reference monitor span two or three domains and give one bit for each. Voters behind synchronizers disagree
for one cycle in normal traffic, because the copies resolve a changing bit on
different edges, so the synchronizer flag counts only a disagreement that lasts two
destination cycles (design review, DR-6).

The copies of the core control block are checked once, by control_check beside the
three instances. The voters inside the instances and the step voters of the engines
have no flag. control_check compares the three copies of every register of the block
that no flagged voter reads, which leaves out the fields that the container multiplexer
and the framer word assembly vote beside the datapath (walker word index, frame count,
commit flags, next JC words and wrap flags, outer word and multiframe counters,
scrambler, announced counts, frame state and strobes). The inputs of the block are not
compared either, because every one of them is the copies of a register whose own voter
raises a flag where it lives, or one net. control_check registers one flag per 64-bit
chunk (35 flags over 2,232 bits) and raises its status bit one cycle later, because the
compare tree over all bits does not fit in one cycle. A disagreement of one copy is
therefore reported once, by control_check or by the voter beside the datapath.

Flags in every instance would report each disagreement three times, and a flag costs
more than the majority it comes with (1.3 to 1.9 LUT4 per bit against 1.0). Flags in
instance 0 alone would leave the three instances with different flip-flop counts, which
the netlist check requires to be equal, so the flags are kept in a checker of their own.

The status bits form sixteen voter groups. Each group is a level in core, and its
rising edge gives a one-cycle pulse in core (group_err_pulse) for the monitor.

===== ========================================== =====================================
Group Units                                      Domains of the status bits
===== ========================================== =====================================
0     rx_a receivers                             rx_a
1     rx_b receivers                             rx_b
2     Clock and reset unit                       reg
3     Core control: control_check over the       core
      three core_control instances, rate
      capture, multiplexers, framer
4     Store write sides                          rx_a, rx_b
5     Store read sides                           core
6     Gearbox write side                         core
7     Gearbox read side                          tx
8     Local time                                 reg, core
9     Reference monitor                          term_ref, reg, core
10    Transmit timing                            core
11    Register file and SPI, reg side of the     reg
      host and configuration crossings
12    Monitor and trace (monitor_unit) and       core, rx_a, rx_b, tx, reg
      their sources (monitor_sources)
13    Core side of the host and configuration    core
      crossings
14    Alarm stages, flag synchronizers and       rx_a, rx_b, reg, core
      alarm-clear crossings
15    Spare                                      reads 0
===== ========================================== =====================================

A status bit from another domain reaches core through flag_sync. Where several units
share a domain they are first reduced there by err_collect. The flag is then registered
once and stretched in its own domain to 4 cycles after it was last raised, so that it
lasts at least 26.7 ns, and every tmr_sync copy in core takes a disagreement of a single
source cycle. The synchronized level reaches the group about 4 core cycles and one source
cycle after it is raised, and a
source domain in reset gives a level of 0. The flags set sticky alarms, one per domain:
rx_a from group 0, rx_b from group 1, reg from the clock and reset unit and the reg side
of the register bus, and core from groups 3 to 14. Each alarm clears with the reset of
its own domain or with its ALARM_CLEAR bit.

The receivers and the store write sides register their own flags first, in two plain
halves beside their voters, so an upset in one of those flip-flops raises the flag for a
cycle as a disagreement would. The status bits of a domain then pass two triplicated
register stages before they set an alarm or cross (err_collect). The first stage registers each unit's bit, the second
registers the OR of groups of four, and the alarm follows a disagreement two cycles
later. The stages' own disagreement is registered once more in a third triplicated
register, because the first stage's copies lie beside the units that they watch, so an
upset in a stage raises its flag one cycle later. Without the stages, the synthesized OR tree ran from voters on one side of the
die through the voters of other units, and it was the worst path of every clock.
A group level in core comes from err_collect without a stretch, so it can rise every
other cycle, and the pending counters of counters 94 to 109 have 9 bits for that rate.

Counting disagreements
~~~~~~~~~~~~~~~~~~~~~~

A rise of a group level is counted (counters 94 to 109) unless it comes less than 16
core cycles after the last counted rise of the same group. A counted rise is traced
(code 0x20) if it is the first since a core reset or the group's ALARM_CLEAR bit (see
`Monitor sources`_). One upset can reach a group by paths of different length, and the
level can fall between them. A glitch in one core_control instance, for example, can
reach a field voted beside the datapath and a field that control_check compares, and
their flags reach group 3 in different cycles (design review, LL-2). Flags of one upset
that reach a group within 16 core cycles of each other are therefore counted once. Two
upsets in one group less than 16 cycles apart count once, and a level that keeps rising
(a copy stuck at a wrong value that changes) counts once every 16 cycles.

An upset is counted once in each group that it reaches, and some upsets reach two
groups (design review, LL-3). A copy of a triplicated register differs for one cycle of
its clock before the vote restores it. Where that register is the source of a clock
crossing, the destination's tmr_sync also flags the difference if two successive
destination edges take it (`Disagreement`_). With a source period Ts and a destination
period Td this happens for a share Ts / Td − 1 of the upsets (all of them when Ts is at
least 2 Td), and never from a faster to a slower clock. Where both sides are in one
group, the 16-cycle rule merges the two flags if they reach the group within 16 core
cycles of each other. The crossings whose sides are in different groups are:

================================================================ =========== =========== ======
Crossing                                                         Source      Destination Share
================================================================ =========== =========== ======
Store read pointer and crossing reset level, core to rx          5           4           60 %
Gearbox write pointer and crossing reset level, core to tx       6           7           60 %
Host and configuration requests and trace enable, reg to core    11          13          87.5 %
Reference edge count, term_ref to the transmit timing loop       9           10          25 %
Stretch register of a group flag synchronizer from reg           Its flag's  14          87.5 %
Stretch register of the group flag synchronizer from term_ref    9           14          25 %
================================================================ =========== =========== ======

A copy of the register stage in front of a store or gearbox pointer synchronizer, or of
the gearbox running level, has no voter in its own domain. Its upset is flagged only by the
destination's synchronizer, with the share above where the destination is slower, and not
at all from rx or tx into core. It is masked like any other.

A stretch copy raises the flag that it carries, so its upset is counted in that flag's
group, and in group 14 when the copies' difference is taken in core. The flag
synchronizers of the monitor's own sources have both sides in group 12. The
configuration value is copied from each reg copy into its core copy, so an upset of a
reg copy in the cycle it is copied is counted in groups 11 and 13. Every other crossing
either runs from a faster to a slower clock or has both sides in one group. A host that
compares the groups' counts with an upset rate counts the pairs above once.

Placement regions
~~~~~~~~~~~~~~~~~

Each core_control instance is to be placed in a rectangular region of its own, with at
least 3 tiles between any two, and the receivers in regions against the left I/O beside
their pads. The pre-place script (constraints/floorplan.py) derives the regions from the
packed netlist and constrains every logic cell of each instance and of the receivers to its
region. It binds no cell to a site, because bound flip-flops held slices that the carry
chains of the control blocks need. Neither region kind is in the released image (make pnr
with PNR_FLOORPLAN=0), because no placement with them has met the clocks
(runs/2026-12-22-pnr-regions.md). PNR_FLOORPLAN=1 enables them.

A control instance holds 3,274 flip-flops in 7 control sets and 4,767 to 4,792 LUTs. The
two flip-flops of a slice share a clock, reset and enable, so the flip-flops need 1,638
slices (410 tiles), and the LUTs need 599 tiles. At a density of 0.7 a region must hold
856 logic tiles. Squares of 31 tiles on a side (899 logic tiles) lie two side by side and
one below around tile (78,47), right of the die centre, where the unconstrained placer puts
the loop engines, multiplexers and framer that the copies steer
(CORVINA_CONTROL_SHAPE=stripes gives three stripes of 14 by 70 tiles side by side instead).
The gap of 4 tiles leaves no tile with logic of two copies, so a multiple-cell upset or an
upset in the configuration of one tile's logic and local routing reaches one copy only.
Routing between tiles carries nets of every copy, because each copy bit runs to the voters
of the other two instances, and the gap does not protect against an upset in that routing.

The receiver cells of each bank (3,389) go in a box over the rows of its tributary pads
plus 4, from the left edge, as wide as the cells need at a density of 0.5:
(2,10)-(18,42) for bank 7 and (2,55)-(17,90) for bank 6.

The static placer legalises these regions. Its annealing refinement can swap a region cell
just outside its region, so a pre-route script (constraints/region_repair.py) moves each
such cell to the nearest free legal site of its region, and the pre-route check
(scripts/check_floorplan.py) fails the run if any constrained cell lies outside its own
region or any control cell inside another instance's region. A netlist check after
synthesis counts the flip-flops of each core_control instance (3,274 each) to show that
none were merged.

The control regions double the placed wirelength (0.83 M against 0.41 M on seed 1 of
980b8ef), and router1 and router2 could not route them in hours, as squares or as
stripes. The annealing placer, which draws every move from the region's sites, reached
4.66 M on the stripes of 2980653 after 260 iterations and then failed to legalise a carry
chain. The receiver boxes alone routed and cost core and rx_a on seed 1 (92.35 and
140.69 MHz against 102.26 and 172.83), on a store write pointer copy placed 41 tiles from
its voter. Without regions the placer mixes the three control instances over the right
half of the die and keeps 3,979 of the 6,778 receiver cells within 12 columns of the left
edge (seed 1 of release 1.1). Seed 1 of release 1.3 (commit fc4f712) mixes the control
instances in the same way and keeps 4,392 of the 6,780 receiver cells within 12 columns. The stores and rate crossings fill the left third of the die
around the receivers, the monitor and trace and the register bus the middle rows, and the
loop engines, the control instances and the framer and gearbox the right half, with the
gearbox beside the lane pads.

The datapath voters that read the control copies are listed after each run by
scripts/voter_distance.py, with the distance in tiles from each voter to the registers
it feeds.

RAM protection and scrubbing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every RAM port carries the Hsiao code of `Word format and code`_. The block RAMs are
the 16 stores (48 EBRs) and the monitor's live and snapshot banks and the trace's time
and event RAMs (8 EBRs, two per RAM of 39-bit words). The prefetch buffers are distributed RAM and the
gearbox FIFO is built of flip-flops, and both store codewords as well. Every decoder
corrects a single error and flags it, and flags a double error and delivers the word
uncorrected. The monitor counts the flags (`Counters`_) and traces every uncorrectable
word with its RAM and address. The testbench flips one or two bits of a word just
written to each RAM in turn and expects every single error corrected and flagged and
every double error flagged.

A word normally leaves its store within 208 µs of being written. It stays longer only
while its slot is held or the link is idle, and at an upset rate of 10^-7 per bit per
day *(assumed)* a word held for a whole day has a double-error probability below
10^-11. The stores are therefore not scrubbed. The monitor counters and the trace
persist, and the scrubber walks them.

Scrubber
~~~~~~~~

The scrubber (ram_scrubber) walks the 512 words of the monitor RAMs and then the 1,024
words of the trace RAMs, one word every 32 core cycles, so one pass of all 1,536 words
takes 49,152 cycles (524.3 µs). It uses only the slot that the owner leaves free (slot 1
of the monitor, every odd cycle of the trace), through a port on each owner:

=============== ======== ======================================================================
Signal          Dir      Meaning
=============== ======== ======================================================================
scrub_slot      out      The scrubber may read or write in this cycle. Low until the owner's
                         clear after reset is done.
scrub_address   in       Word under scrub, held from the read until the write-back
scrub_read      in       Read the word in this slot
scrub_rdata     out      The codeword, two cycles after the read
scrub_write     in       Write scrub_wdata to the word in this slot
scrub_wdata     in       Corrected or marked codeword
scrub_clash     out      The owner writes the word under scrub in this cycle
ded_address     out      Word address of the owner's own uncorrectable read, valid with ram_ded
=============== ======== ======================================================================

The scrubber decodes the word two cycles after it arrives. A single error is written back
corrected in the slot four cycles after the read, unless the owner reported a write of
the same word in between, because the owner's word is then newer. Each finding pulses
the owner's corrected or uncorrectable counter (90 to 93), and an uncorrectable word is
traced (code 0x10).

An uncorrectable word is reported once until its owner rewrites it. The scrubber writes
it back as it writes back a correction, with its data as read and check bits that give
syndrome 0x7F. Every column of the code has odd weight, so a double error
gives a syndrome of even weight and no single or double error gives 0x7F. Later passes
skip a word with that syndrome, without a count or a trace. An owner read of a marked
word still flags, counts and traces it, because that read delivers a wrong word, and a
marked word that takes a further upset has another syndrome and is reported again.
The mark hides from the scrubber a triple error whose syndrome is 0x7F, which the code
does not detect reliably in any case.

The sweep rewrites every live word once per sweep, with the correction of its own read,
so a single error in the live bank rarely lives long enough for the scrubber to find it.
An uncorrectable live word is counted and traced by the sweep, and its uncorrected data
plus the increment is written back with a new codeword, so the counter holds a wrong
value from then on.

Double errors between scrubs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word is checked at least once per pass, so two upsets in one word become an
uncorrectable error only if both land within one pass. At 10^-7 upsets per bit per day
*(assumed)* a bit is upset within one pass with probability
p = 10^-7 × 524.3 µs / 86,400 s = 6.07 × 10^-16.

=========================================== ======================
Figure                                      Value
=========================================== ======================
Double error per word per pass, 741 p²      2.7 × 10^-28
Passes per year                             6.02 × 10^10
Double error per word per year              1.6 × 10^-17
Double error in any of the 1,536 words      2.5 × 10^-14 per year
=========================================== ======================

The pass must not exceed 1 ms *(assumed)*, which the walk meets with a margin of 1.9.


Clock and reset plan
--------------------

Clocks
~~~~~~

=========== ================ ====================== ============================================
Clock       Net              Frequency              Source
=========== ================ ====================== ============================================
osc         osc_25m          25 MHz ±20 ppm         Pin AD1 (bank 6), PLL_L input
                             *(assumed)*
rx_edge     eclk_rxa,        300 MHz                PLL_L CLKOP through ECLKSYNCB in banks 7 and
            eclk_rxb                                6, bank 6 through ECLKBRIDGECS
rx_a, rx_b  clk_rxa, clk_rxb 150 MHz                CLKDIVF ÷2 of each edge clock
reg         clk_reg          50 MHz                 PLL_L CLKOS
local_ref   clk_local_ref    75 MHz                 PLL_L CLKOS2
term_ref    term_ref         75 MHz ±20 ppm         Pin P28 (bank 3, PCLK pair)
                             *(assumed)*
tx_edge     eclk_tx          300 MHz, stepped       PLL_T CLKOS through ECLKSYNCB in bank 3
tx          clk_tx           150 MHz, stepped       CLKDIVF ÷2 of tx_edge
core        clk_core         93.75 MHz, stepped     PLL_C CLKOS
=========== ================ ====================== ============================================

============ =========== ========= ========== ============ =========== ======================
PLL          Input       CLKI_DIV  CLKFB_DIV  Feedback     VCO         Outputs
============ =========== ========= ========== ============ =========== ======================
PLL_L        osc         1         12         CLKOP ÷2     600 MHz     CLKOS ÷12, CLKOS2 ÷8
PLL_T        local_ref   1         4          CLKOP ÷2     600 MHz     CLKOS ÷2, stepped
PLL_C        local_ref   4         5          CLKOP ÷6     562.5 MHz   CLKOS ÷6, stepped
============ =========== ========= ========== ============ =========== ======================

Timing is signed off at each clock's shortest period, which is the nominal period less
an assumed period jitter of 0.1 ns *(assumed)* and, for the stepped clocks, less one
phase step, because an advance step shortens one cycle by a whole step. The figures
are generated into the constraint file by scripts/pinplan.py.

=========== =========== ============ =========== =================
Clock       Nominal     Step         Sign-off    Sign-off period
=========== =========== ============ =========== =================
reg         50 MHz      none         50.25 MHz   19.900 ns
term_ref    75 MHz      none         75.57 MHz   13.233 ns
rx_edge     300 MHz     none         309.28 MHz  3.233 ns
rx_a, rx_b  150 MHz     none         152.28 MHz  6.567 ns
core        93.75 MHz   222.2 ps     96.67 MHz   10.344 ns
tx_edge     300 MHz     208.3 ps     330.57 MHz  3.025 ns
tx          150 MHz     208.3 ps     157.27 MHz  6.358 ns
=========== =========== ============ =========== =================

No single VCO can produce both 300 MHz and 93.75 MHz, so the transmit side uses two
PLLs. Core and tx are frequency-locked (8:5) and stepped together, but their absolute
phase is unknown, so the gearbox is an asynchronous FIFO. The ECLKBRIDGECS in front of
the bank 6 edge clock makes the packer give banks 6 and 7 different edge clocks.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing is listed here. The bits of all three copies of a Gray pointer must
arrive within one period of the faster of its two clocks, from the earliest to the
latest, so that the destination never sees two steps in flight. A value captured by
handshake must be stable from the handshake edge until it is captured. These paths
are not timed as synchronous paths by place and route, so each bound is stated for the
routed delays, and make crossings checks every one against the routed netlist. Skew is
the latest arrival less the earliest, over every bit and copy. One destination period
is 10.67 ns into core, 6.67 ns into rx or tx and 20 ns into reg.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - From, to
     - Signal
     - Synchronizer
     - Routed-delay bound
   * - rx to core
     - Store write pointer, 11-bit Gray, 3 copies, each from a source register (tmr_export)
     - tmr_sync, 2 stages
     - Skew across all bits under 6.67 ns
   * - core to rx
     - Store read pointer, 11-bit Gray, 3 copies, each from a source register (tmr_export)
     - tmr_sync, 2 stages
     - Skew across all bits under 6.67 ns
   * - rx to core
     - Store data (dual-clock EBR)
     - Covered by the write pointer
     - None beyond the pointer's, because a word is read at least two core edges
       after its pointer changes
   * - rx and core, both ways
     - Store crossing reset levels, each from a source register (tmr_export)
     - tmr_sync, 2 stages
     - Levels are held until acknowledged. Delay under one destination period keeps
       the stated latencies
   * - rx to core
     - Slip toggles, early and late, 3 copies each
     - tmr_sync, 2 stages, then change detection
     - Level held at least 66.7 ns. Delay under 10.67 ns
   * - rx to core
     - LOS (voted level)
     - Three tmr_sync chains
     - Level. Delay under 10.67 ns
   * - reg to core
     - Local time, 20-bit Gray, 3 copies
     - tmr_sync, 2 stages, then two binary registers (upper half, then lower half)
     - Skew across all bits under 10.67 ns
   * - term_ref to reg
     - Reference edge count, 16-bit Gray, 3 copies
     - tmr_sync, 2 stages
     - Skew across all bits under 13.33 ns
   * - term_ref to core
     - Reference edge count, 16-bit Gray, 3 copies
     - tmr_sync, 2 stages
     - Skew across all bits under 10.67 ns
   * - reg to core
     - Qualified and holdover, 3 copies
     - tmr_sync, 2 stages
     - Skew under 10.67 ns. Both change together, and any mix reads as not
       qualified for a cycle
   * - PLLs to reg
     - LOCK of PLL_L, PLL_T, PLL_C
     - Three tmr_sync chains
     - Level, none
   * - core to PLL_C, PLL_T
     - PHASEDIR, PHASESTEP
     - None (PLL inputs, asynchronous)
     - PHASEDIR leads the falling edge of PHASESTEP by 32 ns at the flops, so the
       difference in delay must stay under 27 ns, and the 21.3 ns pulse above 5 ns
   * - core to tx
     - Gearbox write pointer, 3-bit Gray, 3 copies
     - tmr_sync, 2 stages
     - Skew across all bits under 6.67 ns
   * - tx to core
     - Gearbox read pointer, 3-bit Gray, and running level, 3 copies
     - tmr_sync, 2 stages
     - Skew across all bits under 6.67 ns
   * - core and tx, both ways
     - Gearbox crossing reset levels, each from a source register (tmr_export)
     - tmr_sync, 2 stages
     - As for the store crossing reset
   * - core to tx
     - Gearbox entries (flip-flops read through a multiplexer)
     - Covered by the write pointer
     - Entry write to the tx fetch register under 68.7 ns less its setup
   * - rx, tx, reg and term_ref to core
     - Disagreement flags, each stretched to 4 source cycles, 3 copies
     - tmr_sync, 2 stages (flag_sync)
     - Level held at least 26.7 ns. Delay under 10.67 ns
   * - reg to every domain
     - Domain reset requests
     - reset_sync3 in the destination
     - Assertion is asynchronous, release synchronized. None
   * - reg to DDR cells, CLKDIVF, ECLKSYNCB
     - DDR reset and STOP
     - None (asynchronous primitive inputs)
     - Each level is held at least 16 reg cycles (320 ns) before the next step
   * - pins to reg
     - spi_sclk, spi_cs_n, spi_mosi
     - tmr_sync, 2 stages
     - None. The pins are asynchronous, and their timing is given in `SPI I/O
       timing`_
   * - core, rx to reg
     - link_up, timing settled, voter alarms (3 copies each, for the status register
       and for alarm_n), LOS
     - tmr_sync, 2 stages
     - Level. Delay under 20 ns
   * - every domain to reg
     - Domain reset levels (3 copies each) for SOFT_RESET
     - tmr_sync, 2 stages
     - Level. Delay under 20 ns
   * - reg to core
     - Host request toggle, 3 copies
     - tmr_sync, 2 stages
     - Delay under 10.67 ns
   * - core to reg
     - Host answer toggle, 3 copies
     - tmr_sync, 2 stages
     - Delay under 20 ns
   * - reg to core
     - Host request word (48 bits)
     - Held from the toggle until the answer, copied 3 core cycles after the
       toggle is first sampled
     - Delay plus setup under 21.33 ns (two core periods)
   * - core to reg
     - Host answer word (33 bits)
     - Held, copied 3 reg cycles after the toggle is first sampled
     - Delay plus setup under 40 ns (two reg periods)
   * - reg to core
     - Configuration request toggle, 3 copies
     - tmr_sync, 2 stages
     - Delay under 10.67 ns
   * - core to reg
     - Configuration answer toggle and core running level, 3 copies
     - tmr_sync, 2 stages
     - Delay under 20 ns
   * - reg to core
     - Configuration value, 68 bits, 3 copies
     - Held, copy k loaded into core copy k 3 core cycles after the toggle is
       first sampled
     - Delay plus setup under 21.33 ns
   * - reg to core
     - Trace enable, 3 copies
     - tmr_sync, 2 stages
     - Level. Delay under 10.67 ns
   * - reg to rx and core
     - Alarm clear toggles, 3 copies
     - tmr_sync, 2 stages (pulse_xing)
     - Delay under one destination period (6.67 ns into rx, 10.67 ns into core)
   * - rx, tx and reg to core
     - Monitor source toggles, 3 copies (see `Monitor sources`_)
     - tmr_sync, 2 stages (pulse_xing)
     - Delay under 10.67 ns
   * - any to core
     - pulse_xing payload
     - Held, loaded 2 destination cycles after the toggle is first sampled
     - Delay plus setup under 21.33 ns
   * - reg to every domain
     - Soft-reset requests
     - reset_sync3 in the destination
     - As the domain reset requests. None

A held word changes only in the source cycle that flips its toggle. Its first sampling
edge in the destination comes after the toggle has arrived, and the copy is made at least
two destination periods later, so the bounds above hold whatever the toggle's own delay.
The payloads that the monitor sources carry are the first word of a run of drops (rx),
the unlocked PLLs, the soft-reset requests and the alarm-clear bits (reg). The alarm
clears into rx carry none.

Resets
~~~~~~

Each domain has its own triplicated reset synchronizer, asserted asynchronously and
released synchronously. The requests come from the start-up sequencer in reg.

=========== ===================================================== =================================
Reset       Asserted by                                           Used by
=========== ===================================================== =================================
por         por_n low                                             Start-up sequencer
reg (hard)  Power-on until PLL_L has locked once                  Local time, reference monitor,
                                                                  reg alarm, SPI slave, soft-reset
                                                                  timers, reg side of the host,
                                                                  configuration and alarm-clear
                                                                  crossings
reg (soft)  As the hard reset, or a reg soft-reset request        Register file
rx_a, rx_b  Power-on until start-up is done, or a soft-reset      Receivers, store write sides
            request
core        As rx_a                                               Everything in core except the
                                                                  PLL phase-port stage, store read
                                                                  sides, gearbox write side
core (hard) Power-on until start-up is done                       PLL phase-port stage
tx          As rx_a                                               Gearbox read side, lanes
ref         As rx_a, synchronized on term_ref                     Reference edge counter
=========== ===================================================== =================================

PLL lock only releases the power-on reset. A loss of lock after start-up raises the
lock alarm while it lasts and resets nothing. The soft-reset requests come from the
SOFT_RESET timers of the register file and last 64 reg cycles each.

Start-up sequence
~~~~~~~~~~~~~~~~~

#. While por_n is low, the sequencer is reset and every domain reset is asserted. The
   DDR cells and CLKDIVF are held in reset, and ECLKSYNCB STOP holds every edge clock.
#. Once PLL_L has locked, the reg hard reset is released.
#. All three PLLs locked for 64 consecutive reg cycles release the reset of every
   IDDRX2F, ODDRX2F and CLKDIVF, with STOP still asserted.
#. After 16 more reg cycles STOP is released, the edge clocks run, and CLKDIVF starts
   the rx and tx clocks.
#. After 16 more reg cycles start-up is done, and the rx_a, rx_b, core, tx and ref
   resets are released on the third edge of their own clocks. The ref reset stays
   asserted until term_ref runs.

A loss of lock before start-up is done restarts the sequence from step 3. The PLL
lock time is taken as 15 ms at most *(assumed)*, and the simulation model locks in
10 µs.

Crossing reset
~~~~~~~~~~~~~~

A store or the gearbox is reset as a unit, so that a partner never samples a pointer
that is cleared under it (design review, DR-3). The write side (side A) sequences and
the read side (side B) follows, each through a triplicated one-hot state whose levels
cross through tmr_sync. Each copy's levels pass one register of their own side
(tmr_export) before the far synchronizer, so the clear level that resets a side's pointer
copies has no sink in the other domain. These registers reset to the levels of their
side's reset state, so a reset is seen by the partner as quickly as without them.

=========== ======================================================================
A state     Exit
=========== ======================================================================
Stop        After at least 3 cycles, once B is neither running nor clearing
Clear       A pointers held clear until B is seen clearing
Release     Until B stops clearing
Settle      3 cycles, or back to Stop if B requests
Run         A may write. Back to Stop if B requests
=========== ======================================================================

=========== ======================================================================
B state     Exit
=========== ======================================================================
Request     Entered on reset of B. To Clearing when A is seen clearing
Clearing    B pointers held clear. To Wait when A is no longer clearing
Wait        To Run once A is seen running
Run         B may read while A is seen running. To Wait when A is no longer seen
            running
=========== ======================================================================

A reset of A restarts A in Stop. A reset of B restarts B in Request, and A, when it is
settling or running, answers by going to Stop. A domain's own reset never clears a
crossing pointer directly, and both pointers are cleared together while neither side
uses the crossing. A side stops one cycle after it sees the partner's request, and a transfer
made in that cycle is discarded by the clear.

================================== ===============================================
Store event                        Timing
================================== ===============================================
Power-up                           Write ready 25 to 28 rx cycles and read ready 18
                                   to 20 core cycles after the domain resets end. A word
                                   offered from the first rx cycle on is held and
                                   written at write ready
rx reset alone                     Writes stop at once. Read ready drops 3 to 4 core
                                   edges later, and reads in that window return up
                                   to 3 words written before the reset, in order.
                                   Write ready returns 25 to 28 rx cycles after the
                                   reset ends, read ready 4 core cycles after that.
                                   A word offered in the first rx cycle after the
                                   reset ends is held and written at write ready
core reset alone                   Ready 0, empty 1 and fill 0 at once. The write
                                   side stops 3 rx cycles later, and the first
                                   word offered after that is held and written when
                                   the crossing is ready again. Read ready returns
                                   17 to 18 core cycles after the reset ends
================================== ===============================================

After a crossing reset no word leaves the store until the first new write, apart from
the words already read out as above. The cycle counts are those of the store unit
test, whose clocks run at +47 ppm (rx) and −31 ppm (core) with the reset requests at
random phases.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Domain
     - Inside the domain
     - Effect on the other domains
   * - rx_a or rx_b
     - Its eight receivers restart (phase, packer, LOS, slip toggles) and their store
       write sides stop. The rx alarm clears.
     - Each of the eight stores goes through the crossing reset and loses its
       contents. A loop that updates while its crossing is not ready holds and
       announces Cm = 0. Data positions already announced find the store empty and
       carry zeros until the store refills. Each rate is invalid while its store is
       not ready, and the rate register keeps the rate of the last whole gate until a
       whole gate has been measured again.
   * - core
     - Loops, multiplexers, framer, frame timers, transmit timing and every core-side
       synchronizer restart. The core alarm clears.
     - Every store and the gearbox go through the crossing reset, and their words are
       lost. Words arriving in rx while the crossings are not ready are dropped, and
       those dropped while core is in reset are not counted (see the table below). The lanes send zeros once the gearbox read side stops, and the framer
       sends idle frames until the timing loop has settled again. A step pulse that
       has begun completes, and no other begins, so each PLL keeps its phase or moves
       by that one step. The loops hold until their stores are
       ready and their frame timers valid, and run on the nominal rate 3 × 2^G until a
       whole gate has been measured (up to two gates).
   * - tx
     - The lane shift register is cleared at once, so every lane sends zeros, and the
       gearbox read side restarts. The forwarded clock keeps running.
     - The framer keeps popping container words at the positions of the frame in
       progress, and the words popped while the gearbox is not ready are lost. Every
       frame in which the gearbox was not ready is followed by an idle frame, so at
       least one whole idle frame is sent after the gearbox runs again. The stop is
       shorter than a frame at either size, so the far end keeps frame alignment, and its
       cost depends on the words that it meets (`Cost of a tx reset`_). The stores fill
       meanwhile.
   * - ref
     - The edge counter restarts from zero.
     - The jump in the count is seen as a fault. If the reference was qualified, loss
       is declared, or the range check declares it out of range when a gate ends before
       the window that sees the jump, and the link goes through holdover and
       requalification as for an outage.
   * - reg
     - The hard reset is asserted only at power-on, together with every other domain.
       A reg soft reset resets the register file alone. Its registers return to their
       reset values, and reads and writes are refused until 3 cycles after it ends.
     - The configuration crossing sends the reset values to core, so the loop gains,
       slew limit and tributary enables return to their reset values. Nothing else
       outside reg is affected, and a core access in flight completes.

Cost of a tx reset
~~~~~~~~~~~~~~~~~~

The lanes are low from the tx reset until the gearbox read side runs again, for 928 to
961 unit intervals (1.55 to 1.60 µs), which is 29 or 30 lane words, in every run below.
A frame lasts 1,024 unit intervals with short frames (1.707 µs) and 9,728 at full size,
so the far end keeps frame alignment through the stop at either size (`Outer frame`_).
The words that the stop meets decide what it costs. At full size the stop covers 29 or 30
of the 304 lane words of a frame, so it meets the outer alignment words only near the
start or the end of a frame, and the container alignment words and JC copies that it
meets depend on where the container frames lie. With short frames the stop covers
29 or 30 of the 32 lane words of a frame, so it meets the outer alignment words (lane
word 0) of the frame that it begins in or of the next, unless it begins in lane word 1, 2
or 3. Lane words 1 and 2 hold the JC and STAT copies of the outer overhead (word i of the
frame is lane word i div 5), so such a stop takes them, as in reset-tx-overhead, unless it
begins after the STAT copies in lane word 2, as in reset-tx-none.

The runs are those of ``make sim-full`` (full size, Cm 324 in the outer frame) and
``make sim-short`` (short frames, Cm 34 or 35); the figures are per tributary, the
largest of the sixteen. Errored bits are those that the far end's PRBS checker counts.

=============================== ====================== ================================= ======================
The stop meets                  Runs                   Far end                           Lost and errored bits
=============================== ====================== ================================= ======================
Outer alignment words           full reset-tx-early,   Two outer frames dropped, frame   9,376 to 12,544 lost
                                reset-tx-late,         lock kept, every container        at full size; 2,176
                                reset-tx-largest;      aligned again                     to 3,264 lost in
                                short reset-tx-early,                                    short frames
                                -middle, -late,
                                reset-tx
STAT and outer JC copies        full and short         No frame dropped, the data of     9,376 to 9,408 lost
                                reset-tx-overhead,     every container in the frame      at full size; 2,176
                                full reset-tx-clipped  whose STAT the stop took lost,    lost in short frames
                                                       every container aligned again
Container alignment words       full reset-tx          Alignment kept                    9,376 lost
Slot JC copies of every slot    full reset-tx-jc       Alignment kept, one container     3,136 lost, 129
                                                       frame of each tributary lost      errored
None of these                   full reset-tx-middle,  Alignment kept, the words of the  0 lost; 148 errored at
                                short reset-tx-none    stop errored                      full size, 170 in
                                                                                         short frames
=============================== ====================== ================================= ======================

The stop of reset-tx-clipped begins in the last bits of the outer alignment words, which
the far end takes as good, and takes the overhead copies after them.

The largest cost is four container frames of each tributary at full size (4 × 98 × 32 =
12,544 bits, as in reset-tx-largest) and three with short frames (3 × 34 × 32 = 3,264
bits, as in short reset-tx-middle). It follows from the rules of `Outer frame`_. The
framer runs ahead of the lanes by the words in the gearbox, so the frame that a tx reset
cuts in the framer was decided before the reset, and is a payload frame in mid-traffic,
while the frame after it is idle, because the gearbox was not ready in the cut frame.

- A stop that begins in the last lane words of a frame meets the alignment words of the
  cut frame, so the two dropped frames are both payload frames and carry up to twice
  P = 376 words of each container (648 or 649 in the runs, at Cm 324 or 325). At full
  size those touch at most three container frames of 400 words, and with the next
  container frame the cost is four, as in reset-tx-largest. The same stop costs three
  where the words touch two, as in reset-tx-early.
- A stop that begins late in the cut frame meets the alignment words of the idle frame
  after it, so the dropped frames carry one frame's words of each container, at most
  P = 376 at full size, which touch at most two container frames: the cost is at most
  three, as in reset-tx-late.
- A stop that takes the STAT or outer JC copies takes them in the cut frame. The STAT
  costs the data of that frame, and the JC announces the idle frame after it, so the cost
  is that of one frame's words, at most three container frames.
- A container alignment word costs three container frames, and the JC copies of a slot
  one.
- With short frames one frame carries at most 36 words of a container, so two frames
  carry at most 72, which touch at most two container frames of 144 words, and the cost
  is at most three.

The performance monitor and the event trace are in core, so only a core reset clears
them. It clears every counter, the snapshot count, the trace and TRACE_LOST. An event
whose source pulse comes before the core reset ends, or within one core cycle after it,
is not counted, because a crossing into core reloads its view without a pulse for three
cycles after its reset (see `Pulse crossing`_). A reset of any other domain keeps the
counts and the entries, and adds or loses only what the table gives.

.. list-table::
   :header-rows: 1
   :widths: 12 54 34

   * - Domain
     - Counters
     - Trace
   * - rx_a or rx_b
     - No event is lost. A store drops no word while its write side is closed, and LOS
       restarts from 0 without a declaration.
     - One domain-reset entry (0x05) with bit 1 or 2.
   * - core
     - All cleared. The words that the stores drop while core is in reset are not
       counted, and a run of drops that began then adds its later words to counter t
       but not to counter 16 + t.
     - Emptied, the reset's own 0x05 entry included. During the clear of 1,024 cycles
       that follows, a second event of one source is lost and counted.
   * - tx
     - Up to 7 gearbox flags of each kind that wait in tx are lost from counters 88
       and 89.
     - One 0x05 entry with bit 4.
   * - ref
     - One holdover, entered by a loss (counter 110) or, when a gate ends before the
       window that sees the jump in the count, by the range check (counter 115).
       Counter 111 adds one return and counter 112 does not change. Counter 113 adds
       the time in holdover, which is at least one gate (50 µs) and at most the reset
       plus 52.1 µs.
     - 0x05 with bit 5, then 0x01 and 0x03 (0) or 0x03 (1) alone, then 0x02 and 0x04.
   * - reg
     - No event is lost. The sources in reg run on the reg hard reset.
     - One 0x05 entry with bit 0. ENABLE returns to its reset value, which enables the
       trace.

Pin and bank plan
-----------------

The pin list (doc/pinout.csv) and the constraints (constraints/corvina.lpf) are
generated by scripts/pinplan.py from the Trellis database, with the ball of each port
and its I/O standard. Every LVDS pair uses an A/B true pair, and every LVDS input has the
on-die 100 Ω termination.

====== ============== ======= ================================================================
Bank   Side           VCCIO   Contents
====== ============== ======= ================================================================
7      Left, upper    2.5 V   trib_in[0] to [7], LVDS inputs
6      Left, lower    2.5 V   trib_in[8] to [15], LVDS inputs, osc_25m (LVCMOS25) on the LLC
                              PLL input
3      Right, lower   2.5 V   lane_out[0] to [4] and fwd_clk_out (between lanes 2 and 3), LVDS
                              outputs, term_ref as an LVDS input on a PCLK pair
1      Top            3.3 V   spi_sclk, spi_cs_n (pull-up), spi_mosi, spi_miso, por_n, alarm_n,
                              holdover_led, link_up, LVCMOS33
====== ============== ======= ================================================================

Lane skew budget
~~~~~~~~~~~~~~~~

All six link outputs are driven from one shift register through ODDRX2F cells on one
edge clock in bank 3, so the device adds only the output skew of an aligned DDR
interface, ±0.16 ns *(assumed)*. That is the example figure for an aligned GDDRX2
transmit interface in the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
section DDR Clock to Out Constraints for Transmit Interfaces. The terminal deskews
whole bits over a window of 8 UI (13.3 ns) *(assumed)*, so the board and harness may
add up to 13.0 ns of skew between any two lanes. Within a bit each lane is sampled on the
forwarded clock half a UI (0.833 ns) after its edge. With a receiver setup and hold of
0.2 ns each *(assumed)*, the skew of each lane against the forwarded clock, modulo one
UI, has ±0.47 ns of room on the board and harness in a normal bit (0.833 − 0.16 − 0.2).

A phase step of PLL_T moves the forwarded clock and the lanes together, because all six
outputs share tx_edge, but an advance step shortens one bit by 208.3 ps. In that bit the
next transition comes 0.625 ns after the sampling point instead of 0.833 ns. A lane that
leads the forwarded clock therefore has less room than one that lags it.

================================================ ===============
Skew of a lane against the forwarded clock       Limit
================================================ ===============
Lane lags (setup at the terminal)                +0.47 ns
Lane leads (hold at the terminal), normal bit    −0.47 ns
Lane leads, bit shortened by a PLL_T step        −0.26 ns
================================================ ===============

The board and harness must keep every lane within −0.26 ns and +0.47 ns of the
forwarded clock, modulo one UI.

SPI I/O timing
~~~~~~~~~~~~~~

The SPI pins are sampled by the reg clock through a two-stage synchronizer, so their
timing is a matter of sampling latency rather than setup and hold at an sclk edge. The
host figures are assumed.

============================================ =============== ==========================
Figure                                       Value           Source
============================================ =============== ==========================
sclk frequency                               5 MHz at most   *(assumed)*
sclk high and low time                       90 ns at least  *(assumed)*
Host mosi valid after its sclk falling edge  20 ns at most   *(assumed)*
Host miso setup and hold at its rising edge  15 ns, 5 ns     *(assumed)*
cs_n lead, lag and high time                 100 ns each     *(assumed)*
Board delay, each way                        2 ns at most    *(assumed)*
reg sampling period                          20 ns           50 MHz
Device input and output paths, with voter    10 ns at most   *(assumed)*
============================================ =============== ==========================

An edge at a pin is sampled by the first stage within one reg period, or one period later
if that stage resolves late, and is seen by the slave's logic one period after that, so
the slave acts on it 20 to 60 ns after it occurs. Events on two pins more than 40 ns
apart are therefore seen in order, which the cs_n lead, lag and high times of 100 ns
meet. Each sclk level must last at least 60 ns for every edge to be seen and processed
before the next, which limits sclk to about 8 MHz at an even duty cycle.

mosi passes the same two stages as sclk, so the bit taken at a rising edge is the pin
level 0 to 40 ns after that edge. The host changes mosi at most 20 ns after the
preceding falling edge, at least 70 ns before the rising edge, and next changes it at
least 90 ns after the rising edge. Less the 40 ns sampling spread, up to 10 ns of skew
between the sclk and mosi input paths in the device and 2 ns of skew between the pins,
38 ns of margin remain.

spi_miso is loaded two reg cycles after the slave sees a rising edge and reaches the pin
60 to 100 ns after that edge plus the output path, at most 110 ns. The host samples it
at the next rising edge, 200 ns later. The sclk edge reaches the device through the board
(2 ns) and the input path (10 ns) before it is sampled, and spi_miso returns through the
board (2 ns), which leaves 200 − (2 + 10 + 100 + 10 + 2) − 15 = 61 ns of setup margin. spi_miso does not change earlier than 60 ns after the edge at which the host
sampled the previous bit, so the 5 ns hold is met by 53 ns after the board delay.

A read is answered between the 16th and the 24th rising edge, 8 sclk periods or 80 reg
cycles at 5 MHz. A register file read takes 2 reg cycles and a core read at most about
0.9 µs (see `Host crossing`_).

Tributary input timing
~~~~~~~~~~~~~~~~~~~~~~

Each tributary pair goes from its LVDS input buffer straight to its IDDRX2F, a fixed
path inside the I/O cell that place and route neither routes nor times. The data
recovery finds its own phase (see `Data recovery`_), so a fixed delay between the pin
and the samples does not matter. This absorbs the skew between tributaries and the skew
between the edge clock taps of the eight IDDRX2F cells that one ECLKSYNCB drives in a
bank. What counts is the spread of the transition instants against the sample grid of
the tributary's own IDDRX2F.

The samples are a quarter UI apart (1.667 ns at 600 MHz). With the phase settled, a
transition in the two sample intervals opposite the selected sample does not vote, and
the selected sample is then at least a quarter UI from it. A spread of at most a quarter
UI always fits in two intervals, so the phase settles and does not move again at a
constant offset. A spread below half a UI touches at most three intervals. The phase can
then alternate between two adjacent values, each move taking four net votes, and at
both values the selected sample lies outside the spread, so every bit is still taken
correctly. The spread must therefore stay below half a UI, less the drift of the
transitions while the four votes of a move are collected. At ±120 ppm and runs of
64 bits those votes take up to 258 bits (4R + 2), in which the transitions move 0.21 ns.

The IDDRX2F samples on both edges of the 300 MHz edge clock, so duty-cycle distortion
of the edge clock makes alternate sample intervals longer and shorter. The input buffer
distorts the data pulses in the same way. Both are counted in the sampler aperture,
which is taken from the GDDRX2 receive example at 400 MHz in the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, section Receive Centered Interface (0.32 ns of
setup and 0.32 ns of hold at the pins). That window also covers the clock path of a
centered interface, so it bounds the aperture of a sampler clocked from a PLL. It is
marked assumed because the technical note gives it as an example, and the data sheet
values for speed grade 8 were not checked.

============================================== =========== ============================
Term                                           Spread      Source
============================================== =========== ============================
Decision window, half a UI                     3.333 ns    Data recovery rules
Drift during the four votes of a move          −0.206 ns   ±120 ppm over 258 bits
Sampler aperture                               −0.64 ns    *(assumed)*
PLL_L period jitter on the edge clock          −0.10 ns    *(assumed)*, as in `Clocks`_
Left for the tributary at the pins             2.387 ns    0.358 UI
Tributary total jitter at the connector        1.667 ns    0.25 UI peak to peak
                                                           *(assumed)*
Margin                                         0.720 ns    0.108 UI
============================================== =========== ============================

The tributary jitter is the peak-to-peak total of the instrument's transmitter, the
harness and crosstalk, at a bit error ratio of 10^-12 *(assumed)*.

Terminal reference input
~~~~~~~~~~~~~~~~~~~~~~~~

term_ref enters as LVDS on the PCLK pair at ball P28 and clocks only the reference edge
counter, a triplicated Gray counter that the reference monitor samples in reg and the
phase detector samples in core. Nothing is captured from term_ref with a setup or hold
relation to another clock, so its budget consists of limits on frequency, duty cycle
and jitter.

=============================================== ==================== ======================
Figure                                          Limit                Source
=============================================== ==================== ======================
Frequency                                       75 MHz ±20 ppm       *(assumed)*
Period, jitter included                         13.233 to 13.433 ns  0.1 ns period jitter,
                                                                     as in `Clocks`_
High and low time                               5.3 ns at least      40 to 60 % duty cycle
                                                                     *(assumed)*
Time-interval error at any instant              ±6.6 ns              Half a period
=============================================== ==================== ======================

The counter is a path of the term_ref domain, and nextpnr times it at the sign-off
period of 13.233 ns. A reference whose shortest period stays above that figure is
counted without error. Only rising edges are used, so the duty cycle matters only to the
input buffer and the clock network, which in this image also carries the 150 MHz rx
and tx clocks with high and low times of 3.3 ns.

The reference monitor takes the difference of two counts sampled 2 µs or 50 µs apart,
with an uncertainty of ±2 edges for a clean reference (see `Reference monitor`_). Jitter
acts only at the two sampling instants. A time-interval error below half a period at
each instant changes the difference by one edge at most, which the window band's edge of
margin covers. With both clocks at ±20 ppm the true gate count is 3,750 ± 0.15, so a
gate still falls in its band of 3,747 to 3,753 with that edge added.

The phase detector marks an interval faulty when the sampled count advances by more than
2 in one core cycle or stays still for four. Within the period limits a core cycle of
10.67 ns holds at most one edge and four cycles always hold three or more, so a good
reference trips neither rule.
Jitter that reaches the loop is averaged over the 853.3 ns update interval, and only
wander below the loop bandwidth of about 3.8 kHz is passed on to the link clock.

Oscillator input
~~~~~~~~~~~~~~~~

osc_25m enters as LVCMOS25 at ball AD1 in bank 6 and drives PLL_L on its dedicated input.
CLKI_DIV is 1, so the phase detector of PLL_L runs at 25 MHz.

=============================================== ==================== ======================
Figure                                          Value                Source
=============================================== ==================== ======================
Frequency                                       25 MHz ±20 ppm       *(assumed)*
Duty cycle                                      45 to 55 %           *(assumed)*
Period jitter of the oscillator                 50 ps peak to peak   *(assumed)*
PLL input frequency range                       8 to 400 MHz         ECP5 and ECP5-5G
                                                                     Family Data Sheet,
                                                                     sysCLOCK PLL Timing
PLL input period jitter, phase detector at      1,000 ps peak to     Data sheet figure,
20 MHz or more                                  peak                 not confirmed
                                                                     *(assumed)*
=============================================== ==================== ======================

The oscillator's jitter is a twentieth of the limit of the PLL input. The jitter at the
PLL_L outputs is taken as 0.1 ns in timing sign-off and in `Tributary input timing`_.

Every local clock is derived from the oscillator, so its offset scales the rx sampling
clock, local time, reg, local_ref and, through local_ref, PLL_T and PLL_C before they
are stepped. ±20 ppm has the following effects:

* A tributary at ±100 ppm is seen at up to ±120 ppm in local time, against the ±580 ppm
  that the receiver follows.
* The rates in `Rates and margins`_ are in local time. The fastest tributary,
  150.018 Mb/s, and the spare slot rate already include the oscillator at −20 ppm.
* A terminal reference at ±20 ppm is up to ±40 ppm from local time. That is inside the
  ±266 ppm that the reference monitor always accepts and the ±244 ppm that the timing
  loop tracks, and needs one PLL_C step every 5.6 µs.
* In holdover the link runs on the oscillator, so the 3.0 Gb/s link and its forwarded
  clock are within ±20 ppm of nominal and up to 40 ppm from the terminal reference.
* A period shortened by 20 ppm loses 0.2 ps at 93.75 MHz, which the 0.1 ns jitter
  allowance of timing sign-off covers many times over.

Power-on reset and discretes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

por_n (ball E19, LVCMOS33) is asynchronous and active low. It clears the three reset
chains of the por synchronizer in reg directly, and its rise is released through three
reg stages (60 ns). The reg clock comes from PLL_L, which por_n does not reset. If
por_n rises before the reg clock runs, the chains stay asserted until it does.

A low pulse too short for the asynchronous clear may reach some of the three chains and
miss others. The chains are voted, so such a pulse either reaches two or more of them
and becomes a full reset released on the reg clock, or reaches one and is outvoted. No
domain sees a partial reset. The board supervisor must hold por_n low for at least 1 µs
*(assumed)*, which restarts the whole start-up sequence.

The discrete outputs are levels without a clock at the pins, and the board must take
them through its own synchronizers.

============= ==================================================== ======================
Output        Driven from                                          Shortest pulse
============= ==================================================== ======================
alarm_n       Triplicated register in reg, loaded with the OR of   One reg cycle (20 ns),
              the rx_a, rx_b, reg and core voter alarms and the    from the lock alarm
              lock alarm
holdover_led  Holdover, synchronized into core                     50 µs, one
                                                                   qualification gate
link_up       Idle flag of the frame being sent, in core           One outer frame
                                                                   (16.2 µs, 1.7 µs short)
============= ==================================================== ======================

alarm_n is the vote of its register, so it changes only just after a rising reg clock
edge, at most once per reg cycle, and does not glitch when one alarm clears while
another is raised. The rx_a, rx_b and core alarms enter reg through one tmr_sync of two
stages, which synchronizes the three copies of each alarm separately, and the reg and
lock alarms are already in reg. The register adds one reg cycle (20 ns) to the reg and
lock alarms. An rx_a, rx_b or core alarm reaches the pin on the third reg edge after it
changes, 40 to 60 ns later, or one reg cycle later where the first synchronizer stage
resolves to the old value. The register and the synchronizer are reset by the reg hard
reset, the register to the level without an alarm, so alarm_n is high during power-on
reset and start-up and keeps running through a reg soft reset. Their disagreements are
reported in group 14.

The voter alarms are sticky, so only the lock alarm can give a pulse as short as one reg
cycle.

Utilization per unit
--------------------

make unit-utilization counts the synthesized image per unit of the customer's breakdown
and writes build/report/unit_utilization.rst. The table below is generated by that
target from the synthesized image of commit 8d1285c, the release 1.4 image. A LUT4 equivalent counts a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4 as four, as the synthesis summary does. The
estimates are those of the requirements, multiplied out over the instances.

Cells are assigned by their hierarchical names in scripts/unit_utilization.py, and the
first rule that matches wins. Every tmr_copy, tmr_vote and tmr_majority instance is
counted as triplicated state wherever it sits, together with the core_control instances,
so the other units keep only their next-state logic and the plain datapath. Encoder, syndrome and
correction logic is recognized by its signal names in the stores, container buffers,
gearbox, monitor and trace, and is counted with the scrubber, while the block RAMs stay
with the unit that owns them. The reference monitor, transmit timing, local time, the
clock and reset unit, the alarm and flag synchronizers and the glue logic of the top are
counted as clocks, resets and other. The target fails and names the cells when one
matches no rule. Where synthesis merges logic across a boundary, a LUT carries the name
of one net only, so the split between neighbouring units is approximate.

====================================================== ======== ======== ====== ====== ======== ====== ========
Unit                                                   LUT4 eq. Estimate FFs    DP16KD Estimate MULT18 Estimate
====================================================== ======== ======== ====== ====== ======== ====== ========
Host register bus                                           905      800    350      0        0      0        0
Tributary receivers                                       4,101    9,600  1,185      0        0      0        0
Low-order mappers and elastic stores                      4,130   12,800  1,248     48       48      0        0
Phase and rate loops                                      7,501    5,000 12,815      0        0     13       80
Container multiplexers                                    1,492    6,000    708      0       32      0        0
Outer framer, lane distribution and gearbox               1,626    3,000  1,710      0        8      0        0
Triplicated timing, control and register state, voters   36,326    9,000 33,030      0        0      0        0
SEC-DED encoders and decoders, scrubber                   2,726    2,500  1,549      0        0      0        0
Performance monitor and event trace                       5,594    1,500  1,402      8       24      0        0
Clocks, resets and other                                  1,253              96      0               0
Total                                                    65,654   50,200 54,093     56      112     13       80
====================================================== ======== ======== ====== ====== ======== ====== ========

The triplicated state holds the three core_control instances (each votes all three
copies of its step counters and frame control and computes its own next state), the
record voters of the loop engines, every other triplicated register with its voter, and
the control checker, and it is the unit far above its estimate. Holding the loop records
between updates (see `Loop records between updates`_) took it from 44,752 to 36,271 LUT4
equivalent and the loops from 10,101 to 7,502, against the release 1.0 image of commit
4f86b63. The loops use 13 multipliers against 80 because each container's four
tributary loops share one engine.
The filters of the measured rate and duration (see `Tributary loop`_) add 27 bits to each
loop record and 30 to each engine, and took the loops from 6,830 to 10,101 LUT4
equivalent and each core_control instance from 2,722 to 3,274 flip-flops. The image is
mapped without wide LUTs (synth_ecp5 -nowidelut), and after placement seed 1 of the
release 1.1 run holds 69,193 TRELLIS_COMB cells of 83,640 (82 %, 95 % in release 1.0), and
the packed image of release 1.2 holds 69,241 and seed 1 of release 1.3 places 69,302.
Where a LUT is named after a net of another unit its logic is counted there, which moves
some of the monitor's logic into the SEC-DED row. The containers and the gearbox keep
their buffers in distributed RAM, so they use no DP16KD.

Assumed figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Used in
   * - Local oscillator accuracy
     - ±20 ppm
     - `Rates and margins`_, `Oscillator input`_
   * - PLL output period jitter used in timing sign-off
     - 0.1 ns
     - `Clocks`_, `Tributary input timing`_, `Terminal reference input`_
   * - Terminal reference accuracy
     - ±20 ppm
     - `Reference monitor`_, `Terminal reference input`_
   * - Tributary line code and longest run
     - Scrambled NRZ, 64 bits
     - `Data recovery`_
   * - Far-end desynchronizer bandwidth, damping, acquisition bandwidth
     - 10 Hz, 0.707, 1 kHz
     - `Far-end desynchronizer`_
   * - Far-end wander tolerance
     - 64 UI peak to peak
     - `Far-end desynchronizer`_
   * - Terminal deskew window
     - 8 UI (13.3 ns)
     - `Lane skew budget`_
   * - Terminal receiver setup and hold
     - 0.2 ns each
     - `Lane skew budget`_
   * - Device output skew, aligned DDR
     - ±0.16 ns
     - `Lane skew budget`_
   * - Tributary total jitter at the connector, peak to peak at a bit error ratio of
       10^-12
     - 0.25 UI (1.667 ns)
     - `Tributary input timing`_
   * - Sampler aperture of an IDDRX2F, with input buffer and edge clock distortion
     - 0.64 ns
     - `Tributary input timing`_
   * - Terminal reference duty cycle
     - 40 to 60 %
     - `Terminal reference input`_
   * - Oscillator duty cycle and period jitter
     - 45 to 55 %, 50 ps peak to peak
     - `Oscillator input`_
   * - PLL input period jitter limit at a phase detector frequency of 20 MHz or more
       (data sheet figure, not confirmed)
     - 1,000 ps peak to peak
     - `Oscillator input`_
   * - Low time of por_n from the board supervisor
     - 1 µs at least
     - `Power-on reset and discretes`_
   * - PLL phase port: PHASESEL 00 selects CLKOS, PHASEDIR 1 advances, step on the
       falling edge of PHASESTEP, pulse and setup at least 5 ns
     - As stated
     - `Loop filter and steps`_
   * - PLL phase port: minimum interval between steps of one PLL
     - 250 ns
     - `Loop filter and steps`_
   * - PLL phase port: step takes effect at the next phase-detector edge, and the
       output phase rotates without limit
     - As stated
     - `Loop filter and steps`_
   * - PLL lock time (data sheet maximum, not confirmed), and in simulation
     - 15 ms, 10 µs
     - `Start-up sequence`_
   * - Upset rate of block RAM bits
     - 10^-7 per bit per day
     - `RAM protection and scrubbing`_, `Double errors between scrubs`_
   * - Longest scrub pass of the persistent RAMs
     - 1 ms
     - `Double errors between scrubs`_
   * - Host SPI clock, high and low times, mosi valid time, miso setup and hold
     - 5 MHz, 90 ns, 20 ns, 15 ns and 5 ns
     - `SPI I/O timing`_
   * - Host cs_n lead, lag and high time, and SPI board delay
     - 100 ns each, 2 ns
     - `SPI I/O timing`_
   * - Device input and output path delay of the SPI pins, voter included
     - 10 ns
     - `SPI I/O timing`_
   * - Upset rate of the plain SPI transaction registers
     - 10^-7 per bit per day
     - `SPI slave`_
