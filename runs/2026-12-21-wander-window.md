# Far-end wander with a gain window and filtered feed-forward

Every case of `make wander` missed the 64 UI tolerance with 92 to 137 UI p-p
(`runs/2026-12-21-wander.md`). Two changes to the tributary loop bring every case within
it. Within ±2 words of the setpoint the loop uses kp/64 and ki/2,048, and the measured
rate and the measured container frame duration reach the feed-forward term through
exponential averages over 4,096 and 1,024 updates. The RTL engine agrees with the bench
on every update.

```
pass  drift-40 wander within tolerance, whole  57.98 UI p-p over 1.079 s, tolerance 64.0 UI
pass  drift-40 loop agrees with the RTL  74997 of 74997 updates compared, 0 mismatches
```

## Cause

The bench's arithmetic has switches that remove one contribution each: `+fill_exact=1`
gives the loop the fill in bits, `+sample_uniform=1` samples the desynchronizer at
uniform instants, and `+latch_uniform=1` latches the loop inputs at uniform instants, so
the measured duration is constant too. The earlier loop (measured rate and duration,
designed gains) gave at +45 ppm over 1.0 s:

| Removed | p-p (UI) | MTIE 20 µs |
| --- | --- | --- |
| Nothing | 94.40 | 47.95 |
| Duration jitter (duration fixed at 1,000 ticks) | 73.67 | 27.94 |
| Whole-word fill (fill in bits) | 81.97 | 47.94 |
| Far-end sample jitter (uniform samples) | 81.58 | 0.00 |
| Latch jitter, which fixes the duration too | 61.91 | 27.93 |
| All four | 20.42 | 0.00 |

The far-end arrival of the container alignment word jitters by 262 ns p-p (1.2 words) and
the walker's frame start by 224 ns (11 ticks). A linear predictor of the next arrival from
up to 32 past frame starts left 259 ns, so the sample jitter cannot be removed by the
loop. The other three can. The container loop holds the container at exactly 2/5 word
per local tick, so the measured duration averages 1,000 ticks and adds only the jitter
of the frame start. The rate is counted over 1.31 ms gates and passes the tributary's
own 100 Hz wander straight to the link. At kp = 1/4 word per word the loop has a
bandwidth near 2 kHz and passes the whole-word dither of the fill.

## First fix, not kept

The first fix fed forward the nominal count W × 15,360 in place of the measured rate
times the measured duration, with the gain window. Every case met the tolerance
(44.0 to 44.9 UI for constant offsets, 58.0 UI at 40 ppm/ms). It was not kept, because
the requirements ask for the inner justification counts to be recomputed against the
container's measured rate, and without a consumer the rate meters' counters are removed
by synthesis. The attempts of that round ran with a fixed duration:

| Loop | Constant offsets | 40 ppm/ms | Holdover, after | Lowest fill | Result |
| --- | --- | --- | --- | --- | --- |
| Designed gains | 75.5 to 79.6 | 102.5 | 77.7 | 43 | missed |
| kp 4,096, ki 128 | 52.2 to 54.2 | 92.9 | 50.0 | 33 | missed at 40 ppm/ms |
| kp 2,048, ki 64 | 47.4 to 50.4 | 90.5 | 49.1 | 7 | missed at 40 ppm/ms |
| Window of ±4 words, measured rate | 44.1 to 45.1 | 88.8 | 44.4 | 40 | missed at 40 ppm/ms |
| kp 256, ki 1, nominal rate, no window | 44.3 to 44.7 | 58.0 | 308.9 | −107 | store empties |
| Window of ±4 words, rate filtered over 1,024 updates | 44.3 (+45 ppm) | 60.9 | 44.5 | 40 | met |
| Window of ±2 words, nominal feed-forward | 44.0 to 44.9 | 58.0 | 44.4 | 42 | met, not kept |

## Filter lengths

The engine now filters the deviation of each input from nominal with its own exponential
average and multiplies the filtered rate by the filtered duration, with the window of
±2 words kept. The bench takes the lengths as `+rate_filter_log2` and
`+duration_filter_log2` for these runs only (RTL comparison off):

| Rate filter (updates) | Duration filter (updates) | +45 ppm, 1.0 s | 40 ppm/ms |
| --- | --- | --- | --- |
| 1 (unfiltered) | 1,024 | 44.30 | 88.69 |
| 1,024 | 1,024 | 43.58 | 60.37 |
| 2,048 | 1,024 | 43.58 | 59.25 |
| 4,096 | 1,024 | 43.58 | 57.98 |
| 8,192 | 1,024 | 44.13 | 57.97 |
| 4,096 | 1 (unfiltered) | 68.88 | 80.84 |
| 4,096 | 4 | 45.70 | 57.40 |
| 4,096 | 16 | 43.90 | 58.46 |
| 4,096 | 256 | 43.75 | 58.06 |
| 4,096 | 4,096 | 43.56 | 58.01 |
| Both unfiltered | | 68.22 | 126.54 |
| Nominal feed-forward | | 43.62 | 58.04 |

The rate filter sets the drifting case. Its 100 Hz triangle of ±100 ppm passes a filter
of 82 ms at 2 % and one of 20 ms at 8 %. The cost of a longer filter is the time for
which the integrator carries an offset. It takes up a step at the full gain within a few
updates and hands it back to the filter with the filter's time constant, and the filter
reaches 1 ppm of a 100 ppm offset 0.38 s after the first valid gate. 4,096 updates is
the shortest length that gives the nominal feed-forward's figure.

The duration filter removes the frame start jitter, which costs 25 UI unfiltered, and
any length from 16 updates on gives the same wander within 1 UI. The duration averages
exactly 1,000 ticks and the filter starts there, so a longer filter costs no acquisition.
1,024 updates (20 ms) keeps it below the far end's 10 Hz.

The store stays clear of empty and full in every case. After reset the fill peaks at
336 words before the first update commits and its lowest point is 42 words. A step of
the tributary by +200 ppm (from −100 ppm) or −200 ppm (from +100 ppm) at 0.6 s keeps the
fill between 45 and 51 words, the same range as with the nominal feed-forward, and so
does a step at 0.05 s, while the rate filter is still acquiring (47 to 49 words once
settled). The step itself puts 525 to 562 UI p-p on the desynchronizer, of which
467.5 UI is the tributary clock alone, so these runs are not judged against the
tolerance.

## Result

`make wander` with VJOBS=1 after the change. Figures in tributary UI from the
desynchronizer's settling at 0.421 s. The before column is from `runs/2026-12-21-wander.md`
and the nominal column is the first fix.

| Case | Before p-p | Nominal p-p | After p-p | MTIE 20 µs | 100 µs | 1 ms | 10 ms | Source p-p | Output p-p | 64 UI |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| offset-100 | 101.43 | 44.72 | 44.72 | 16.36 | 35.67 | 40.93 | 43.03 | 0.00 | 0.49 | met |
| offset-30 | 98.84 | 44.86 | 44.93 | 20.14 | 36.43 | 42.83 | 43.53 | 0.00 | 0.56 | met |
| offset0 | 96.72 | 44.51 | 44.59 | 20.06 | 36.21 | 39.64 | 43.06 | 0.00 | 0.61 | met |
| offset+45 | 94.44 | 44.32 | 44.27 | 19.93 | 35.76 | 40.85 | 43.17 | 0.00 | 0.64 | met |
| offset+100 | 98.52 | 44.02 | 44.02 | 19.76 | 35.27 | 42.33 | 43.25 | 0.00 | 1.57 | met |
| drift-40 | 136.55 | 58.04 | 57.98 | 20.07 | 36.23 | 43.64 | 53.94 | 37.54 | 39.62 | met |
| drift-0.01 | 95.24 | 44.62 | 44.60 | 20.22 | 35.84 | 42.39 | 43.35 | 0.02 | 1.29 | met |
| holdover-100, before | 92.88 | 42.90 | 42.84 | 19.76 | 35.27 | 42.32 | 42.32 | | | met |
| holdover-100, outage | 26,290 | 26,334 | 26,334 | 172.08 | 789.88 | 24,307 | 26,334 | | | not judged |
| holdover-100, after | 96.27 | 44.39 | 44.41 | 19.77 | 35.26 | 42.31 | 42.66 | 0.00 | 1,982 | met |
| los-100, before | 92.88 | 42.90 | 42.84 | 19.76 | 35.27 | 42.32 | 42.32 | | | met |
| los-100, outage | 15,869 | 15,883 | 15,883 | 3,016 | 12,009 | 14,999 | 15,883 | | | not judged |
| los-100, after | 96.11 | 44.62 | 44.53 | 19.76 | 35.26 | 42.33 | 43.25 | 0.00 | 797 | met |

With uniform far-end samples the loop leaves 5.7 to 7.3 UI p-p for the constant and
slowly drifting offsets and 20.5 UI at 40 ppm/ms, so the remaining wander is the
far-end sample jitter. The store stays at 46 to 50 words once settled, and the fill is
back within 2 words of the setpoint 3.65 ms after payload resumes from the outage and
2.28 ms after LOS ends.

The loop unit test (`make unit-test`, loop engines, run alone) passed 18 of 18 with its
reference model brought to the same formulas. The new check drives a rate of +1/32 and a
duration of 1,010 ticks for 64 updates and needs the target to rise above nominal
(6,150,694 against 6,144,000) with every record equal to the model. The drain of
928 words at the fastest tributary took 225 updates against the derived 223.2 plus 25,
and the lowest fill on the reversal was 43.42 words.

Out of context at 145 MHz (`make ooc UNIT=trib_engine FREQ=145`, seed 1):

| trib_engine | Measured, unfiltered | Nominal feed-forward | Filtered |
| --- | --- | --- | --- |
| TRELLIS_COMB | 1,918 | 1,909 | 2,584 |
| TRELLIS_FF | 2,539 | 2,181 | 3,066 |
| MULT18X18D | 3 | 2 | 3 |
| Fmax (MHz) | 165.89 | 166.28 | 153.61 |

A first build read the duration to 2^-13 ticks, which needs an 18 × 24 product. It split
into two multipliers and a carry chain and reached 142.31 MHz
(`FAIL clock clk at 142.31 MHz, needs 145.00 MHz`). Reading it to 2^-7 ticks
(7.8 ppm) fits one multiplier and gives the same wander within 0.1 UI, because the
integrator removes the rounding. Each engine's loop state grows by 138 bits (a 27-bit
rate filter per loop and one 30-bit duration filter), which adds 552 flip-flops to each
control copy and the same to the staging registers. One core_control instance out of
context (`make ooc UNIT=core_control_ooc FREQ=125`, seed 1) reached 155.88 MHz against
155.13 MHz before. The whole image was not synthesized again.

`make sim-short` (VJOBS=2) with the filtered engine ended with all 20 runs as expected,
among them nominal (44 passed), ref-ramp (43 passed) and the upset, outage, JC and RAM
runs of CI, every tributary bit-exact.

## Checks of the check

- The planted pair runs at the real tolerance. The control at +45 ppm over 1.0 s passes
  at 43.58 UI, and the same case with the unfiltered rate and duration fed forward in the
  model fails (`FAIL  planted wander within tolerance, whole  68.22 UI p-p`).
- A model that uses ki + 1 is caught by the comparison with the RTL.
- An engine copy with the duration filter shifted by 9 instead of 10, built through
  `WANDER_RTL`, is caught by the same comparison
  (`FAIL  rtlfault loop agrees with the RTL  49998 of 49998 updates compared, 49876 mismatches`).
- An engine copy that feeds the nominal rate to the product fails the loop unit test
  (`FAIL  every loop and copy equals the reference over 600 updates  16943 mismatching records`).
  The new check of the filtered inputs fails on the same copy only through its record
  comparison (1,760 mismatching records), because the duration still raises the target.
- `make lint` passed with the changed engine.

## Not run

- The bench does not run the receiver, the store crossing, the container multiplexer or
  the framer cycle by cycle. Their timing enters through the rules of
  `runs/2026-12-21-wander.md`.
- Short frames, one container's four tributaries together, and other oscillator and
  term_ref offsets were not run for wander.
- The 30 Hz bandwidth near the setpoint is an estimate from the gains, not a measured
  transfer function.
- The whole image, its synthesis, the netlist copy check and place and route were not
  run with the larger loop state.
