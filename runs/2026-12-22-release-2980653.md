# Release run of commit 2980653

`make release PNR_THREADS=3` ran in a clean clone of commit 2980653 with an empty build
folder, from 02:29 to 04:07 (98 minutes), and ended with `release: 10 passed, 5 failed`, the failed steps being mutants-all, seeds 1, 2 and 3 and seed-check. Only seed 4 meets
every clock. The committed seed 1 misses core and rx_a, seed 2 misses rx_a by 0.026 ns
and seed 3 misses core, rx_a and rx_b, so the sign-off rule (the committed seed and one
other) is not met. Every simulation, coverage and planted-fault step passed. The control
blocks and the receivers are placed without regions (`runs/2026-12-22-pnr-regions.md`).

| Step | Result |
| --- | --- |
| ci | 11 passed, 0 failed, 998 s |
| sim-full, full frames | 50 passed, 0 failed, 1,567,337 to 1,567,625 bits per tributary compared, all exact |
| sim-campaign, 14 runs and the reference | every run passed: 3,960 upsets applied with the link output identical to the reference (379 of 379 blocks), JC flips on the framer and on lanes 0 and 3, outages of 1.5 µs to 300 µs and three full-frame outages of 100 µs and 250 µs, single and double errors in each of the 29 RAMs |
| coverage | 98.2 % (841 of 856 instrumented lines that synthesis sees), reg_file 100 %, lowest xing_reset 83.3 % and ref_monitor 92.3 % |
| fourstate | 165 passed, 0 failed, and both planted unknowns caught |
| gate-smoke | 45 passed, 0 failed on the image netlist, every tributary exact |
| wander | every case within 64 UI p-p: 44.0 to 44.9 UI for constant offsets, 57.98 UI at 40 ppm/ms, 42.8 to 44.5 UI around a holdover and a loss of signal |
| mutants-all | 11 caught, 2 failed: M014 (spi_slave) and M015 (reg_file) ran unit-test into its time-out of 3,600 s, because the new register map test had no watchdog and waited for the bus that the fault had stopped. A time-out counts as not caught. Fixed after the run, see below |
| pnr-seed-4 | routed, every clock met |
| pnr-seed-1, 2, 3 | routed, clocks missed (table below) |
| seed-check | failed: the committed seed 1 misses (worst achieved over constraint 0.931), seeds 2 and 3 at 0.996 and 0.957, seed 4 passes at 1.014 |
| bit | `build/pnr-1/corvina.bit` packed (2,057,533 bytes) from the failing seed 1 |
| crossings-seed-1 | passed: 225 crossings (3 more for the alarm synchronizer), each listed and within its bound, reclocked and bypassed synchronizers rejected |

## Clocks

Achieved frequency in MHz after routing. nextpnr reported no hold violation on any seed.

| Clock | Sign-off | seed 1 | seed 2 | seed 3 | seed 4 | 980b8ef, seed 1 |
| --- | --- | --- | --- | --- | --- | --- |
| core | 96.67 | 93.55 | 97.74 | 92.52 | 98.07 | 102.26 |
| rx_a | 152.28 | 141.74 | 151.70 | 150.88 | 158.86 | 172.83 |
| rx_b | 152.28 | 158.20 | 156.89 | 148.32 | 177.34 | 160.05 |
| tx | 157.27 | 192.75 | 200.12 | 210.97 | 168.95 | 177.97 |
| reg | 50.25 | 95.79 | 104.22 | 88.28 | 106.99 | 99.90 |
| term_ref | 75.57 | 120.48 | 119.10 | 110.73 | 116.16 | 128.68 |

The netlist grew by 36 LUT4 equivalent and 22 flip-flops over release 1.1 (65,603 and
52,307), and packs into 69,241 TRELLIS_COMB cells (82 %). The worst paths are of the two
kinds that release 1.1 left thin:

```
seed 1 core  trib[11].store.read_pointer copy1 (14,60) -> voter -> empty -> cont[2].mux.request_reg     10.69 ns
seed 3 core  control2.framer.index_reg copy (89,71) -> framer.index_vote (37,66) -> framer.raw_q        10.81 ns
seed 2 core  control1.framer.flags_reg copy -> framer.flags_vote -> mux ready terms -> framer.raw_q     10.23 ns
seed 1 rx_a  trib[0].store.write_counter copy0 (29,36) -> voter (2,25) -> +2 -> write_pointer_ahead    7.05 ns
seed 3 rx_a  trib[4].store.write_pointer copy2 (28,37) -> voter (8,2) -> copy2                         6.63 ns
seed 3 rx_b  rxb_store_collect first stage -> rxb_flags stage                                           6.74 ns
```

The rx paths are store write-side registers whose copies sit 20 to 35 tiles from their
voter: one copy follows the core-side synchronizer or block RAM that reads it and the
voter follows the receiver. On seeds 1, 2 and 4 the worst rx_a path is the same register,
trib[0]'s write counter. The core paths run from a store's read pointer into a
multiplexer's registered request, as in release 1.1, and from the framer's control votes
through the multiplexers' ready terms into the framer's word, across the die. Release
1.1 met these on three seeds by margins of 0.1 to 0.8 ns, and the small change of the
netlist moved them past the limit on three.

The datapath voters that read the control copies (scripts/voter_distance.py, seed 1):

```
2475 voters of the control copies feed 8613 registers
tiles from voter to register: median 13, 90th percentile 72, worst 99, beyond 12: 4504
  cont[]       pairs  5296  median  10.0  worst 89
  framer       pairs  3213  median  33.0  worst 99
  outer_engine pairs   104  median   3.0  worst 21
voters whose nearest register is beyond 12 tiles: 186 of 2233
  nearest  65 tiles  cont[2].mux.wrap_vote (97,67) -> cont[2].mux.tmr_err (45,54)
  nearest  49 tiles  framer.multiframe_vote (108,73) -> framer.raw_q (79,53)
```

![seed 1](2026-12-22-release-2980653-seed1-placement.png)

The picture colours each tile by the unit with the most cells in it. The three
core_control instances (red, green, blue) are mixed over the right half of the die, and
the receivers (orange) sit at the left edge without regions.

## Planted faults after the run

The register map test waits for each SPI transaction and reset without a bound, so a
fault that stalls the bus left it running until the campaign's time-out. It now ends
itself with a failure after 100 ms of simulated time (the test takes about 33 ms). M014
and M015 were then run again alone (`python3 scripts/mutate.py run --only M014 M015`):
both killed in about 580 s, regbus_tb and the register map test each failing and the
latter stopped by its watchdog at 100 ms.

## Not checked

The bitstream was packed but not loaded into a device.
