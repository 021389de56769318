# Release run of commit 514e213

`make release PNR_THREADS=3` ran in a clean clone of commit 514e213 with an empty build
folder and an empty HOME. It took 68 minutes: `make ci` first, then the long steps side
by side, then the seed check, the bitstream and the crossing check of seed 1. It ended
with `release: 8 passed, 5 failed`. The four seeds miss timing, and so the seed check
fails. Everything else passed.

| Step | Result |
| --- | --- |
| ci | 11 passed, 0 failed |
| sim-full, 10.5 ms full frames | 32 passed, 0 failed, 1,567,305 to 1,567,625 bits per tributary, all exact |
| sim-campaign, 14 runs | every run passed: 2,835 upsets applied and the link output identical to the reference, JC flips, outages of 1.5 µs to 300 µs, 25 RAMs with single and with double errors |
| coverage | 98.7 % (449 of 455 instrumented lines that synthesis sees) |
| fourstate | 166 passed, 0 failed, 212 µs, and both planted unknowns caught |
| gate-smoke | 30 passed, 0 failed on the image netlist, 37,545 bits per tributary, all exact |
| pnr-seed-1 to 4 | routed, timing missed on every seed (table below) |
| seed-check | failed: no seed meets every clock |
| bit | `build/pnr-1/corvina.bit` packed (2,038,989 bytes) |
| crossings-seed-1 | 147 crossings, none unlisted, every one within its bound |

## Clocks

Achieved frequency in MHz after routing, against the sign-off figures of the
specification. nextpnr reported no hold violation on any seed.

| Clock | Sign-off | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 96.67 | 106.26 | 98.81 | 106.42 | 96.12 |
| rx_a | 152.28 | 102.98 | 112.74 | 107.50 | 105.55 |
| rx_b | 152.28 | 101.60 | 112.50 | 98.99 | 98.17 |
| tx | 157.27 | 169.18 | 116.02 | 167.87 | 140.10 |
| reg | 50.25 | 104.67 | 114.82 | 116.43 | 103.84 |
| term_ref | 75.57 | 149.32 | 142.49 | 135.56 | 127.68 |

The edge clocks (eclk_rxa and eclk_rxb at 309.28 MHz, eclk_tx at 330.57 MHz) clock
only the IDDRX2F and ODDRX2F cells, and nextpnr reports no path on them. Seed 1 meets
every clock except the two receive clocks. Utilization of seed 1 is
66,584 TRELLIS_COMB (79 %), 50,877 TRELLIS_FF (60 %), 48 DP16KD, 52 MULT18X18D,
3 EHXPLLL and 13 DCCA. Its placement is the picture
`2026-12-21-pnr-export-seed1-placement.png`, from the identical run on the same netlist
in the working tree.

```
seed-check: FAIL
build/pnr-1,FAIL,0.667
FAIL clock clk_rxa at 102.98 MHz, needs 152.30 MHz
FAIL clock clk_rxb at 101.60 MHz, needs 152.30 MHz
```

The failing receive endpoints of seed 1 are all in the rate meters and in the first
stage of the alarm flags, as described in `2026-12-20-pnr-routed.md`.

## Crossings of seed 1

```
147 crossings: gray 37, tmr_sync 53, held 17, dp16kd 16, reset_sync 6, async_input 13, exception 5.
gray     clk_core clk_rxb trib[14].store.read_pointer  ... skew < 6.67     1.724  met
held     clk_core clk_tx  gear.lane_store[0].entries   ... delay + setup < 68.70   4.217  met
async_input clk_core async timing.stepper_state  clocks.pll_core.PHASEDIR ... delay - step < 27.00  1.074  met
crossings: PASS
crossings: reclocked and bypassed synchronizers rejected as expected
```

The same check on the routed seeds 2 to 4 of the release clone (`make crossings
RUN=build/pnr-N`, run by hand after the release) found the same 147 crossings, each
within its bound, with both edited netlists rejected on every seed.

## Not checked

The bitstream was packed but not loaded into a device.
