# corvina-mux

corvina-mux is a radiation-tolerant two-level tributary multiplexer for the
LFE5U-85F (speed grade 8, CABGA756). Sixteen asynchronous 150 Mb/s instrument streams
are recovered by 4x oversampling, written into elastic stores and mapped by
sigma-delta justification into four containers. The containers are mapped the same
way into an outer frame that leaves on five 600 Mb/s LVDS lanes with a forwarded
clock. Transmit timing follows the terminal reference by phase steps of the transmit
PLLs and holds over on the local oscillator. Control state is triplicated with voted
feedback, the loop records being rewritten from their vote at every loop update, and
every RAM port carries a (39,32) SEC-DED code. The far-end
demultiplexer exists as a bit-exact SystemVerilog model used by the testbenches.

The design is described in `doc/specification.rst`, its ports and configuration in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | Synthesizable SystemVerilog, listed in compile order in `rtl/rtl.f` |
| `sim/ecp5/` | Behavioural models of EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, IDDRX2F, ODDRX2F and DCCA |
| `sim/gate/` | Models of DP16KD and MULT18X18D and the wrapper for the gate-level run |
| `model/` | Far-end demultiplexer and desynchronizer model |
| `tb/` | Top-level testbench, four-state testbench, unit testbenches, wander bench |
| `tests/model/` | Tests of the demultiplexer model with an independent frame generator |
| `tests/cases/` | Test inputs written for the project (planted-fault table, flow and crossing probes) |
| `constraints/` | Pin and clock constraints (generated) and the floorplan script |
| `scripts/` | Pin plan generator, netlist and report checks, crossing check, planted-fault campaign |
| `runs/` | Records of place-and-route and simulation runs that decided something |

## Build and test

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5 and
Icarus Verilog 13. Build products go to `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lint, model tests, unit tests, short-frame top-level testbench, whole-image synthesis, netlist upset check, pin check, packing, flow and crossing script tests, planted faults, run side by side with each step's log in `build/ci` |
| `bash .ci/run` | Installs what is missing and runs `make ci` |
| `make sim-full` | Full-frame top-level run of 10.5 ms |
| `make sim-campaign` | Upset, JC-flip, reference-outage and RAM-error campaigns |
| `make wander` | Wander of one tributary over 1.5 s per case, stepped per container frame, with the loop compared with the RTL on every update |
| `make coverage` | Line coverage of `rtl/` by the testbench, at least 90 % |
| `make fourstate` | Icarus four-state run of the image (short frames) |
| `make gate-smoke` | Smoke test of the testbench on the synthesized image netlist |
| `make pnr SEED=n` | Full place and route (`PNR_FLOORPLAN=1` adds the control and receiver regions, which are not in the released image) |
| `make crossings RUN=build/pnr-n` | Every clock crossing of a routed run against its bound |
| `make bit` | Bitstream of the routed seed-1 run |
| `make release` | Every full-size result from a clean checkout, the long steps side by side |
| `make ooc UNIT=m FREQ=f` | One module timed out of context |
| `make unit-utilization` | Utilization of the synthesized image per unit of the requirements, beside the estimates |
| `make mutants-all` | Every planted fault of `tests/cases/mutants.csv` (CI plants the first three) |

## Status

Release 1.4 is the release run of commit 8d1285c (`runs/2026-12-23-release-8d1285c.md`),
made with `make release` from a clean checkout: 14 steps passed and pnr-seed-2 failed. It
repairs the outer framer across a gearbox stop, the SPI slave at the end of the reg hard
reset and the PLL phase port in a core reset, each with a top-level test that fails on
release 1.3 (`doc/design_review.rst`, findings on release 1.3). It meets the timing
sign-off: the committed seed 1 and seeds 3 and 4 meet every clock, hold included, and
seed 2 misses rx_a. Every simulation, coverage, planted-fault and crossing step passed.
The three control blocks and the receivers are placed without regions, which stays open
(`runs/2026-12-22-pnr-regions.md`). The commits after release 1.4 change only the
testbench, the demultiplexer model and the documents: they reset tx at seven more
placements in a full-size frame and two more in a short frame, and state what a tx reset
costs at the far end in each case and at most (`runs/2026-12-23-tx-reset-cost.md`,
`runs/2026-12-24-tx-reset-largest.md`). From commit 935a60a the far end also compares every
copy of the outer JC and STAT fields with the field it votes, and the reserved overhead
bits with zero, and the SPI checks hold spi_miso low in bits 55 to 40 after reads cut
short; the planted faults M023 and M024 show that each check catches a one-line fault that
every earlier test passed (`runs/2026-12-24-overhead-copies-spi-quiet.md`). The figures
below come from the release 1.4 run unless a row names another.

### Met

| Item | Figure | Run |
| --- | --- | --- |
| CI from a clean checkout | 11 steps passed, 0 failed: 644 s as the ci step of the release run, 524 s for `bash .ci/run` on a clean clone of 976142d, 550 s on one of eb3ce8b and 1,630 s on one of 935a60a with `make sim-full` running beside it, each with an empty HOME | `make ci`, `bash .ci/run` |
| Short-frame top-level testbench, 29 runs (31 from commit 976142d, 33 from 935a60a) | every tributary bit-exact, every committed loop update equal to the reference arithmetic, the register checks and the monitor and trace readout, also in the six runs that reset one domain in mid-traffic; alarm_n changes only on the reg clock; one outage, one upset, one JC flip and one RAM error; 12 planted faults caught; SPI transactions across the end of the reg hard reset and in the first reg cycle after it; thirty core resets, five of them aimed into a PHASESTEP pulse, with every pulse at least 21.1 ns wide and 31.8 ns of setup; tx resets at three phases of a short frame, each followed by a whole idle frame; from commit 976142d two more tx-reset phases, and a stop shorter than a frame in all six tx resets (`runs/2026-12-23-tx-reset-cost.md`); from commit 935a60a every outer JC and STAT copy equal to its voted field and every reserved overhead bit zero, apart from the one copy that the planted JC flip spoils, spi_miso low in bits 55 to 40 of every transaction and in every write, also after reads cut short at 20 and 40 edges, and 14 planted faults caught (`runs/2026-12-24-overhead-copies-spi-quiet.md`) | `make sim-short` in the release run and on clean clones of 976142d, eb3ce8b and 935a60a |
| Full-frame runs | 52 passed, 0 failed, 1,567,337 to 1,567,593 bits per tributary, all exact; from commit eb3ce8b eight tx resets in payload frames, 59 passed each: every selected position popped, the lanes stopped for less than a frame, frame lock kept, the frames and container frames lost that the specification gives for the words the stop met (Cost of a tx reset) and no more, the largest cost (12,544 bits per tributary) in reset-tx-largest, and a stop that clips the alignment words within the far end's allowance in reset-tx-clipped (`runs/2026-12-24-tx-reset-largest.md`); from commit 935a60a the overhead copy check and the SPI quiet rule in every run, the eight tx-reset runs 63 passed each and the long run 56 passed, with the same bits per tributary | `make sim-full`, with sim-full-reset-tx, on clean clones of eb3ce8b and 935a60a |
| Upset in every triplicated copy, short frames | 4,272 planned, 4,272 applied; link output identical to the reference (379 of 379 blocks); alarm raised | `make sim-campaign`, run upsets |
| Single and double bit errors in each of the 29 RAMs | 29 single errors corrected and flagged with every tributary exact; 29 double errors flagged, each costing at most its own word | runs ram-single and ram-double |
| Reference outages of 1.5 µs to 300 µs, and of 100 µs and 250 µs at full frame size | every tributary exact or losing exactly the counted bits; loss, return, holdover time and trace order as expected | the outage runs of `make sim-campaign` |
| Reference ramped to 3,200 ppm in mid-traffic | holdover and framed idle, every tributary exact | `make sim-short`, run ref-ramp |
| Reference at constant offsets | every offset from 0 to ±2,800 ppm settles into one state over 400 gates, within ±266 ppm qualified at the first gate, beyond ±1,333 ppm never | `make unit-clock`, runs ref-settle and ref-drift |
| Icarus four-state run of the image, short frames | 165 passed, 0 failed, both planted unknowns caught | `make fourstate` |
| Line coverage, short frames | 98.2 % of the instrumented lines that synthesis sees; reg_file 100 %, lowest xing_reset 83.3 %, ref_monitor 92.3 % | `make coverage` |
| Gate-level smoke test | 45 passed, 0 failed, every tributary exact, three planted faults caught | `make gate-smoke` |
| Far-end wander | 44.0 to 44.9 UI p-p for constant offsets, 57.98 UI at 40 ppm/ms, 42.8 to 44.5 UI around a holdover and a loss of signal, against 64 UI; the loop compared with the RTL engine on every update | `make wander` |
| Unit tests | tmr 17, store reset 13, gearbox reset 11, loop engines 29, rate crossing 46, monitor smoke 22, monitor 59, monitor sources 12, register bus 188 (190 from 935a60a), register map 1,506 checks, all passed; clock-domain unit tests 61 passed, 0 failed | `make unit-test`, `make unit-clock` in CI |
| Model tests | 78 passed, 0 failed, 40 seeds of the alignment-loss test; from commit 935a60a 84 passed, with the outvoted copies counted exactly and a set reserved bit counted | `make model-test` in CI |
| Netlist copy check | three core_control instances of 3,275 flip-flops each, three equal copies in every domain, a merged netlist rejected | `make tmr-check` in CI |
| Synthesis | mapped without wide LUTs; 69,288 TRELLIS_COMB (82 %), 54,093 TRELLIS_FF (64 %), 56 DP16KD, 13 MULT18X18D after placement of seed 1; 65,654 LUT4 equivalent, split per unit in the specification | `make synth`, `make unit-utilization` |
| Clocks on the committed seed and one other | seed 1: core 103.99, rx_a 171.06, rx_b 178.92, tx 187.58, reg 98.64, term_ref 118.68 MHz; seeds 3 and 4 also meet every clock; no hold violation on any seed | pnr-seed-1 to 4 and seed-check in the release run |
| Planted faults | 13 caught, 0 failed; from commit 935a60a M023 in the outer framer control, caught by the overhead copy check of sim-short, and M024 in the SPI slave, caught by regbus_tb, not yet run in a release | `make mutants-all` in the release run; `scripts/mutate.py run --only M023 M024` on the working tree of 935a60a |
| Clock crossings of the routed seed 1 | 226 crossings, none unlisted, every one within its bound; reclocked and bypassed synchronizers rejected | the release step crossings-seed-1 |

### Open

| Item | State |
| --- | --- |
| Seed 2 | Misses rx_a (134.88 MHz) against 152.30. The sign-off needs the committed seed and one other, which seeds 1, 3 and 4 give. See known issue 1. |
| Separated regions for the three core_control instances | Not in the image. Without binding, the static placer gives a legal placement with every control cell in its own region, but router1 and router2 could not route it, as squares or as stripes, because the copies' fan-out to each other's voters doubles the wire (`runs/2026-12-22-pnr-regions.md`). See known issue 2. |
| Receivers against the left I/O | Not in the image. With the receivers constrained to boxes against the left edge, seeds 1 and 2 of the release 1.1 netlist routed at core 92.35 and 90.00 MHz and rx_a 140.69 and 130.96 MHz (`runs/2026-12-22-pnr-regions.md`). See known issue 3. |
| Utilization against the estimates | 65,654 LUT4 equivalent against 50,200, mostly in the triplicated state and the loops. See known issue 4. |

## Known issues

1. Seed 2 of release 1.4 misses rx_a (134.88 MHz against 152.30), as seed 2 of release
   1.3 missed rx_a and rx_b, while seeds 1, 3 and 4 meet every clock. Its worst rx_a path
   runs from copy 1 of `trib[4].store.write_counter`, 40 tiles from its voter (2.20 ns of
   routing), to the store's write pointer. On seed 2 of release 1.3 the copies of those
   registers sat 15 to 35 tiles from their voter, and the cause of that spread has not been
   found (`runs/2026-12-23-release-8d1285c.md`). nextpnr's timing varies by up to 10 %
   between seeds of one netlist.
2. The three core_control instances are not placed in separated regions, which the
   requirements ask for, and this target is missed after three different attempts
   (`runs/2026-12-22-pnr-regions.md`). Region constraints with a few anchors and no
   binding: HeAP found no legal placement, and the static placer legalised every control
   cell into its own region, squares at two densities or stripes, but router1 and router2
   made little progress on those placements in 10 to 35 minutes, because the wire doubles
   (0.83 M against 0.41 M). The annealing placer on the same regions without binding, left
   to finish: 260 iterations in 2 h 51 min reached 4.66 M of wire, seven times the static
   placer's 0.62 M for the same stripes, and then failed to legalise a carry chain of a
   store. Smaller control blocks: the loop records left out of the regions, and also the
   disagreement check removed in a scratch netlist, still left the regions congested.
   Every copy bit fans out to the voters of the other two instances and to the datapath
   voters, so the cross-voting of the 1,346 frame control bits of each instance congests
   the regions by itself. The best result is the static placer's legal placement of the
   stripes, which does not route.
3. The receivers are not placed against the left I/O in the released image. Region boxes
   beside their pads, without binding, routed but cost core and rx_a on seed 1 (92.35 and
   140.69 MHz against 102.26 and 172.83) and on seed 2 (90.00 and 130.96), with store
   write pointer and counter copies about 40 tiles from their voters, and with the store
   write sides in the boxes as well the static placer did not legalise in an hour
   (`runs/2026-12-22-pnr-regions.md`). The earlier bindings lost rx_a or core in
   the same way (`runs/2026-12-21-pnr-1c6ab41.md`, `runs/2026-12-21-pnr-regions-980b8ef.md`).
   Without regions the placer keeps 54 to 80 % of the receiver cells within 12 columns of
   the pads (59 % on seed 1 of release 1.1, 65 % on seed 1 of release 1.3). Receiver boxes have
   not been tried on the release 1.3 or 1.4 netlists, whose store write-side paths are
   registered.
4. The utilization is far above the estimates in the triplicated state (36,326 LUT4
   equivalent against 9,000), because each control block votes all three copies of the
   frame control and computes its own next state, and in the loops (7,501 against
   5,000, release 1.4), because the filters of the measured rate and duration that the wander
   tolerance needs add 138 state bits to each tributary engine. Holding the loop records
   between updates took the image from 76,982 to 65,534 LUT4 equivalent (980ee0e).
5. The far-end wander is within its tolerance with a margin of 6 UI in the drifting
   case (57.98 UI p-p against 64 UI at 40 ppm/ms, 44.0 to 44.9 UI for constant
   offsets). Nearly all of it is the uneven far-end arrival of the container alignment
   word (262 ns p-p), which the loop cannot see in advance. Without the rate and duration
   filters the drifting case reaches 126.5 UI (`runs/2026-12-21-wander-window.md`). The
   wander bench is not cycle accurate (see that record).
6. The copies of a reset assert together in every unit test, so a register whose reset
   event and condition name different copies is not seen there (M019 survived its unit
   tests). The planted faults M019 and M021 did that to the host crossing's request
   register, and both are retired because synthesis rejects them (read_slang: the
   condition cannot be matched to any signal from the event list). M022, drawn in their
   place in the same file, is caught by regbus_tb.
7. The tributary loops of the short-frame runs stay at the slot capacity, because a
   spare of 0.246 words per update drains the start-up fill (about 400 words at 200 µs)
   in about 12 ms. The loop check therefore sees the filtered feed-forward, the gain
   window and the PI terms only after a receive-domain reset (runs reset-rx_a and
   reset-rx_b, 1,152 tributary updates each), while the rate and duration filters are
   compared in every run. The planted fault M020 in the engine's pass decode is caught
   by the voter disagreement check of nominal and not by the loop check, because the
   vote hides the one copy that it leaves stale.
8. Hold is taken from nextpnr's report, which models the global clock networks without
   skew.
9. Line coverage counts only the lines that Verilator instruments (procedural blocks and
   conditional operators), not continuous assignments.
10. The gate-level smoke test cannot inject upsets or RAM errors, flip JC bits or reset a
    domain, and its DP16KD and MULT18X18D models are the project's own. The 36-bit form
    of DP16KD, which the monitor and trace RAMs take, follows the pin use that synth_ecp5
    writes and has not been compared with a vendor model. The top-level voter flag is
    removed by synthesis, so the test takes the flag from the 16 voter group levels, a
    few cycles after the units' own flags. Dropped bits are counted from the stores' drop
    pulses, and the run drops none.
11. The synchronizers have no per-bit skew model in the top-level, store and gearbox
    benches, so those benches check the crossing reset handshake but not mixed captures.
    The clock-domain unit test of the synchronizer does model it.
12. Between ±244 ppm, the tracking range of the transmit timing loop, and ±2,400 ppm a
    qualified reference can stay qualified without being tracked, and the loop then
    repeats phase build-out. The range band is wider than the qualification band so that
    every constant offset settles into one state, and one edge of the 50 µs gate is
    267 ppm.
13. An upset in the source copy of some clock crossings is counted in two voter groups,
    the source's and the destination's (design review, LL-3). The specification lists
    those crossings with the share of upsets counted twice, derived from the clock
    periods and not measured.
14. The runs that reset a domain compare the monitor readout with the effect of that
    reset that the specification gives (Reset of one domain). Besides the trace, counters
    0 to 15 and 94 to 116, and 16 to 31 when a store dropped, they read only the counters
    that the reset can change: LOS in the rx and core runs, the RAM error counters in the
    core run and 88 and 89 in the tx run. Some cases of that table do not arise in the
    runs and stay unchecked: a drop counted after a core reset (every drop of reset-core
    falls in the reset or within the two core cycles after it, which the check takes as
    uncertain), an event lost in the trace clear after a core reset, the gearbox flags
    lost in a tx reset, and a ref reset that enters holdover by the range check.
15. The demultiplexer model marks a gap for a container frame with an unknown JC only
    while the frame count is not 0, so a model that first locks on count 0 after a wrap
    (about 82 ms at full size) would not mark it.
16. The crossing check finds a register by the names that synthesis leaves on it. The
    held words of the host and pulse crossings keep their names by a keep attribute, and
    a destination is also matched by the names of its output net. A held word that loses
    every source name is reported as an unlisted crossing, which fails the check rather
    than passing it.
17. The link check of the double-error run allows up to two parity errors and one stuff
    error for each uncorrectable word, whichever RAM it was in, so it would not notice a
    few extra errors of those two kinds. It allowed parity errors only until the release
    run of 65f8deb, where a gearbox lane word landed on a stuff position
    (`runs/2026-12-21-release-65f8deb.md`).
    The overhead copy check of that run allows two outvoted copies or reserved-bit words
    for each uncorrectable word in the same way.
18. The loop records are not restored from the vote on every clock but at the next loop
    update, at most one container frame (20 µs) after an upset (design review TC-1).
    Two upsets in the same record bit of two copies within that time are not masked. At
    the assumed rate of 10^-7 upsets per bit per day that is about once in 2 × 10^17
    years for the 1,928 record bits.
19. A container multiplexer registers its store read request, so a store whose
    crossing is reset in the cycle between refuses a request that the multiplexer
    counted, and the position carries a zero word as a starved one does. The tributary
    loses that word in a reset that loses its store contents anyway.
20. A tx reset stops the lanes for less than a frame at either size, so the far end keeps
    frame alignment, but each tributary loses, or receives as errored data, container
    frames that depend on the words that the stop meets. The specification (Outer frame;
    Reset of one domain, Cost of a tx reset) gives the stop length, each case, the
    largest cost and the figures of its runs. The runs place the reset at chosen phases
    and no sweep of phases is committed: the only wider look is a probe of two phases in
    eight successive full-size frames (`runs/2026-12-24-tx-reset-largest.md`).
21. The tx-reset check allows 32 errored bits for each word of the stop, while the PRBS
    checker can count up to three errors for one flipped source bit, so a few errors of
    another cause inside the stop would go unnoticed. The full-size run at 15.5 µs meets
    its loss bound by 32 bits, and the full-size run reset-tx-largest (12,544 bits) and
    the short run reset-tx-middle (3,264 bits) meet it exactly. The lane latency of 21 words in flight in the bounds comes
    from the specification, not from a measurement.
22. The core resets that reset-core-steps places inside a PHASESTEP pulse are forced on
    the soft-reset request net, bypassing the register file, because no host write can
    be timed to a few ns. None of its 25 written resets met a pulse by chance. Until
    release 1.4 the EHXPLLL model's PHASEDIR and PHASESEL setup check never ran under
    Verilator, because its change times were taken in blocks with plain sensitivity
    lists that Verilator did not run, so the earlier releases did not check that setup
    in simulation. A pulse that the sequencer began just before a core reset reaches the
    pins up to two core cycles after the reset is asserted.
23. The power-on-spi run places every fall of spi_cs_n at the same offsets from the end
    of the reg hard reset (10 ns and 22 ns), because the reset always ends on a reg clock
    edge in simulation, so it says nothing about setup or metastability at the pin.
24. The planted run negative-cs-view requires only the read check of power-on-spi to
    fail. The write check fails on it too (release 1.4), but the run does not require
    that, so a write check that could no longer fail would go unnoticed there; the runs
    negative-first-cycle-expect and -place require all four first-cycle checks to fail.
25. The far end compares the copies of the outer JC and STAT fields one by one, but not
    the three copies of each slot JC in a container frame, which it only votes. A fault
    that spoils one copy of a slot JC in every container frame would pass every check. The
    planted faults M023 and M024 are in the table and have been run on their own; no
    release has run them yet.
26. The SPI quiet rule (spi_miso low in bits 55 to 40 and in writes) is judged over every
    transaction of each top-level run, but a read cut short comes only at 20 and 40 edges,
    once at the end of each run and once in regbus_tb, and the power-on runs end before
    that readout. A slave that leaked the output register only after a cut at another edge
    count would pass.
