# Release run of commit 4f86b63

`make release PNR_THREADS=3` ran in a clean clone of commit 4f86b63 with an empty build
folder and an empty HOME. It took 112 minutes, because a second release run started on the same machine near its
end, and ended with `release: 9 passed, 6 failed`.
Every simulation, coverage and planted-fault step passed. Timing is missed on all four
seeds, so the seed check fails, and seed 1 misses only core, by 0.11 ns. The crossing
check of seed 1 failed on one bit that it could not name, and passed on all four seeds
once that was fixed.

| Step | Result |
| --- | --- |
| ci | 11 passed, 0 failed, 972 s |
| sim-full, 10.5 ms full frames | 48 passed, 0 failed, 1,567,337 to 1,567,657 bits per tributary, all exact |
| sim-campaign, 14 runs and the reference | every run passed: 3,876 upsets applied with the link output identical to the reference, JC flips on the framer and on lanes 0 and 3, outages of 1.5 µs to 300 µs and three full-frame outages of 100 µs and 250 µs, single and double errors in each of the 29 RAMs |
| coverage | 97.7 % (834 of 854 instrumented lines that synthesis sees), lowest reg_file 75.0 %, xing_reset 83.3 %, ref_monitor 92.3 % |
| fourstate | 165 passed, 0 failed, 212 µs, and both planted unknowns caught |
| gate-smoke | 43 passed, 0 failed on the image netlist, 37,321 bits per tributary, all exact |
| wander | every case within 64 UI p-p: 44.0 to 44.9 UI for constant offsets, 57.98 UI at 40 ppm/ms, 42.8 to 44.5 UI around a holdover and a loss of signal |
| mutants-all | 13 active rows caught, 0 survived |
| pnr-seed-1 to 4 | routed, timing missed on every seed (table below) |
| seed-check | failed: no seed meets every clock |
| bit | `build/pnr-1/corvina.bit` packed (2,057,533 bytes) |
| crossings-seed-1 | failed: 1 of 222 crossings not matched to a listed crossing (below) |

## Clocks

Achieved frequency in MHz after routing. nextpnr reported no hold violation on any seed.

| Clock | Sign-off | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 96.67 | 95.65 | 94.35 | 79.62 | 93.11 |
| rx_a | 152.28 | 156.91 | 159.87 | 157.16 | 106.85 |
| rx_b | 152.28 | 162.84 | 145.12 | 150.56 | 159.54 |
| tx | 157.27 | 187.27 | 183.65 | 168.52 | 146.95 |
| reg | 50.25 | 94.62 | 97.63 | 98.20 | 107.37 |
| term_ref | 75.57 | 113.51 | 116.20 | 125.09 | 131.37 |

Seed 1 holds 80,216 TRELLIS_COMB cells (95 %) and 51,556 TRELLIS_FF (61 %), and keeps
5,014 of the 6,782 receiver cells within 12 columns of the left edge. The worst paths:

```
seed 1 core  trib[15].store.write_sync -> Gray decode and fill subtraction, 15 logic levels -> fill_reg      10.46 ns
seed 4 core  trib[13].store.write_sync -> Gray decode and fill subtraction, 17 logic levels -> fill_reg      10.74 ns
seed 2 core  control1.walker[3] done copy -> cont[3].mux (86,64) -> 3.71 ns -> trib[14].store read request (9,69)
             -> read_pointer copy (23,45)                                                                 10.60 ns
seed 3 core  control1.walker[0] index copy -> cont[0].mux go (60,63) -> 3.48 ns -> trib[0].store read request (34,18)
             -> read_pointer copy (14,16)                                                                 12.56 ns
seed 2 rx_b  rxb_collect first stage voter (22,62) -> 2.14 ns -> alarm_rxb_reg -> rxb_flags stage              6.89 ns
seed 4 rx_a  trib[0].store.write_counter copy (60,43) -> 3.65 ns -> voter (9,12) -> 3.79 ns -> copy             9.36 ns
seed 4 tx    gear.crossing.b_follower voter (124,83) -> 3.81 ns -> tx_flags stage copy (73,54)               6.81 ns
```

The fill register of 65f8deb moved the store fill off the engine snapshot, but the Gray
decode and the subtraction still take 15 to 17 logic levels into it, which misses by
0.11 ns on seed 1 and 0.40 ns on seed 4. Commit 200b640 registers the decoded pointer
before the subtraction. The store read request, decided in a multiplexer from a walker's
state and carried across the die to the store, limits seeds 2 and 3 as it did seeds 1 and
3 of 65f8deb. The rx and tx failures are the error collection of a domain and a
triplicated copy placed far from its voter.

## Crossings

```
222 crossings: NONE 1, gray 37, tmr_sync 124, held 25, dp16kd 16, reset_sync 6, async_input 13.
FAIL not a listed crossing: clk_core bus.host.answer_word to clk_reg bus.host.ack_valid
crossings: FAIL
```

The kept names and the output-net match of 4f86b63 matched the other 61 captures that
the run of 65f8deb could not. The one left is the valid bit of the host's reg-side reply
register, which nextpnr names after the port it drives (ack_valid), because the routed
netlist keeps one name per net. Commit a799c0d adds that name to the host answer word's
rule. With the script of a799c0d copied into the release clone, `make crossings
RUN=build/pnr-N` was run by hand on all four routed seeds, and each gave

```
222 crossings: gray 37, tmr_sync 124, held 26, dp16kd 16, reset_sync 6, async_input 13.
crossings: PASS
crossings: reclocked and bypassed synchronizers rejected as expected
held  clk_reg   clk_core  bus.host.request_word  bus.host.bus_word   46 bits  1.719 ns  delay + setup < 21.33  met
held  clk_core  clk_reg   bus.host.answer_word   bus.host.ack_valid   1 bit   1.542 ns  delay + setup < 40.00  met
gray  clk_tx    clk_core  gear.read_pointer      skew 0.965 ns < 6.67  met
```

![seed 1](2026-12-21-release-4f86b63-seed1-placement.png)

The picture colours each tile by the unit with the most cells in it. The three
core_control instances (red, green, blue) are mixed over the right half of the die, and
the receivers (orange) lie along the left edge beside their pads without binding.

## Not checked

The bitstream was packed but not loaded into a device.
