Design review
=============

The plan was reviewed before design work against the customer's requirements alone.
Each finding below was shown with a concrete failing case. The table gives the fix and
the test or run that covers it. A row whose test does not exist yet says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Loop passes that each wrote one control copy were voted away on the next
       clock, so Cm never left its reset value and a store at +100 ppm overflowed in
       about 2 s. Passes reading the live fill in different cycles also disagreed.
     - Critical
     - Inputs are latched into a triplicated snapshot. Pass k reads snapshot copy k
       and writes unvoted staging register k, and every copy loads its own staging
       register on one common commit cycle.
     - ``tb/unit/loop_tb.sv`` (``make unit-test``): the voted Cm moves on the first
       update, and 756 upsets in the 27 copies during the passes leave Cm and frac equal
       to an undisturbed twin. ``make sim-full``: tributaries 0 and 1 held at +100 and
       -100 ppm keep their fill at 46 to 53 words from 6 ms to 10.5 ms with no voter
       disagreement.
   * - DR-2
     - With the transmit PLLs behind a reference switch, loss of the terminal
       reference unlocked them, lock fed the domain resets, and a relock in
       milliseconds overflowed every store.
     - Critical
     - PLL_T and PLL_C always take local_ref. The transmit timing loop follows the
       terminal reference by phase steps and stops stepping in holdover. PLL lock only
       releases the power-on reset.
     - ``make sim-campaign``: outages of 1.5, 10, 20, 50 and 300 µs in short frames and
       100 µs (clean and with stray edges) and 250 µs in full frames. Outages up to 100
       µs are bit-exact, the 250 and 300 µs outages lose exactly the counted dropped
       bits, and no domain reset fires in any run. ``tb/unit/clock/clock_reset_tb.sv``:
       a loss of lock after start-up raises the alarm and resets nothing.
   * - DR-3
     - An asynchronous reset of one side of a Gray crossing let the partner sample a
       mix of old and new pointer bits and deliver stale words.
     - Major
     - Each crossing is reset as a unit by request and acknowledge, and both pointers
       are cleared together while neither side uses the crossing.
     - ``tb/unit/store_reset_tb.sv`` (``make unit-test``): 40 resets of either side of a
       store with the write pointer at Gray 0x3FF in mid-traffic, no stale word, nothing
       delivered in reset, and a word offered in the first cycle after every reset
       accepted and delivered. ``tb/unit/gearbox_reset_tb.sv`` (``make unit-test``): 20
       resets of either side of the gearbox with a pointer at Gray 111 in mid-traffic,
       no stale entry, and an access in the first cycle after every reset. The
       synchronizer has no per-bit skew model in these benches.
   * - DR-4
     - One bit error in a singly sent JC failed its CRC, and a guessed Cm slipped a
       container and its four tributaries.
     - Major
     - Every JC and the idle flag are sent three times with a CRC each, on three
       different lanes, and the far end takes the majority.
     - ``make sim-campaign`` runs jc-framer, jc-lane0 and jc-lane3: eight JC bit flips
       each at the framer output, on lane 0 and on lane 3, in frames where a Cm changes.
       Every tributary stays bit-exact with no JC error.
   * - DR-5
     - A loss detected after a frame's overhead had announced a payload Cm made the
       far end demap an idle frame as payload and slip every tributary.
     - Major
     - The idle flag applies to its own frame and overrides the JC announced before
       it. The last idle frame announces the first payload frame.
     - ``make sim-campaign`` run outage-20-late: loss is declared near word 83 of its
       frame, after the overhead, and the 20 µs outage is bit-exact.
   * - DR-6
     - Voters behind triplicated synchronizers disagreed for one cycle whenever the
       copies resolved a changing bit on different edges, so the count could not show
       upsets.
     - Minor
     - Those voters count only a disagreement that lasts two destination cycles.
     - ``tb/unit/clock/tmr_sync_tb.sv`` (``make unit-clock``): five crossings with up to
       1 ns of random skew per bit and copy, 2 ms of traffic, thousands of one-cycle
       disagreements and no flag; a copy held wrong for two cycles raises it every time.
   * - DR-7
     - A qualification band of ±1,000 ppm over 20 µs is ±1.5 edges, but the sampled
       count is uncertain by ±2 edges, so a good reference could be rejected and a bad
       one accepted.
     - Minor
     - The band is stated in whole edges with the count uncertainty included, and the
       gate length enters the hitless derivation.
     - ``tb/unit/clock/ref_monitor_tb.sv`` (``make unit-clock``): 2,000 gates at random
       phase per offset. 0 and ±20 ppm are always accepted and ±1,600 ppm always
       rejected, against the stated band of 3,747 to 3,753 edges. ±250 ppm is accepted
       in 400 gates, and a qualified reference ramped to ±3,200 ppm is declared out of
       range by the range band and not qualified again. The hitless derivation uses the
       50 µs gate.
   * - DR-8
     - The drain margin was stated as 4.5 % of the slot, but the spare rate is
       6.78 Mb/s, which is 4.3 %, and 976 words drain in 4.6 ms.
     - Minor
     - The specification derives the drain time from the spare rate.
     - The specification, section Rates and margins, derives 4.6 ms from the spare rate.
       The measured drain after a long outage is not yet reported by any run.

Findings of a second reading
----------------------------

A second reading of the plan, again against the requirements alone, gave four more
cases. They were checked on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - With the reference 40 ppm fast, an advance step shortens one core period to
       10.445 ns (95.7 MHz) and one tx period to 6.458 ns (154.8 MHz), up to about
       190,000 times a second. A path signed off at the nominal period can fail on
       every step, in all three copies at once.
     - Major
     - The stepped clocks are constrained to their shortest period less an assumed
       period jitter of 0.1 ns: core at 96.67 MHz, tx at 157.3 MHz and the tx edge
       clock at 330.6 MHz. The other clocks carry the same jitter allowance.
     - ``make pin-check`` compares the constraint file with its generator. The
       place-and-route runs in ``runs/`` report every clock against these figures.
   * - R2-2
     - The three copies of a register outside one control block had the same next
       state, clock and reset, so synthesis could merge them and reduce the voter to
       a wire, unseen by an RTL upset campaign.
     - Major
     - Every copy is a kept instance of its own (``tmr_copy``, ``reset_chain``), and
       the three reset chains of a domain are voted before they reach the copies.
     - ``make tmr-check`` counts the flip-flops of every copy in every domain on the
       synthesized netlist and requires a surviving voter per group. It fails, as it
       must, on a netlist synthesized without the kept hierarchy.
   * - R2-3
     - A lane serializer reset released on fabric routes of unequal length while the
       edge clock runs can start two lanes one edge-clock cycle apart, which changes
       at every reset and is invisible to a behavioural simulation.
     - Major
     - The start-up sequence holds ECLKSYNCB STOP, releases the CLKDIVF and DDR cell
       resets, waits, and only then releases STOP.
     - ``tb/unit/clock/clock_reset_tb.sv``: the six ODDRX2F models start on the same
       edge, and the same bench with the cells released while the clock runs, or one
       cell two edges late, fails. Soft resets are not wired yet, so the sequence is
       exercised at power-on only.
   * - R2-4
     - A failed reference that still gives one stray edge per microsecond never let
       the 2 µs silence timer expire, so holdover was never entered and the timing loop
       could be driven to its limit.
     - Major
     - Loss is also declared when the edge count in a 2 µs window falls outside 147 to
       153 edges, and phase stepping stops at once.
     - ``tb/unit/clock/ref_monitor_tb.sv``: stray edges every 1 µs and every 0.5 µs are
       declared lost within about 2 µs. ``make sim-campaign`` run full-outage-100-stray
       is bit-exact through a 100 µs outage with stray edges.

Findings on the core control change
-----------------------------------

The change that moved the core control state into three kept core_control instances,
shared the loop arithmetic between the loops of a container and replaced the
receiver's rate meter by a slip count was reviewed in the same way before it was
built. Delays in the failing cases are empty-die figures of nextpnr-ecp5 and contain
no congestion.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CC-1
     - A pop decided at the framer from the voted word-class strobes fed the next
       state of all three copies. The path ran from a copy to the framer and back in
       one cycle, 9.3 to 13.4 ns of route and logic against a period of 10.344 ns,
       with the three regions in a row.
     - Major
     - Every copy takes the walker step and the framer decisions from its own vote.
       Every input of a copy comes from a register at its source, and a triplicated
       source sends all three copies, which each instance votes itself. The only
       decision of the datapath that returns is the registered reservation count of
       the prefetch buffer. The regions are placed around one point, which brings
       the worst distance from about 132 to about 96 tiles.
     - ``make sim-short``: the link output of the structure without the shared loop
       engines was compared with the image before the change over 2,200 µs of short
       frames and is identical. ``make tmr-check`` finds three core_control instances
       of 3,611 flip-flops each. One copy meets 125 MHz out of context (142.67 MHz).
       The full-image route with a report of every net that leaves a region has not
       been run, because the floorplan does not yet place the core_control instances.
   * - CC-2
     - The previous slip sample, the rate and its valid flag in core had one
       register each. A flip of bit 8 of one sample gave a rate off by +256 and then
       −256 bits per gate, all three loop passes used it, and the wrong target was
       committed to all three copies.
     - Major
     - The rate module keeps these registers triplicated where they live, and
       snapshot copy k of the loop engine latches rate copy k, not the vote.
     - The upset campaign (``make sim-campaign``, run upsets) flips one bit in every
       copy, the rate registers included, 2,442 in short frames, and the link output
       stays identical to its reference run. ``tb/unit/rate_tb.sv`` checks the rate
       and its valid flag.
   * - CC-3
     - A loop engine register that held a value across the three passes, such as a
       multiplier input register loaded once per update, made one upset reach all
       three staging registers and so all three copies.
     - Minor
     - No engine register holds a value across passes. Every engine register,
       multiplier input registers included, is reloaded at each issue from snapshot
       copy k, and the gains are latched per copy into the snapshot.
     - The engine's pipeline, snapshot and staging registers enroll in the upset
       campaign, which flips each of them once at a random time. A campaign that
       flips each of them in each of the 12 issue cycles does not exist yet.
   * - CC-4
     - The configuration shadow had no reset value or reload rule. After a core reset
       alone, an all-zero shadow disabled every tributary, and a zero slew left every
       target at nominal, so a +120 ppm tributary overflowed its store after 1.74 s.
     - Major
     - The shadow holds the register reset values from a core reset until the first
       completed transfer, and loads all 68 bits in one cycle on that transfer. The
       crossing sends the whole configuration again whenever the core side leaves
       reset.
     - The image has no register file yet, so the shadow is loaded once with the
       reset values after every core reset. A test of a core reset and a reg reset
       alone with non-default gains, and of a reset in each cycle of a transfer, does
       not exist yet.
   * - CC-5
     - The nominal word target S × 93.75/98 is the full-size ratio. With short frames
       the container frame carries 33.75 words, not 32.53, so every store overflowed
       from reset unless the slew exceeded 7.7·10^-4 words per update.
     - Major
     - The nominal target is computed from the container size, CONT_WORDS × 150/640
       words (93.75 at full size, 33.75 with short frames).
     - ``make sim-short`` starts from reset with tributaries 0 and 1 at +100 and
       −100 ppm and requires every tributary bit-exact with no missing bit. A run with
       the oscillator held at −20 ppm is not part of it.
   * - CC-6
     - With every update limited by the slew, the drain after a 100 µs outage takes
       at least 1,362 updates at a slew of 10^-3 words, and a second outage in that
       time is not hitless.
     - Major
     - The designed slew is one word per update, so the ramp to the full spare takes
       5 updates and turning back costs about 9 words of the 48 below the setpoint.
       The integrator is frozen while the output is limited.
     - A run with two outages at the hitless length 5 ms apart does not exist yet.
   * - CC-7
     - The slip difference is valid only while the receiver runs. An rx reset alone
       restarted the count and put the rate off by +1,648 ppm at full size, and a LOS
       with no bits read as exactly nominal.
     - Minor
     - The rate module discards the rate from a restart of the store crossing (an rx
       or core reset) until a whole gate has been seen again. The loop keeps the last
       valid rate meanwhile, and the nominal rate before the first. A LOS holds the
       loop but does not mark its gate invalid.
     - ``tb/unit/rate_tb.sv`` checks that a restart and a core reset clear the rate
       until a whole gate has passed. An rx reset alone in mid-traffic and a LOS in
       the top-level testbench do not exist yet.
   * - CC-8
     - The event that starts the tributary engines was not named. Started at the
       framer's word 0 of the container, the walker would already wait at word 1 with
       an empty prefetch buffer.
     - Minor
     - The tributary engines start on the walker's word 0 strobe, the event the frame
       timers use, and the duration latched is that of the last complete walker
       frame.
     - ``make sim-short`` compares every tributary with the far-end model. A
       simulation check in the framer stops the run when a container has no word
       ready at a data position. It stays silent in ``make sim-short`` and the upset
       campaign, and it stopped a run whose prefetch buffer was cut to 2 words.

Findings on the later changes
-----------------------------

The slip toggles of the rate crossing, the host register bus, the performance monitor,
event trace and scrubber, the synchronized disagreement flags and the store's input
register were reviewed from the specification and the interface after they were built.
No finding breaks a rate, buffer, crossing or pin budget.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LR-1
     - The texts disagreed on the rate after a receiver reset. Read as written, the
       specification let the first boundary after the store is ready publish a rate
       over a part gate, 23.6 counts off at +120 ppm against the stated ±2.
     - Minor
     - The rate module already treats the first boundary after the store is ready as
       it treats the first after a core reset: it records the count and publishes the
       next whole gate. The specification and the interface now say so.
     - ``tb/unit/rate_tb.sv`` checks that a restart and a receiver reset hold the rate
       invalid until a whole gate has passed. A full-size rx reset run that checks
       the first valid rate does not exist yet.
   * - LR-2
     - The planned justification histograms would write in the sweep's write slot, and
       a sweep visit three cycles after a histogram read would overwrite the bin.
     - Minor
     - The plan for the histograms writes 8 cycles after the read and holds an update
       while the sweep reads the same index from 6 cycles before to 7 after.
     - None, because the histograms are not built.
   * - LR-3
     - One uncorrectable word in the snapshot bank is traced again on every scrub pass
       (524.3 µs), so a trace that the host does not read fills in 268 ms and later
       events are lost.
     - Minor
     - The scrubber writes an uncorrectable word back with its data as read and the
       check bits of syndrome 0x7F, which no single or double error gives, and skips
       such a word on later passes. It is counted and traced once until its owner
       rewrites it, and owner reads still report it.
     - ``tb/unit/monitor_tb.sv`` (``make unit-test``): a double error in a snapshot
       word and one in a trace word are flagged and traced once in three scrub
       passes, the marked word keeps its data, a host read of it is flagged, and a
       new double error after the owner rewrote the word is reported again. The
       same bench on the earlier scrubber traced the snapshot word on every pass.
   * - LR-4
     - A second event of a shared trace input that is still waiting is neither written
       nor counted as lost, so two uncorrectable words of one store 20 cycles apart
       give two counts, one entry and no loss.
     - Minor
     - Such an event is counted as lost. The losses of each cycle are summed and sent
       on the input of counter 116, which the trace adds to TRACE_LOST and counter
       116. An event in the cycle that its input is sent now waits again with its own
       word address, where the store kept the address of the event sent.
     - ``tb/unit/monitor_sources_tb.sv`` (``make unit-test``): two uncorrectable words
       of store 5 20 cycles apart give one entry and one loss, sixteen second events
       in one cycle give sixteen losses, an event one cycle before its input is sent
       is lost, and one in the cycle it is sent is written with its own address.
       Against the earlier sources every loss was 0 and the second entry carried the
       first address.
   * - LR-5
     - The dropped-bit counts wrap or saturate after 28.6 s of continuous drops.
     - Minor
     - The specification states that a host matching losses over a longer outage reads
       the counters with a snapshot and clear at least every 28 s.
     - None.
   * - LR-6
     - The store's input register takes a word during a core reset, which read against
       the rule that no port accepts a transfer while the logic behind it is in reset.
     - Minor
     - The store write port is rx logic, and a crossing that is not ready is not a
       reset of it. The interface states this beside the rule.
     - ``make sim-short`` run reset-core checks the ports behind core after its reset.
   * - LR-7
     - The specification named the stores as the only block RAMs while the monitor and
       trace also use them.
     - Minor
     - Corrected: 48 EBRs in the stores and 8 in the monitor and trace.
     - ``make synth`` reports 56 DP16KD.
   * - LR-8
     - The SPI budget left out one board delay and the input paths, so the miso setup
       margin is 61 ns, not 73, and the mosi margin 38 ns, not 48.
     - Minor
     - Corrected. Both margins stay positive.
     - No pad-to-synchronizer timing report of the SPI pins has been made.

Findings on the flag checker and the plain pending counts
---------------------------------------------------------

The control blocks' majority-only voters with one checker (control_check), and the
monitor's pending counts held as plain registers, were reviewed from the specification
after they were built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LL-1
     - A single upset in a plain pending count misstates its counter until the host
       clears it, with no flag: counter 0 at 1,000 with 3 pulses pending and bit 7
       flipped is written as 5,192 instead of 1,096, and a flip of bit 8 of a group
       count adds 256 false disagreements.
     - Major
     - The pending counts are triplicated again, with their flags in group 12.
     - The upset campaign enumerates every pending count (``make sim-campaign``, run
       upsets).
   * - LL-2
     - A glitch in one instance's voter can reach a field that a datapath voter flags
       and a field that control_check flags in the same cycle. Their flags reach the
       group two cycles apart, so the group counter steps by two.
     - Minor
     - A rise less than 16 core cycles after the last counted rise of its group is
       neither counted nor traced, so the flags of one upset count once in a group.
     - ``tb/unit/monitor_sources_tb.sv`` (``make unit-test``): rises of one group 2
       and 15 cycles apart count once, 16 cycles apart twice, and a rise every other
       cycle for 35 cycles three times. The earlier sources counted 2, 2 and 18.
   * - LL-3
     - One upset in a source copy of a clock crossing can be counted both in the source
       group and, behind the synchronizers, in the destination group (3 of 5 core
       cycles for the gearbox write pointer).
     - Minor
     - Not changed, because the two groups name two units that both saw the upset.
       The specification (Counting disagreements) lists the crossings whose sides are
       in different groups, with the share of source upsets that each counts twice.
     - None. The shares are derived from the clock periods and have not been
       measured.
   * - LL-4
     - An upset in a synchronizer stage is masked but counted nowhere, because it lasts
       one destination cycle and the two-cycle rule discards it.
     - Minor
     - Accepted. The rule exists so that the copies' differing resolution of a
       changing bit is not counted (DR-6).
     - ``make unit-clock`` run sync-steady counts no disagreement in steady traffic.

Changes for closure
-------------------

The release 1.0 image filled 95 % of the logic sites and missed the core clock on every
seed. Two changes free area and shorten the worst core path. Each row gives the case
that led to the change, what the change gives up and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - TC-1
     - Each core_control instance voted all 1,928 loop record bits every clock and
       loaded the vote or its staging register, two LUTs per bit in each instance. The
       loop state took 1,824 of each instance's 3,274 flip-flops, and its voters and
       load multiplexers were the largest share of the triplicated state.
     - Major
     - The records hold between updates and load only on the commit, on the
       flip-flops' clock enable. Every pass reads one vote of the records in its
       engine. An upset in a record then stays in its copy until the next commit,
       at most one container frame, and the assumed upset rate gives an unmasked
       record upset about once in 2 × 10^17 years.
     - ``tb/unit/loop_tb.sv`` (``make unit-test``): record upsets between updates
       stay in their copy until the commit, never change Cm, frac or done, and are
       gone after the commit; step upsets are gone on the next clock; the same bit in
       two copies is seen as a miss. Upsets in every engine register and copy during
       the passes leave the state equal to an undisturbed twin. ``make sim-campaign``
       run upsets.
   * - TC-2
     - The worst core path of two release seeds ran from the walker vote in a
       container multiplexer through the store read decision into a store's read
       counter 20 to 45 tiles away, in one cycle.
     - Major
     - The read request is registered in the multiplexer, with the empty flag seen
       there, and every word takes one more cycle through the arrival pipeline. A store
       whose crossing is reset in the cycle between refuses the request, and the
       position carries a zero word, as a starved one does.
     - ``make sim-short``: every tributary bit-exact, and runs reset-rx_a and
       reset-rx_b reset a store's crossing in traffic. A simulation check in the
       multiplexer stops a run when a read word is missing while the store is not
       empty.
   * - TC-3
     - Release 1.2 met every clock on one seed of four. Its worst rx paths ran from a
       store write counter or pointer copy to its voter 20 to 36 tiles away. The copies
       of each pointer fed the far side's synchronizer, and the crossing clear that
       resets them also fed the far side's view of the crossing state, so the placer
       drew them towards the other domain.
     - Major
     - Every pointer copy and every crossing-state level passes one register of its
       own domain (tmr_export) before the far synchronizer, and the pointer stages take
       the domain reset rather than the clear. Each crossing gains one source cycle.
     - ``tb/unit/store_reset_tb.sv`` and ``tb/unit/gearbox_reset_tb.sv`` (``make
       unit-test``): no stale, lost or reordered word across 40 crossing resets, and
       the measured ready times given in the specification. ``make sim-short`` runs
       reset-rx_a, reset-rx_b, reset-core and reset-tx. ``make crossings`` on the
       routed image.
   * - TC-4
     - The worst core paths of release 1.2 ran from a store's read pointer copy through
       its voter and the 11-bit empty compare into a multiplexer's request register,
       and from the framer's control votes through the multiplexers' ready terms back
       into the framer's word, across the die.
     - Major
     - The store registers its empty flag for the multiplexers (triplicated, one core
       cycle late), which is safe because a store is read at most every fourth cycle.
       The framer registers the control fields it reads once per copy beside its voters
       and works one cycle behind the control blocks. The multiplexer holds its head
       word at zero while not ready, so the framer takes the word without the ready
       flag.
     - ``tb/unit/store_reset_tb.sv``: the registered flag equals the live flag one
       read cycle later in every cycle out of reset. Simulation checks in the
       multiplexer (a read word missing while the store is not empty) and in the
       framer (a word offered while not ready) stop a run. ``make sim-short`` and
       ``make sim-full``: every tributary bit-exact.
   * - TC-5
     - The rx_b path of seed 3 in release 1.2 ran from the first stage of the store
       flag collection, whose copies lie beside the eight stores, through its
       disagreement flag into the flag synchronizer towards core.
     - Minor
     - The collection's own disagreement is registered once more in a triplicated
       stage, so it reaches the alarm one cycle later.
     - ``make sim-campaign`` run upsets: every upset in the collection stages is
       masked and the alarm is raised. Not checked for this change: the time from a
       collection stage's disagreement to the alarm.

Findings on release 1.1
-----------------------

A reading of the release 1.1 image against the requirements found the cases below. Each
test was seen to fail on the release 1.1 design before its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RL-1
     - alarm_n was the OR of alarm levels from four clock domains with no register
       after it, so it changed on the edges of whichever domain raised an alarm and
       could glitch when one alarm cleared while another was raised.
     - Major
     - The rx_a, rx_b and core alarms are synchronized into reg, and the OR with the
       reg and lock alarms loads a triplicated register in reg whose vote drives the
       pin, so it changes only after a reg clock edge.
     - ``tb/discrete_check.sv`` in the top-level testbench: every change of alarm_n
       within 1 ps after a rising reg edge, and at most one change per reg cycle. On
       the release 1.1 design it failed in runs ci-upset, reset-rx_a, reset-core and
       ci-ram (changes 1.6 to 14.9 ns after a reg edge). ``make sim-short``.
   * - RL-2
     - A reference between ±266 and ±1,333 ppm could alternate between qualified and
       out of range, because the range check used the qualification band and the counts
       of one offset spread over 4 edges. At ±900 ppm a gate counted 3,753 or 3,754
       edges, and the reference changed state 300 times in 400 gates.
     - Minor
     - While qualified, every gate is checked against a range band of 3,743 to 3,757
       edges, wider than the qualification band by that spread, so every constant
       offset settles into one state.
     - ``tb/unit/clock/ref_monitor_tb.sv`` (``make unit-clock``), runs ref-settle at 27
       constant offsets from 0 to ±2,800 ppm for 400 gates each, and ref-drift steps
       to ±1,000 and ±2,500 ppm. On the release 1.1 design the ±900 and ±1,000 ppm
       settle runs, the ±1,000 ppm drift runs and the ±3,200 ppm range runs failed.
   * - RL-3
     - The register file was tested by its own bench at 75 % line coverage, and the
       behaviour of each field was not checked against the interface document. Two
       outcomes disagreed with it: a reg soft reset less than 8 reg cycles after
       bit 40 of a read gave 8'hA5 with data 0, which the document allowed only for a
       core reset, and the core's trace enable reads 0 during a core reset.
     - Minor
     - The interface document states both outcomes.
     - ``tb/unit/regmap_tb.sv`` (``make unit-test``): reset values, read-back, read-only
       and pulse fields, not-ready reads in each reset and accesses around reset edges,
       1,506 checks, written from the interface document. reg_file line coverage
       100 %. A run with every expected value wrong fails every check.
   * - RL-4
     - The runs that reset a domain skipped the monitor readout, so nothing checked
       what a soft reset does to the counters and the trace, and the specification did
       not say.
     - Minor
     - The specification gives the effect of each domain's reset on the counters and
       the trace (Reset of one domain), and the reset runs compare the readout with it.
     - ``make sim-short``, runs reset-core, reset-rx_a, reset-rx_b, reset-reg, reset-tx
       and reset-ref. The check was seen to fail with a wrong expected effect in a
       scratch build: an rx reset expected to clear the counters and a ref reset
       expected to leave no trace entry.

Findings on release 1.3
-----------------------

A reading of the release 1.3 image at the ports of corvina_top, with legal inputs only,
found the cases below. Each test was seen to fail on the release 1.3 design before its
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RL-5
     - A tx reset in mid-frame stopped the gearbox. The framer skipped the positions
       that the justification selected while the gearbox was not ready and resumed
       popping when it was ready again, while the far end, which keeps frame alignment,
       took a word at each of them, so each container shifted and lost its alignment.
       The idle decision looked at the ready level on the last word of a frame only, so
       the frame after a restart carried payload whose Cm had been announced in a frame
       that never reached the lanes.
     - Major
     - The framer pops at every selected position of a payload frame, and the gearbox
       drops the words it takes while not ready. A triplicated per-frame stop flag,
       set when the gearbox reports not ready, makes the next frame idle, so a payload
       frame always follows a whole frame on the lanes.
     - ``make sim-full-reset-tx``, also run by ``make sim-full``: tx resets 0.1, 0.2,
       2.0, 3.2, 6.0 and 15.5 µs into a full-size payload frame, whose stops meet the
       outer alignment words, the STAT and JC copies of the outer overhead, container
       alignment words, the JC copies of every slot, none of these, and the next frame's
       outer alignment words, and two more in later frames: reset-tx-largest, whose two
       dropped frames carry words of three container frames of each container, and
       reset-tx-clipped, whose stop clips the outer alignment words within the far end's
       allowance and takes the overhead copies. Every selected position is popped, the
       lanes stop for less than a frame, the far end keeps frame lock and drops only the frames and container
       frames that the specification gives (Outer frame, Cost of a tx reset), and the bits
       lost or errored per tributary stay within its bound. Short runs reset-tx-early,
       reset-tx-middle, reset-tx-late, reset-tx-overhead and reset-tx-none. On the release 1.3
       design the 2.0 µs run failed four checks (126 positions skipped, a payload frame
       after a frame with 274 of 304 entries on the lanes, 6,240 bits lost, four
       container alignment losses), each of the four full-size phases of the testbench
       of commit ff54d68 failed two to four checks, the 0.2 and 3.2 µs runs and the short
       runs reset-tx-overhead and reset-tx-none failed two, four, one and three checks,
       and reset-tx-middle failed two.
   * - RL-6
     - The SPI slave started a transaction in the first reg cycle after the reg hard
       reset whenever its cs_n view was low, so a read that was in progress when the
       reset ended was taken up in mid-stream and returned its status and data shifted
       into the host's data field (status 8'h00 with data 32'h0000_0297), or a status
       byte that is neither 8'hA5 nor 8'h00.
     - Major
     - The slave starts a transaction only on a fall of its cs_n view. The last view is
       part of the triplicated slave state and resets to low, so a transaction in
       progress when the reset ends is ignored until spi_cs_n has been high.
     - ``make sim-short`` run power-on-spi: six transactions cut by the end of the reg
       hard reset, after 0 to 30 edges, return the not-ready word or leave SCRATCH
       unchanged; transactions whose spi_cs_n falls just before and just after the
       first reg edge. Runs negative-cs-view, negative-first-cycle-expect and
       negative-first-cycle-place show the checks failing. ``tb/unit/regmap_tb.sv``.
       On the release 1.3 design five of the checks of power-on-spi failed.
   * - RL-7
     - A core reset asserted inside a PHASESTEP pulse of PLL_C or PLL_T cut the pulse,
       and PHASEDIR changed on the same edge, against the pulse and setup rules of the
       phase port (specification, Loop filter and steps).
     - Major
     - PHASEDIR and PHASESTEP of both PLLs come from a triplicated port stage that only
       the core hard reset, asserted until start-up is done, clears. The sequencer
       outputs reach it through a two-stage triplicated synchronizer, and a pulse keeps
       the direction held in the cycle before it, so a step that has begun completes
       and a cut request gives a whole pulse or none.
     - ``make sim-short`` run reset-core-steps: thirty core resets in traffic while the
       loop steps both PLLs, every fifth forced on the soft-reset request a few ns into
       a PHASESTEP pulse; a
       monitor at the PLL pins checks pulse width and setup, and the EHXPLLL model
       checks them too. ``make crossings`` on the routed image. On the release 1.3
       design the run stopped in the EHXPLLL model at the first aimed reset (pulse
       3.8 ns, setup 0 ns).
