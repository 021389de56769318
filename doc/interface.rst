corvina-mux interface
=====================

The top level (corvina_top) has sixteen tributary inputs, the terminal reference, the
five link lanes with their forwarded clock, the local oscillator, a board power-on
reset, the host SPI pins and three discretes. Frame formats, rates, timing figures and
the clock and reset plan are given in corvina-mux specification, and each section below
cites the section there that holds the rule.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 12 50

   * - Port
     - Dir
     - Bank
     - Standard
     - Clock
     - Function
   * - osc_25m
     - in
     - 6
     - LVCMOS25
     - own
     - Local oscillator, 25 MHz, on the LLC PLL input. Every local-time figure
       follows it.
   * - trib_in[15:0]
     - in
     - 7, 6
     - LVDS
     - own
     - Tributaries 0 to 7 in bank 7 (rx_a), 8 to 15 in bank 6 (rx_b). NRZ at
       150 Mb/s ±100 ppm, sampled four times per bit.
   * - term_ref
     - in
     - 3
     - LVDS
     - own
     - Terminal reference, 75 MHz, on a PCLK pair. Used only by the reference edge
       counter and the ref reset synchronizer.
   * - lane_out[4:0]
     - out
     - 3
     - LVDS
     - tx_edge
     - Link lanes, 600 Mb/s each, outer word i on lane i mod 5, most significant bit
       first.
   * - fwd_clk_out
     - out
     - 3
     - LVDS
     - tx_edge
     - Forwarded clock, 300 MHz DDR, edge-aligned with the lanes.
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - 1
     - LVCMOS33
     - reg
     - Host SPI inputs, mode 0, oversampled in reg (see `Host register bus`_).
       spi_cs_n is active low and has a pull-up.
   * - spi_miso
     - out
     - 1
     - LVCMOS33
     - reg
     - Status and read data of a read. Low outside a transaction, during writes
       and while the reg hard reset is asserted.
   * - por_n
     - in
     - 1
     - LVCMOS33
     - async
     - Board power-on reset, active low. Restarts the whole start-up sequence.
   * - alarm_n
     - out
     - 1
     - LVCMOS33
     - reg
     - Low while a voter alarm is set or a PLL is unlocked after start-up (see
       `Status outputs and discretes`_).
   * - holdover_led
     - out
     - 1
     - LVCMOS33
     - core
     - High from loss of the terminal reference until it is qualified again.
   * - link_up
     - out
     - 1
     - LVCMOS33
     - core
     - High while the outer frame being sent carries payload, low in idle frames.

Balls, sites and complement balls are listed in doc/pinout.csv, and the bank plan and
lane skew budget are in corvina-mux specification, section Pin and bank plan.

The parameter SHORT selects the frame sizes. SHORT = 0 gives the full-size frames
(outer frame 1,520 words, container frame 400 words, rate gate 2^16 local-time ticks),
and SHORT = 1 the short frames used in CI (160 words, 144 words, 2^12 ticks). The image
is built with SHORT = 0.

Configuration values
--------------------

The loop gains, the slew limit, the tributary and trace enables and the soft-reset
requests are registers of the host register bus, which start at the reset values
below. Every other value is a constant, and changing one means a new image.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Value
     - Setting
     - Set in
   * - Tributary loop gain kp
     - 16,384 (0.25 word per word) at reset
     - LOOP_KP register, reset value from loop_pkg (TRIB_KP)
   * - Tributary loop gain ki
     - 2,048 (1/32 word per word) at reset
     - LOOP_KI register, reset value from loop_pkg (TRIB_KI)
   * - Tributary loop slew limit
     - 256 (one word per update) at reset
     - LOOP_SLEW register, reset value from loop_pkg (TRIB_SLEW)
   * - Tributary enables and trace enable
     - All enabled at reset
     - ENABLE register
   * - Store depth and fill setpoint
     - 1,024 and 48 words
     - corvina_pkg
   * - Rate gate
     - 2^16 local-time ticks, 1.311 ms (2^12 ticks, 81.9 µs with SHORT)
     - corvina_top (RATE_GATE_LOG2)
   * - Loss-of-signal run
     - 256 rx cycles
     - trib_rx parameter default
   * - Reference silence, window and window band
     - 90 reg cycles, 100 reg cycles, 147 to 153 edges
     - ref_monitor parameter defaults
   * - Qualification gate and band, and range band while qualified
     - 2,500 reg cycles, 3,747 to 3,753 edges, and 3,743 to 3,757 edges
     - ref_monitor parameter defaults
   * - Timing loop update, step spacing, gains (shifts)
     - 80 and 32 core cycles, Kp 2^9, Ki 2^2
     - tx_timing parameter defaults
   * - Timing loop rate limit
     - ±61,439, at most 15 PLL_C steps in 16 updates
     - tx_timing constant (RATE_MAX)
   * - Timing loop settling and build-out limits
     - 25 updates within ±160 units, build-out beyond ±4,096 units
     - tx_timing parameter defaults (SETTLE = 24, SMALL, LIMIT)
   * - Start-up waits
     - 64, 16 and 16 reg cycles
     - clock_reset parameter defaults
   * - Soft-reset requests of every domain
     - Inactive at reset, 64 reg cycles per request
     - SOFT_RESET register, reg_file parameter default (SOFT_CYCLES)
   * - Host crossing time-out
     - 128 reg cycles
     - host_xing parameter default

The meaning of these values is given in corvina-mux specification, sections Tributary
loop, Receiver, Reference monitor, Loop filter and steps, and Start-up sequence.

Status outputs and discretes
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Output
     - Asserted when
     - Cleared when
   * - alarm_n (low)
     - A voter in any group disagreed (a single cycle is enough, two cycles behind
       a synchronizer), or a PLL is unlocked after start-up. The rx_a, rx_b and core
       alarms follow a disagreement in their own domain two cycles of their own clock
       later, and the core alarm follows one in another domain about 5 core cycles
       later. The pin is the vote of a triplicated register in reg and changes only
       just after a rising reg edge, at most once per reg cycle. It follows the reg
       and lock alarms one reg cycle (20 ns) later, and the rx_a, rx_b and core
       alarms 40 to 60 ns later (80 ns where a synchronizer resolves late), when an
       alarm is set and when it clears.
     - The voter alarm of a group clears with the reset of its own domain (rx_a,
       rx_b, reg hard reset, core) or with its ALARM_CLEAR bit. The lock alarm
       follows the lock.
   * - holdover_led
     - The reference monitor declares loss of a qualified reference, or finds it out
       of range.
     - The reference is qualified again. It is low at power-up, before the first
       qualification, and while core is in reset.
   * - link_up
     - The outer frame being sent carries payload. It changes at frame boundaries.
     - An idle frame is sent. It is low while core is in reset and in the first
       frame after it.

The STATUS and LOS registers carry the reference and link state, the PLL lock states,
the start-up done flag, the timing loop's settled flag, the four voter alarms and the
loss of signal of every tributary. The performance monitor counts, and the event trace
records, the dropped words and overflows of every store, the LOS declarations, the SEC
and DED flags of every RAM read, the voter group disagreements, the reference losses,
returns, failed gates and range events, the time in holdover, the PLL lock losses and
the soft-reset requests (see `Monitor and trace registers`_). The following status exists
inside the design but is not readable: the underrun strobes of the container
multiplexers and the framer, the edge count of each reference gate, the timing loop's
phase error and the voter group levels.

Behaviour in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The store write port
belongs to its rx domain: its one-word input register is rx logic, and a crossing that
is not ready, as during a core reset, is not a reset of that logic, so the register may
hold one word then (see the table). The rules that govern
a reset of one domain alone, the crossing reset and the start-up sequence are in
corvina-mux specification, sections Reset of one domain, Crossing reset and Start-up
sequence.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Port or interface
     - Domain behind it
     - While that domain is in reset
   * - trib_in[7:0], trib_in[15:8]
     - rx_a, rx_b
     - The receivers hold their state, no word is packed, and the store write side
       is closed. The sampling cells run.
   * - Store write side
     - rx and the store crossing
     - No word is offered or taken while rx is in reset. From the first rx cycle after
       the reset ends the input register takes one word, also while the crossing is
       not ready, and writes it to the store when the crossing is ready (21 rx cycles
       after an rx reset). A further word offered before then is dropped and counted.
   * - Store read side
     - core and the store crossing
     - The store reads as empty with a fill of 0, and a read request is ignored. Read
       ready returns 14 to 16 core cycles after a core reset ends.
   * - Gearbox write side
     - core and the gearbox crossing
     - The framer sees the gearbox not ready and sends idle frames, and no container
       word is popped.
   * - lane_out[4:0]
     - tx, core
     - In a tx reset every lane sends zeros from the moment the reset is asserted,
       after the ODDRX2F latency. In a core reset the lanes send zeros once the
       gearbox read side has stopped through the crossing reset. Payload returns once
       the timing loop has settled and a whole frame has been sent with the gearbox
       ready.
   * - fwd_clk_out
     - none after start-up
     - Runs in every domain reset. Before STOP is released in the start-up sequence
       it does not toggle.
   * - term_ref
     - ref
     - The edge counter is held at zero, which the reference monitor sees as a silent
       reference.
   * - spi_*
     - reg
     - The SPI slave runs on the reg hard reset, which is asserted only at
       power-on, and spi_miso is low while it is asserted. A transaction in progress
       when it ends, or begun within one reg cycle after, is ignored (see Host
       register bus). While the register file
       is in reset (reg soft reset) a read returns status 8'h00 and data 0 and a
       write is ignored. Core addresses behave the same while core is in reset.
   * - alarm_n, holdover_led, link_up
     - reg, core
     - Defined throughout. alarm_n is high while the reg hard reset is asserted and
       otherwise shows the alarms of the domains that are not in reset. The alarm of
       a domain is removed from the pin 40 to 60 ns after that domain's reset is
       asserted. holdover_led is low and link_up is low.

Outcome of meeting requests
---------------------------

The table gives the outcome wherever two requests can meet on one resource. Where the
order is fixed by construction the table says so.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Requests that meet
     - Outcome
   * - Store
     - A word from the receiver and a full store
     - The first such word waits in the input register. Every further word offered
       while it waits is dropped and 32 is added to the dropped-bit count. The full
       test uses a lagging view of the read pointer, so a place freed by a read is
       used 2 to 4 rx cycles later, first by the waiting word. No stored word is
       overwritten.
   * - Store
     - A data position in the container and an empty store
     - No read is made. The position carries 32'h0 as data, the underrun strobe is
       raised, and the tributary loses one word.
   * - Store
     - A write and a read of the same word
     - Cannot meet. A word is readable only after its write pointer has crossed, at
       least two core edges after the write.
   * - Store
     - An rx reset and reads in flight
     - Writes stop at once. Up to 3 reads in the next 3 to 4 core edges return words
       written before the reset, in order. Then the crossing clears both pointers and
       no word leaves until the first new write.
   * - Store
     - A core reset and writes in flight
     - The read side empties at once and the write side stops 3 to 5 rx cycles later.
       Words written in that window are discarded by the clear and are not counted.
       The first word offered after the write side stops waits in the input register
       and is written when the crossing is ready. Later words offered before then are
       dropped and counted.
   * - Store
     - Resets of both sides at once or overlapping
     - Order is free. The crossing clears both pointers once and becomes ready after
       the later reset ends.
   * - Container JC words
     - The JC word of a container frame and the commit of its tributary loops
     - Fixed order. The multiplexer waits at the first JC word until all four loops
       have committed since the frame started.
   * - Outer JC words
     - The JC words and the commit of the container loops
     - Fixed order. The loops start at word F − 64 and commit 26 cycles later, and the
       new counts are announced from the next frame.
   * - Outer frame
     - An idle request, or a change of the holdover state, during a frame
     - Both are sampled on the last word of a frame and apply from the next frame.
   * - Outer frame
     - A data position and an empty prefetch buffer
     - The position carries 32'h0 as data and the framer's underrun strobe is raised.
   * - Gearbox
     - A tx reset and the framer in mid-frame
     - The write side stops one core cycle after it sees the reset, and an entry
       written in that cycle is discarded. The framer keeps popping at the data
       positions of the frame in progress, and the words popped while the gearbox is
       not ready are lost, so the far end takes each container's words at the positions
       they were sent in (specification, Outer frame and Cost of a tx reset). A frame in
       which the gearbox was not ready at any word is followed by an idle frame, so
       payload resumes only after a whole idle frame has been sent with the gearbox
       ready.
   * - Gearbox
     - A core reset and the lanes
     - The read side stops after the crossing handshake and the lanes send zeros.
       Entries in the FIFO are discarded.
   * - Gearbox
     - An entry in the first core cycle after a core or tx reset ends
     - The crossing is not ready yet, so the entry is not written and wready is low.
       The framer sends idle frames until a whole frame has passed with the gearbox
       ready. In the first tx
       cycle after a tx reset ends the read side is stopped and every lane sends
       zeros.
   * - Gearbox
     - An entry and a full FIFO
     - The entry is dropped. The read side consumes one entry every 53.3 ns against
       one written every 53.3 ns, so this needs a fault.
   * - Gearbox
     - A fetch and an empty FIFO (underflow)
     - The read side stops, the lanes send zeros, write ready drops, and the read
       side restarts from its start level. The framer keeps popping in that frame and
       sends the next frame idle, as in a tx reset.
   * - PLL phase port
     - A PLL_C step request and a step in progress
     - Cannot meet. A request comes once per update (80 core cycles) and a step takes
       32. PLL_T steps come from the debt and keep the same spacing.
   * - PLL phase port
     - A core reset and a step pulse in progress
     - The phase-port registers are not cleared by the core reset, so a pulse that
       has begun stays high for its two cycles with PHASEDIR held, and its step is
       applied. The port follows the sequencers by three core cycles, so a pulse
       begun just before the reset can reach the pins up to two core cycles after it
       is asserted. No other pulse begins while core is in reset. The step debt is cleared,
       which leaves PLL_T and PLL_C up to 15 debt units (208 ps) apart.
   * - Rate crossing
     - An rx reset and the measured rate
     - The receiver clears its slip toggles, which core can count as a slip. Core marks
       the rate invalid while the store is not ready, and the first gate boundary after
       the store is ready only records the count, so the next rate covers a whole gate.
       Meanwhile the loop keeps the rate of the last whole gate.
   * - Rate crossing
     - A core reset and the gate boundary
     - The reload of local time from 0 does not end a gate. The slip count restarts at
       0 and counts a toggle that is high once, before the first boundary. The first
       boundary only records the count, and the first rate is valid one to two gates
       after the reset.
   * - Reference counter
     - A ref reset and the samplers in reg and core
     - The count jumps. The monitor sees a fault, and a qualified reference is
       declared lost and requalified.
   * - Local time
     - A core reset and the local-time counter in reg
     - The counter is not reset. The core view reloads within 3 core cycles, and the
       frame timers are valid again after two frame starts.
   * - Any register
     - A write and a reset of the register file (reg soft reset) or of core, for a
       core address
     - The write is ignored if the target is seen in reset when spi_cs_n rises. A
       write that was accepted completes, and a later reset returns the register to
       its reset value.
   * - Any register
     - A read and a reset of the target that starts after bit 40
     - The status byte was decided at bit 40 and reads 8'hA5. The data field
       reads 0 if the answer is not valid by the 24th rising edge, which a core reset
       can cause. A reg soft reset that starts less than 8 reg cycles after bit 40,
       before the slave has taken the register file's answer, also leaves the data
       field at 0. A reset that starts later does not change the read.
   * - Any register
     - A read and a transaction that is later discarded (spi_cs_n rises after a
       count other than 56)
     - The read has been made at bit 40 and is not undone. A read of TRACE_EVENT
       has popped its entry.
   * - Core bus
     - A core access while the previous one is in flight
     - Cannot meet at sclk up to 5 MHz, because an access takes at most about
       0.9 µs and the next read request comes at least 3.2 µs later. After a
       time-out the crossing refuses core accesses (status 8'h00, write ignored)
       until core has answered or left its reset.
   * - SOFT_RESET
     - A write of bit k while the request of domain k is running
     - The count restarts, and the request ends 64 reg cycles after the last write.
   * - SOFT_RESET
     - A write of bit k while domain k is already in reset for another reason
       (start-up, or its reset synchronizer still releasing)
     - Both requests act on the domain reset synchronizer, and the reset ends
       3 cycles of the domain clock after the later of them ends.
   * - SOFT_RESET
     - A write of bit 0 (reg) during a transaction or with other bits set
     - The write completes and every bit set starts its request in the same cycle.
       The register file then resets and its registers return to their reset
       values, which the configuration crossing sends to core. The SPI slave, the
       timers and the transaction in progress continue.
   * - LOOP_KP, LOOP_KI, LOOP_SLEW, ENABLE
     - A write while the previous change is still crossing to core
     - The change in flight lands first. The value in the register when the
       crossing is free again follows as one further update, so values written in
       between never reach core.
   * - LOOP_KP, LOOP_KI, LOOP_SLEW, ENABLE
     - A change and a core reset
     - Core takes the reset values during its reset, except the trace enable, which
       reads 0 there while the trace itself is held in reset. The current register
       values are sent again once core runs, and land within about 15 core cycles.
   * - LOOP_KP, LOOP_KI, LOOP_SLEW, ENABLE
     - A change and a loop update in core
     - All fields change together on one core edge, with cfg_update, so a loop
       sees either the old or the new set.
   * - ALARM_CLEAR
     - A clear and a new disagreement of the same group
     - The clear reaches the rx and core groups 2 reg cycles and 3 to 5 cycles of
       their own clock after the write. A disagreement flagged in the same cycle
       keeps the alarm set, and one flagged later sets it again.
   * - ALARM_CLEAR
     - A clear while the group's domain is in reset
     - The clear is lost, and the reset has already cleared the alarm.
   * - ALARM_CLEAR
     - The re-arm of a group's first-disagreement trace and a disagreement of that
       group
     - The re-arm reaches core as the clear does. A disagreement in the same core
       cycle is traced and leaves the group armed, so the next one is traced as well.
   * - Monitor counter
     - A host read and increments of the same counter
     - The read returns the value of the last snapshot. Increments reach the live
       bank at the next visit and the snapshot bank at the next snapshot.
   * - Monitor counter
     - A snapshot (with or without clear) and increments of the same counter
     - Increments up to the visit are in the copy. Later ones stay pending and reach
       the live word at the next visit, so none is lost. With clear, the live word
       restarts from the increments after the visit.
   * - Monitor counter
     - A host read and a snapshot pass copying that counter
     - The read returns the old or the new snapshot of that counter, whole. Counters
       of one snapshot are consistent once MON_STATUS bit 0 is clear.
   * - MON_CONTROL
     - A snapshot request and a pass already copying
     - The request is served by the next pass. Requests that wait together are
       merged, and a clear in any of them applies.
   * - Trace
     - A TRACE_EVENT pop and a new event
     - Both apply. The fill is judged in the cycle of the event, so an event that
       meets a full trace in the cycle of a pop is lost, and the place freed is
       usable from the next cycle.
   * - Trace
     - Events of several sources in one cycle
     - Written lowest source first, one entry every two core cycles. A second event
       of a source whose first is still pending is lost and counted.
   * - Trace, shared source
     - Uncorrectable words of several stores or buffers, overflows of several
       tributaries or first disagreements of several groups, in one cycle or while
       earlier ones wait
     - Every one is written, lowest input first (stores, buffers, gearbox, overflows,
       groups), one every 128 core cycles. A second event of an input that still
       waits is lost and counted in TRACE_LOST and counter 116. One in the cycle that
       its input is sent waits again like a new event.
   * - Monitor counter
     - A PLL lock loss within 8 reg cycles of the last one
     - Not counted and not traced.
   * - Monitor counters 88 and 89
     - More than 7 gearbox flags of one kind waiting in tx
     - The flags beyond 7 are not counted. The flags leave one of each kind every
       16 tx cycles.
   * - Monitor or trace RAM
     - A scrub write-back and an owner write of the same word after the scrub read
     - The write-back is dropped and the owner's word stays. The single error is
       gone with the owner's write.
   * - Monitor or trace RAM
     - A scrub read or write-back and an owner access in the same cycle
     - Cannot meet. The scrubber uses only the owner's free slot.
   * - Monitor or trace RAM
     - Later scrub passes and an uncorrectable word that the scrubber has reported
     - The word is marked and skipped, so it is counted and traced once until the
       owner rewrites it. Each owner read of it (a host read, the sweep) is flagged,
       counted and traced.
   * - Monitor counters 94 to 109
     - Two rises of one group less than 16 core cycles apart
     - The second is neither counted nor traced.

Monitor and trace registers
---------------------------

These registers sit in the core domain behind the core bus. The monitor answers
addresses 0x1000 to 0x1FFF and the trace 0x2000 to 0x2FFF. Any other address on the
core bus, and any address in those ranges that the table does not list, reads 0 and
ignores writes. Counters and the trace are described in corvina-mux specification,
sections Performance monitor and Event trace.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - MON_CONTROL
     - W
     - 0
     - Bit 0 snapshot: the next sweep pass copies every counter into the snapshot
       bank. Bit 1 clear: together with bit 0, each live counter is zeroed in the
       read-modify-write that copies it. Bit 1 alone does nothing. Reads 0.
   * - 0x1001
     - MON_STATUS
     - RO
     - 0
     - Bit 0 snapshot in progress, from the request until the last word is copied.
       Bits 31:16 number of completed snapshots, wrapping.
   * - 0x1100 + i
     - MON_COUNTER[i]
     - RO
     - 0
     - Counter i (0 to 255) from the snapshot bank, 32 bits, saturating at
       2^32 − 1. Spares (117 to 127) and reserved indices (128 to 255) read 0, and
       every counter reads 0 for 520 core cycles after a core reset.
   * - 0x2000
     - TRACE_STATUS
     - RO
     - 0
     - Bits 9:0 entries held (0 to 512), bit 16 full.
   * - 0x2001
     - TRACE_LOST
     - RO
     - 0
     - Events not kept, because the trace was full, the source's previous event was
       still pending, or an input of the shared source still waited. 32 bits,
       saturating.
   * - 0x2002
     - TRACE_TIME
     - RO
     - 0
     - Time word of the oldest entry, which stays. 0 when the trace is empty.
   * - 0x2003
     - TRACE_EVENT
     - RO, pops
     - 0
     - Event word of the oldest entry, which is removed. 0 when the trace is empty.

A core reset returns every register to its reset value, clears every counter and
empties the trace.

Host register bus
-----------------

The host reaches the registers through an SPI slave in bank 1. The slave oversamples
spi_sclk, spi_cs_n and spi_mosi in reg (50 MHz), so spi_sclk is not a clock of the
design. The input and output timing is derived in corvina-mux specification, section
SPI I/O timing.

Transactions
~~~~~~~~~~~~

SPI mode 0 is used. spi_sclk idles low, the host changes spi_mosi after the falling
edge, and both sides sample on the rising edge. spi_sclk must not exceed 5 MHz. A
transaction holds spi_cs_n low for exactly 56 rising edges of spi_sclk and is sent most
significant bit first.

========== ============ ===============================================================
Bits       Field        Meaning
========== ============ ===============================================================
55         write        1 for a write, 0 for a read
54:40      address      Word address, 15 bits
39:32      turnaround   Sent as zero by the host. In a read the slave sends the status
                        byte here
31:0       data         Write data from the host, or read data from the slave
========== ============ ===============================================================

A read is made once, right after the 16th rising edge (bit 40). The status byte is
8'hA5 when the target was out of reset and free at that moment, and 8'h00 otherwise.
The data field carries the answer when it was valid by the 24th rising edge (bit 32),
and 0 otherwise, so a not-ready read always returns 8'h00 followed by 32'h0000_0000.
A write takes effect after spi_cs_n rises, and only if exactly 56 rising edges were
seen. Otherwise it is discarded. A write to a read-only or unassigned address is
ignored.

spi_miso changes 60 to 100 ns after the rising edge that sampled the previous bit, so
it is stable around the next rising edge. It is low during bits 55 to 40, during the
whole of a write and whenever spi_cs_n is high, and it is not tri-stated.

A target is out of reset when the register file is out of reset, and for a core
address also when core is seen out of reset in reg and the host crossing is free.
While the register file is in reset (reg soft reset) every read is not ready and every
write is ignored. spi_miso is held low while the reg hard reset is asserted, which gives
the same not-ready word. A transaction that is under way when the reg hard reset ends is
ignored until spi_cs_n has been high, so it also reads 8'h00 and 32'h0000_0000, and a
write cut in this way is discarded. The slave sees spi_cs_n from the first reg clock edge
after the reset ends, so a transaction whose spi_cs_n falls before that edge (within
20 ns of the end) is ignored in the same way, and one whose spi_cs_n falls later is
served normally.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and are
ignored on write. Addresses from 0x0000 to 0x0FFF that are not listed read as 0 with
status 8'hA5 and ignore writes. A list of fields in parentheses starts with the lowest
bit.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 8 12 52

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - 31:0
     - RO
     - 0xC0F1_0100
     - Constant.
   * - 0x0001
     - SCRATCH
     - 31:0
     - RW
     - 0
     - Free for the host.
   * - 0x0002
     - SOFT_RESET
     - 5:0
     - W1S, RO
     - 0
     - A write of 1 to bit k requests a reset of domain k for 64 reg cycles (bit 0
       reg, 1 rx_a, 2 rx_b, 3 core, 4 tx, 5 ref). A read gives bit k = 1 while the
       reset of domain k is asserted, synchronized into reg. Bit 0 always reads 0,
       because the register file does not answer while reg is in reset. A reg soft
       reset resets the register file, but not the SPI slave, the soft-reset timers
       or the reg-side crossings.
   * - 0x0003
     - ENABLE
     - 15:0
     - RW
     - 0xFFFF
     - Tributary t enabled. A disabled tributary is held like one with loss of
       signal: its loop holds and announces Cm = 0.
   * - 0x0003
     - ENABLE
     - 16
     - RW
     - 1
     - Trace enable, for the event trace.
   * - 0x0004
     - ALARM_CLEAR
     - 3:0
     - W1C
     - 0
     - A write of 1 clears the sticky voter alarm of its group (rx_a, rx_b, reg,
       core) and re-arms the group's first-disagreement trace event. Reads as 0.
   * - 0x0005
     - STATUS
     - 0
     - RO
     - \-
     - Holdover, in reg.
   * - 0x0005
     - STATUS
     - 1
     - RO
     - \-
     - Reference qualified, in reg.
   * - 0x0005
     - STATUS
     - 2
     - RO
     - \-
     - link_up (the outer frame carries payload), synchronized from core.
   * - 0x0005
     - STATUS
     - 3
     - RO
     - \-
     - Transmit timing settled, synchronized from core.
   * - 0x0005
     - STATUS
     - 6:4
     - RO
     - \-
     - PLL locked (PLL_L, PLL_T, PLL_C), synchronized into reg.
   * - 0x0005
     - STATUS
     - 7
     - RO
     - \-
     - Lock alarm, a PLL unlocked after start-up.
   * - 0x0005
     - STATUS
     - 11:8
     - RO
     - \-
     - Sticky voter alarms (rx_a, rx_b, reg, core), synchronized into reg.
   * - 0x0005
     - STATUS
     - 12
     - RO
     - \-
     - Start-up done.
   * - 0x0006
     - LOS
     - 15:0
     - RO
     - \-
     - Loss of signal of tributary t, synchronized from rx_a or rx_b.
   * - 0x0010
     - LOOP_KP
     - 17:0
     - RW
     - 16,384
     - Tributary loop proportional gain, in 2^-16 words per word of fill error.
   * - 0x0011
     - LOOP_KI
     - 17:0
     - RW
     - 2,048
     - Tributary loop integral gain, in 2^-16 words per word of fill error.
   * - 0x0012
     - LOOP_SLEW
     - 15:0
     - RW
     - 256
     - Tributary loop slew limit, in 1/256 words per update.
   * - 0x1000 to 0x7FFF
     - Core targets
     - 31:0
     - \-
     - \-
     - Forwarded to the core bus. Address bits 14:12 select the target (1 monitor,
       2 trace).

The loop gains, slew limit and tributary enables reach core through the configuration
crossing, all fields together, within about 10 core cycles of a write. Status bits from
other domains are sampled through synchronizers and lag by 2 to 3 reg cycles.
