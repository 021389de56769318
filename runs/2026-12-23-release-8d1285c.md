# Release run of commit 8d1285c (release 1.4)

`make release PNR_THREADS=3` ran in a clean clone of commit 8d1285c with an empty build
folder, from 14:52 to 15:47 (55 minutes), and ended with `release: 14 passed, 1 failed`.
The failed step is pnr-seed-2, which misses rx_a. The committed seed 1 and seeds 3 and 4
meet every clock, hold included, so seed-check passes and the sign-off rule (the
committed seed and one other) is met. Alongside it, `bash .ci/run` ran in another clean
clone of 8d1285c with an empty HOME: 11 passed, 0 failed, 665 s.

Release 1.4 holds three repairs of the RTL of release 1.3 (commits 25ace0f, a039a85 and
30cc0cc), the tests that show them (e0ed7e7, 947d5bb, e29dc4e, 8d1285c) and text
corrections (3ff6edf). Commit 8d1285c changes only the register map unit test, so the
RTL is that of 30cc0cc. A release run of e29dc4e on the same RTL gave the same figures for
every place-and-route seed and every simulation step, and failed its ci step on that
unit test.

| Step | Result |
| --- | --- |
| ci | 11 passed, 0 failed, 644 s |
| sim-full, full frames | 52 passed, 0 failed, 1,567,337 to 1,567,593 bits per tributary compared, all exact |
| sim-full, tx reset at full size | 57 passed, 0 failed (table below) |
| sim-campaign, 14 runs and the reference | every run passed: 4,272 upsets planned and applied with the link output identical to the reference (379 of 379 blocks), JC flips on the framer and on lanes 0 and 3, outages of 1.5 µs to 300 µs and three full-frame outages of 100 µs and 250 µs, single and double errors in each of the 29 RAMs |
| coverage | 98.2 % of the instrumented lines that synthesis sees, reg_file 100 %, lowest xing_reset 83.3 % and ref_monitor 92.3 % |
| fourstate | 165 passed, 0 failed, and the planted unknowns caught |
| gate-smoke | 45 passed, 0 failed on the image netlist, every tributary exact, and the three planted faults caught |
| wander | every case within 64 UI p-p: 42.8 to 44.6 UI for constant offsets and around a holdover and a loss of signal, 57.98 UI at 40 ppm/ms |
| mutants-all | 13 caught, 0 failed |
| pnr-seed-1, 3, 4 | routed, every clock met |
| pnr-seed-2 | routed, rx_a missed (table below) |
| seed-check | passed: worst achieved over constraint 1.076 (seed 1), 0.886 (seed 2), 1.113 (seed 3), 1.056 (seed 4) |
| bit | `build/pnr-1/corvina.bit` packed (2,057,533 bytes) from seed 1 |
| crossings-seed-1 | passed: 226 crossings, each listed and within its bound, reclocked and bypassed synchronizers rejected |

## Clocks

Achieved frequency in MHz after routing. nextpnr reported no hold violation on any seed.

| Clock | Sign-off | seed 1 | seed 2 | seed 3 | seed 4 | release 1.3, seed 1 |
| --- | --- | --- | --- | --- | --- | --- |
| core | 96.67 | 103.99 | 97.12 | 107.64 | 102.11 | 100.15 |
| rx_a | 152.30 | 171.06 | 134.88 | 177.05 | 171.29 | 160.00 |
| rx_b | 152.30 | 178.92 | 158.30 | 177.97 | 179.73 | 172.59 |
| tx | 157.28 | 187.58 | 181.69 | 175.96 | 181.65 | 197.90 |
| reg | 50.25 | 98.64 | 86.91 | 108.37 | 102.52 | 98.91 |
| term_ref | 75.57 | 118.68 | 117.10 | 112.28 | 127.08 | 116.43 |

The image packs into 69,288 TRELLIS_COMB cells of 83,640 (82 %) and 54,093 TRELLIS_FF
(64 %), with 56 DP16KD and 13 MULT18X18D, 52 flip-flops more than release 1.3 (the
framer's stop flag, the SPI slave's last cs_n view, the phase-port stage and its
synchronizer, and the core hard reset synchronizer). The worst rx_a path of seed 2 runs
from copy 1 of `trib[4].store.write_counter` at tile (25,28) to its voter at (5,8),
2.20 ns of routing, and on through the carry chain of `write_pointer_ahead`; the copies
of the store write counters sit far from their voter on seed 2 as in releases 1.2 and
1.3, and the cause has not been found. The worst rx_a paths of seeds 3 and 4 start at a
store write counter too, and on seed 1 at a store's held data word.

Voter distance on seed 1 (scripts/voter_distance.py): 2,362 voters of the control copies
feed 5,400 registers, median 13 tiles, 90th percentile 43, worst 74
(`cont[0].mux.wrap_vote` to `cont[0].mux.request_reg`), against median 10, 90th
percentile 32 and worst 53 in release 1.3.

![seed 1](2026-12-23-release-8d1285c-seed1-placement.png)

The picture colours each tile by the unit with the most cells in it. The three
core_control instances (red, green, blue) are mixed over the right half of the die, and
the receivers (orange) sit at the left edge without regions.

## The three repairs

**Outer framer across a gearbox stop.** In release 1.3 the framer stopped popping while
the gearbox was not ready and popped again as soon as it was ready within the same
frame, and it decided the next frame's idle state from the ready level on the last word
only. At full size the far end keeps frame alignment through a tx reset, because the
gearbox restarts with its fixed latency, and takes a word at every position that the
justification selects. Each skipped pop shifted a container at the far end, which lost
container alignment. A first repair (25ace0f) stopped the pops for the rest of the cut
frame and failed the full-size run the same way (four
container alignment losses, 6,240 bits per tributary). The framer now pops at every
selected position of a payload frame and the gearbox drops the words it takes while not
ready (30cc0cc). A per-frame stop flag, part of the triplicated framer state in the
control blocks, makes the next frame idle, so a payload frame always
follows a whole frame on the lanes.

**SPI slave at the end of the reg hard reset.** The slave started a transaction in the
first reg cycle after the reset whenever its cs_n view was low, so a read in progress
was taken up in mid-stream. It now starts only on a fall of its cs_n view, with the last
view in the triplicated slave state and reset to low (25ace0f).

**PLL phase port in a core reset.** The step sequencers drove PHASESTEP and PHASEDIR of
both PLLs directly, and the core reset cut a pulse at any point. A triplicated port
stage on the core hard reset, which is asserted from power-on until start-up is done,
now drives the pins, and the sequencer outputs reach it through a two-stage triplicated
synchronizer (25ace0f, a039a85). The crossing check names the port stage as the source
of the PLL phase-port crossing. The EHXPLLL simulation model never ran its PHASEDIR and
PHASESEL setup check under Verilator before e0ed7e7, because its change times were taken
in blocks that Verilator did not run.

## New runs, before and after

"Release 1.3 RTL" is commit 3e820ef with the tests of this release.

| Run | Release 1.3 RTL | Release 1.4 |
| --- | --- | --- |
| sim-full-reset-tx (full size, tx reset 2.0 µs into a payload frame) | 4 checks failed: 126 selected positions skipped while the gearbox was not ready, a payload frame after a frame with 274 of 304 entries on the lanes, 6,240 bits lost per tributary, 4 container alignment losses | 57 passed: 126 of 126 selected positions popped while not ready, payload from frame 13 after idle frame 12 with 304 of 304 entries on the lanes, 9,376 bits lost per tributary against a bound of 9,728, 0 container alignment losses |
| reset-tx-middle (short frames, 0.8 µs into a frame) | 2 checks failed | 57 passed, 3,264 bits lost per tributary against 3,264, frame and container alignment found again |
| reset-tx-early, reset-tx-late | not run on that RTL | 57 passed each |
| power-on-spi | 11 passed, 5 failed (for example status 8'h00 with data 32'h0000_0297 after 30 edges) | 20 passed |
| negative-cs-view, negative-first-cycle-expect, negative-first-cycle-place | not run on that RTL | each fails the checks it plants against |
| reset-core-steps | stopped in the EHXPLLL model at the first aimed reset (pll_core, pulse 3.8 ns, setup 0 ns) | 58 passed: 513 pll_core and 542 pll_tx pulses, narrowest 21.11 ns, least setup 31.78 ns, five aimed resets meeting 9 pulses |

## Not checked

The bitstream was packed but not loaded into a device. The control regions and receiver
regions of the requirements are not in this image. The aimed core resets of
reset-core-steps are forced on the soft-reset request net, not written through the
register file. The full-size tx reset runs at one phase only (2.0 µs into a frame); a stop
placed 6.0 µs into a frame, tried while the test was written, gave 148 bit errors that
its bit-error check would count as a failure, and a reset within 0.22 µs
of a frame start has not been run. Commit ff54d68 adds those phases
(`2026-12-23-full-reset-tx-phases.md`). The SPI falls of power-on-spi sit at fixed offsets
from the end of the reg hard reset.
