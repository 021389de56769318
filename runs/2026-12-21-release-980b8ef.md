# Release run of commit 980b8ef

`make release PNR_THREADS=3` ran in a clean clone of commit 980b8ef with an empty build
folder. It took 112 minutes and ended with `release: 14 passed, 1 failed`, the failed step
being seed 2.
Seeds 1, 3 and 4 meet every clock with no hold violation, so the committed seed and two
others pass, and seed 2 misses rx_a by 0.08 ns. The three control blocks and the
receivers are placed without regions, as in release 1.0.

| Step | Result |
| --- | --- |
| ci | 11 passed, 0 failed, 999 s |
| sim-full, 10.5 ms full frames | 48 passed, 0 failed, 1,567,337 to 1,567,625 bits per tributary, all exact |
| sim-campaign, 14 runs and the reference | every run passed: 3,951 upsets applied with the link output identical to the reference (379 of 379 blocks), JC flips on the framer and on lanes 0 and 3, outages of 1.5 µs to 300 µs and three full-frame outages of 100 µs and 250 µs, single and double errors in each of the 29 RAMs |
| coverage | 97.7 % (836 of 856 instrumented lines that synthesis sees), lowest reg_file 75.0 %, xing_reset 83.3 %, ref_monitor 92.3 % |
| fourstate | 165 passed, 0 failed, 212 µs, and both planted unknowns caught |
| gate-smoke | 43 passed, 0 failed on the image netlist, 37,321 bits per tributary, all exact |
| wander | every case within 64 UI p-p: 44.0 to 44.9 UI for constant offsets, 57.98 UI at 40 ppm/ms, 42.8 to 44.5 UI around a holdover and a loss of signal |
| mutants-all | 13 active rows caught, 0 survived |
| pnr-seed-1, 3, 4 | routed, every clock met (table below) |
| pnr-seed-2 | routed, rx_a missed by 0.08 ns |
| seed-check | passed: seeds 1, 3 and 4 meet every clock (worst achieved over constraint 1.051, 1.016, 1.057), seed 2 at 0.988 |
| bit | `build/pnr-1/corvina.bit` packed (2,057,533 bytes) |
| crossings-seed-1 | passed: 222 crossings, each listed and within its bound, reclocked and bypassed synchronizers rejected |

## Clocks

Achieved frequency in MHz after routing. nextpnr reported no hold violation on any seed.

| Clock | Sign-off | seed 1 | seed 2 | seed 3 | seed 4 | 4f86b63, best |
| --- | --- | --- | --- | --- | --- | --- |
| core | 96.67 | 102.26 | 105.44 | 99.72 | 102.18 | 95.65 |
| rx_a | 152.28 | 172.83 | 150.40 | 165.18 | 167.11 | 159.87 |
| rx_b | 152.28 | 160.05 | 164.39 | 154.73 | 161.21 | 162.84 |
| tx | 157.27 | 177.97 | 182.48 | 202.88 | 196.54 | 187.27 |
| reg | 50.25 | 99.90 | 103.43 | 95.50 | 94.54 | 107.37 |
| term_ref | 75.57 | 128.68 | 117.51 | 130.33 | 121.37 | 131.37 |

Seed 1 holds 69,193 TRELLIS_COMB cells (82 %, 95 % in release 1.0) and 52,285
TRELLIS_FF (62 %). Its setup slack is 0.565 ns on core, 0.780 ns on rx_a, 0.318 ns on
rx_b and 0.739 ns on tx. The worst paths:

```
seed 1 core  trib[1].store.read_pointer copy (23,8) -> empty flag -> cont[0].mux.request_reg (28,14)   9.78 ns
seed 3 core  monitor.core_sync chain (31,47) -> 5.14 ns route -> timing.loop_state copy (111,88)       10.03 ns
seed 2 rx_a  trib[0].store.write_counter copy0 (26,26) -> voter -> counter -> copy1 (28,35)             6.65 ns
seed 3 rx_b  rxb_collect first stage (10,74) -> rxb_flags stage (12,60)                                 6.46 ns
```

Three changes since release 1.0 gave this. The loop records hold between updates and
each engine votes them once (design review TC-1), which took the netlist from 76,982 to
65,567 LUT4 equivalent. The store read request is registered in the multiplexer (TC-2).
The runs of 980ee0e (`runs/2026-12-21-pnr-980ee0e.md`) then showed the transmit timing
flag, the framer's pop through the container's ready flag and a slip toggle drawn
towards core as the limits, and 980b8ef removes all three. The worst paths are now
short register-to-register hops and the alarm collection of the receive domains.

![seed 1](2026-12-21-release-980b8ef-seed1-placement.png)

The picture colours each tile by the unit with the most cells in it. The three
core_control instances (red, green, blue) are mixed over the right half of the die. The
receivers (orange) are not bound, and seed 1 keeps 3,979 of their 6,778 cells within 12
columns of the left edge (5,014 of 6,782 in release 1.0), with the stores (yellow)
around them.

## Crossings

```
222 crossings: gray 37, tmr_sync 124, held 26, dp16kd 16, reset_sync 6, async_input 13.
crossings: PASS
crossings: reclocked and bypassed synchronizers rejected as expected
held  clk_reg   clk_core  bus.host.request_word  bus.host.bus_word        46 bits  1.577 ns  met
held  clk_core  clk_reg   bus.host.answer_word   bus.host.ack_valid        1 bit   1.541 ns  met
gray  clk_tx    clk_core  gear.read_pointer      gear.read_view.flop[0]    9 bits  skew 0.418 ns  met
```

## Not checked

The bitstream was packed but not loaded into a device.
