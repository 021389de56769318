# Release run of commit fc4f712 (release 1.3)

`make release PNR_THREADS=3` ran in a clean clone of commit fc4f712 with an empty build
folder, from 09:15 to 10:42 (87 minutes), and ended with `release: 14 passed, 1 failed`.
The failed step is pnr-seed-2, which misses rx_a and rx_b. The committed seed 1 and
seeds 3 and 4 meet every clock, hold included, so seed-check passes and the sign-off rule
(the committed seed and one other) is met. Commit fc4f712 holds the RTL of 4ca227d and
adds only a run record. The control blocks and the receivers are placed without regions
(`runs/2026-12-22-pnr-regions.md`).

| Step | Result |
| --- | --- |
| ci | 11 passed, 0 failed, 998 s |
| sim-full, full frames | 50 passed, 0 failed, 1,567,337 to 1,567,625 bits per tributary compared, all exact |
| sim-campaign, 14 runs and the reference | every run passed: 4,260 upsets applied with the link output identical to the reference (379 of 379 blocks), JC flips on the framer and on lanes 0 and 3, outages of 1.5 µs to 300 µs and three full-frame outages of 100 µs and 250 µs, single and double errors in each of the 29 RAMs |
| coverage | 98.1 % of the instrumented lines that synthesis sees, reg_file 100 %, lowest xing_reset 83.3 % and ref_monitor 92.3 % |
| fourstate | 165 passed, 0 failed, and the planted unknowns caught |
| gate-smoke | 45 passed, 0 failed on the image netlist, every tributary exact, and the three planted faults caught |
| wander | every case within 64 UI p-p: 44.0 to 44.9 UI for constant offsets and around a holdover and a loss of signal, 57.98 UI at 40 ppm/ms |
| mutants-all | 13 caught, 0 failed |
| pnr-seed-1, 3, 4 | routed, every clock met |
| pnr-seed-2 | routed, rx_a and rx_b missed (table below) |
| seed-check | passed: worst achieved over constraint 1.036 (seed 1), 0.911 (seed 2), 1.000 (seed 3), 1.050 (seed 4) |
| bit | `build/pnr-1/corvina.bit` packed (2,057,533 bytes) from seed 1 |
| crossings-seed-1 | passed: 225 crossings, each listed and within its bound, reclocked and bypassed synchronizers rejected |

## Clocks

Achieved frequency in MHz after routing. nextpnr reported no hold violation on any seed.
The figures equal those of the closure rounds on the same netlist
(`runs/2026-12-22-closure-rounds.md`), because the flow is deterministic for a seed.

| Clock | Sign-off | seed 1 | seed 2 | seed 3 | seed 4 | 2980653, seed 1 |
| --- | --- | --- | --- | --- | --- | --- |
| core | 96.67 | 100.15 | 98.35 | 99.26 | 101.55 | 93.55 |
| rx_a | 152.30 | 160.00 | 139.94 | 152.35 | 171.20 | 141.74 |
| rx_b | 152.30 | 172.59 | 138.75 | 169.43 | 182.28 | 158.20 |
| tx | 157.28 | 197.90 | 195.89 | 204.75 | 206.10 | 192.75 |
| reg | 50.25 | 98.91 | 86.85 | 99.30 | 88.66 | 95.79 |
| term_ref | 75.57 | 116.43 | 123.78 | 128.72 | 106.61 | 120.48 |

The image packs into 69,302 TRELLIS_COMB cells of 83,640 (82 %) and 54,041 TRELLIS_FF
(64 %), with 56 DP16KD and 13 MULT18X18D. The worst path of each rx clock on every seed
starts at a store's write counter or write pointer (for example
`trib[2].store.write_counter` on seeds 1 and 3 and `trib[0].store.write_counter` on seeds
2 and 4) and ends in the write side's own next-state logic through the voter. On seed 2
the copies of those registers sit 15 to 35 tiles from their voter, as in release 1.2, and
the cause has not been found. The worst core paths start at the framer's exported index (seed 1), at the walkers'
control copies (seeds 2 and 4) and in the transmit timing (seed 3), so the paths that failed in release 1.2 (store read pointer to
the multiplexer's request, framer control votes to the framer word) are no longer the worst.

Voter distance on seed 1 (scripts/voter_distance.py): 2,362 voters of the control copies
feed 5,400 registers, median 10 tiles, 90th percentile 32, worst 53
(`cont[0].mux.wrap_vote` to `cont[0].mux.request_reg`). The framer voters no longer
appear, because the framer reads exported stages.

![seed 1](2026-12-22-release-fc4f712-seed1-placement.png)

The picture colours each tile by the unit with the most cells in it. The three
core_control instances (red, green, blue) are mixed over the right half of the die, and
the receivers (orange) sit at the left edge without regions.

## Not checked

The bitstream was packed but not loaded into a device. The control regions and receiver
regions of the requirements are not in this image.
