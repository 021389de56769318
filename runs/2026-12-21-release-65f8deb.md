# Release run of commit 65f8deb

`make release PNR_THREADS=3` ran in a clean clone of commit 65f8deb with an empty build
folder and an empty HOME. It took 68 minutes and ended with `release: 7 passed,
8 failed`. Timing is missed on all four seeds, the RAM double-error run failed a
testbench check (and with it sim-campaign and coverage), and the crossing check of seed 1
found crossings that it could not match to the specification's table.

| Step | Result |
| --- | --- |
| ci | 11 passed, 0 failed, 1,073 s, while two other place-and-route runs shared the machine |
| sim-full, 10.5 ms full frames | 48 passed, 0 failed, 1,567,337 to 1,567,657 bits per tributary, all exact |
| sim-campaign | failed at ram-double (below); the 11 runs before it passed, the three full-frame outage runs after it were not started |
| coverage | failed at the same run, so no figure was written |
| fourstate | 165 passed, 0 failed, 212 µs, and both planted unknowns caught |
| gate-smoke | 43 passed, 0 failed on the image netlist, 37,321 bits per tributary, all exact |
| wander | every case within 64 UI p-p: 44.0 to 44.9 UI for constant offsets, 57.98 UI at 40 ppm/ms, 42.8 to 44.5 UI around a holdover and a loss of signal |
| mutants-all | 13 active rows caught, 0 survived |
| pnr-seed-1 to 4 | routed, timing missed on every seed (table below) |
| seed-check | failed: no seed meets every clock |
| bit | `build/pnr-1/corvina.bit` packed (2,057,533 bytes) |
| crossings-seed-1 | failed: 62 of 262 crossings not matched to a listed crossing (below) |

## Clocks

Achieved frequency in MHz after routing. nextpnr reported no hold violation on any seed.

| Clock | Sign-off | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 96.67 | 93.36 | 86.21 | 88.44 | 89.37 |
| rx_a | 152.28 | 159.62 | 156.47 | 151.75 | 161.19 |
| rx_b | 152.28 | 156.05 | 130.77 | 112.22 | 152.84 |
| tx | 157.27 | 141.42 | 184.74 | 183.86 | 171.14 |
| reg | 50.25 | 103.28 | 103.06 | 107.85 | 101.15 |
| term_ref | 75.57 | 118.89 | 125.31 | 122.71 | 120.19 |

Seed 4 misses only core. Seed 1 holds 80,265 TRELLIS_COMB cells (95 %), 51,496
TRELLIS_FF (61 %), 56 DP16KD, 13 MULT18X18D and 3 EHXPLLL. The worst paths:

```
seed 1 core  control1.walker[0] index copy (22,38) -> cont[0].mux go -> trib[0].store.read_counter copy (22,33)   10.71 ns
seed 2 core  control1.framer state copy (109,45) -> cont[1] ready, cont[3] pop (34,56) -> framer.raw_q (95,60)    11.60 ns
seed 4 core  control1.framer flags copy (63,45) -> 4.55 ns route -> gear write pointer -> lane_store entries     11.19 ns
seed 1 tx    sources.gear_pace voter (119,89) -> sec and ded toggles (124,49) -> toggle copy (96,43)              7.07 ns
seed 3 rx_b  trib[9].store.write_pointer copy (44,11) -> voter (3,59) -> copy                                   8.91 ns
```

Every failing path runs between units that the placer put 30 to 60 tiles apart, or
between a triplicated copy and its own voter when the legaliser found the copy no site
near its voter. The core paths are the store read request decided from a walker's word
index, the framer's pop and word selection through the container multiplexers' ready
flags, and the framer's gearbox write. Seeds 1 and 3 fail on the first.

![seed 1](2026-12-21-release-65f8deb-seed1-placement.png)

## RAM double errors

```
ram error campaign done at 2239.2 us: 29 applied, 29 flagged, 0 corrected, 29 uncorrectable
FAIL  no other link errors  6 errors, 5 parity (0 expected)
frames 1456, idle 42, holdover 0, lane frames dropped 0, status errors 0, stuff errors 1
```

One of the five uncorrectable gearbox lane words landed on a stuff position of the outer
frame, which the far-end model counts as a stuff error. The check allowed only parity
errors for an uncorrectable word, which held on the earlier images only because the
words landed elsewhere. The next commit also allows up to one stuff error per
uncorrectable word in the double-error run.

## Crossings

```
262 crossings: NONE 62, gray 37, tmr_sync 124, held 4, dp16kd 16, reset_sync 6, async_input 13.
FAIL not a listed crossing: clk_rxa sources.trib[0].drop_xing.payload to clk_core sources.trib[0].drop_xing.payload
crossings: FAIL
```

The 62 endpoints are the core-side captures of the host request word (9), the reg-side
capture of the host answer word (33), and the core-side captures of the pulse crossings'
payloads (20). Synthesis named each of those flip-flops after a net on its input side,
so the check saw, for example, a drop pulse's payload captured by a register called
payload. The source lines of the cells show the captures of host_xing and pulse_xing,
which the table lists as held crossings. The next commit keeps the names of the held
words and of the pulse capture register, and the check takes the name of a flip-flop's
output net when its own name was made up from another cell.

## Not checked

The bitstream was packed but not loaded into a device. The three full-frame outage runs
of sim-campaign and the coverage figure were not produced by this run.
