# Loop values in the short-frame runs, planted faults and coverage

Two planted faults survived every short-frame run. M011 gives each core_control
instance an outer server area of 28 positions instead of 36, so a core reset leaves 68
ticks as the last accepted outer duration instead of the nominal 85. M012 shifts the
feed-forward product right by 23 bits instead of 1, so F is zero and the tributary
loops run on their PI terms alone. The runs judged the tributaries bit for bit, and the
far end follows whatever JC it is sent, so neither fault cost a bit. The container loop
carries the wrong first count on as a shifted sigma-delta phase, and the tributary loops
of the short runs are clamped at the slot capacity, where the feed-forward term has no
effect.

The top-level testbench now recomputes every committed loop update. At the latch step
of each engine it takes the majority of the three input copies, and at the done step it
compares the voted record of every loop with a reference that follows the formulas of
the specification from its own reset state. A tributary record holds I, T, r, Cm and
frac, and a container record the last duration, r5, the resume flag, Cm and frac. The
reset state of the container loop was not stated before, so the specification now says
that a core reset sets the last accepted duration to its nominal value and clears I and
r of the tributary loops. The new short run negative-loop holds the tributary staging
registers of all three copies for 5 µs at a stale value with integral bit 23 flipped,
and it must fail on the tributary loop check.

```
pass  tributary loops follow the reference arithmetic  704 updates, 0 differ
pass  container loops follow the reference arithmetic  908 updates, 0 differ
FAIL  tributary loops follow the reference arithmetic  368 updates, 56 differ, first tributary 0 at 150.095 us: integral 8388608 target 2228224 Cm 34.0/8, expected 0 2228224 34.0/8
FAIL  container loops follow the reference arithmetic  908 updates, 908 differ, first loop 0 at 13.412 us: last 68 residue 0 Cm 27.1/8, expected 85 0 34.0/8
FAIL  tributary loops follow the reference arithmetic  1152 updates, 376 differ, first tributary 0 at 265.379 us: integral 0 target 1703936 Cm 26.0/8, expected -55296 1769656 27.0/8
```

The lines are from nominal on the clean tree, negative-loop, nominal with M011 planted
and reset-rx_a with M012 planted. Every other check of those runs passed.

M012 passes nominal with the new check. In every short run the stores hold about 400
words at 200 µs from start-up, and the spare of 0.246 words per update needs about
12 ms to drain them, so every tributary loop stays clamped at the slot capacity of
34 words and neither the feed-forward nor the PI term reaches T. Only a receive-domain
reset empties the stores of its tributaries in mid-run. In reset-rx_a the reset ends at
212.9 µs, and the first update that differs comes at 265.4 µs, once the refilled stores
are ready and the loops of tributaries 0 to 7 leave their hold.

The first sim-short run with the check failed reset-rx_b on a clean tree. The reference
was reset from bit 3 of the testbench's reset vector, which is rx_b and not core, so an
rx_b reset put the reference back to the nominal target while the loops ran on. The
reference now follows the core reset copies by name, and the run passes.

## Planted faults

The rows were run with `scripts/mutate.py run --check-jobs 1` on the tree of 32f3775
with the new check, one or two rows at a time, and M011 and M012 were run again after
the fix of the reference reset. M016 widens the reset input of host_xing to four bits. The register bus
still drives three, and every use takes bits 0 to 2, so the design is unchanged. It is
marked equivalent, and M019 was drawn in its file with seed 20261221.

| Row | Fault | Check | Before | After |
| --- | --- | --- | --- | --- |
| M011 | container loop reset target (core_control) | sim-short | survived | caught by the container loop check of nominal |
| M012 | feed-forward shift (trib_engine) | sim-short | survived | caught by the tributary loop check of reset-rx_a |
| M014 | end of an SPI transfer negated (spi_slave) | unit-test | not run | caught by regbus_tb |
| M015 | soft-reset timer started inactive (reg_file) | unit-test | not run | caught by regbus_tb |
| M016 | reset input widened (host_xing) | unit-test | not run | survived, equivalent |
| M017 | scrub interval timer held (ram_scrubber) | unit-test | not run | caught by monitor_tb |
| M018 | stretch bit of a flag cleared (flag_sync) | sim-short | not run | caught by the monitor readout of nominal |
| M019 | reset copy 1 in the event list (host_xing) | unit-test | not drawn | survived |

M019 makes the request register of host_xing reset asynchronously on copy 1 of the reg
reset while its condition still tests copy 0. The copies assert together in every test,
so no simulation sees a difference. Synthesis would stop on it, because read_slang
finds that the condition cannot be matched to any signal from the event list, but the
row is judged by unit-test, so it stays active as a miss.

M012 is also caught when unit-test judges it, because loop_tb runs engines with gates of
2^12 and 2^16 ticks, both of which take the mutated shift, and compares every record
with its own reference (3 checks failed, among them "every loop and copy equals the
reference over 600 updates" with 18,328 records differing). This was run with a copy of
the table in which only the check of M012 was changed. The rows keep sim-short.

## Coverage

`make coverage` on 32f3775, before the testbench change, gave 97.8 % (757 of 774 lines
that synthesis sees) and 97.4 % with simulation-only lines, against the target of 90 %,
so no stimulus was added. The tracefile checks rejected the truncated, zeroed and
design-free inputs.

| File | Lines hit | Percent |
| --- | --- | --- |
| rtl/reg/reg_file.sv | 15 of 20 | 75.0 % |
| rtl/common/xing_reset.sv | 10 of 12 | 83.3 % |
| rtl/clock/ref_monitor.sv | 36 of 39 | 92.3 % |
| rtl/monitor/ram_scrubber.sv | 31 of 32 | 96.9 % |
| rtl/reg/host_xing.sv | 34 of 35 | 97.1 % |
| rtl/core/trib_engine.sv | 96 of 98 | 98.0 % |

The two lines of trib_engine that are never reached are the saturating branches of its
25-bit clip.

## Clean tree

`make sim-short` passed all 21 runs with the final testbench, the 9 planted ones
included. The upset campaign (run upsets of `make sim-campaign` with its reference run)
flipped 3,768 of 3,768 registered copies, kept the link output identical over 320
blocks, and found all 4,704 tributary and 5,128 container loop updates equal to the
reference.

## Not run

The outage and RAM campaigns of `make sim-campaign` and the full-frame runs were not run
with the new check, and neither was `make mutants`, so M001 to M010 and M013 were not
planted again on this tree. The gate-level smoke test has no loop probes and skips the
check.

## Filtered feed-forward

The tributary engine now feeds forward the filtered measured rate times the filtered
measured duration and uses reduced gains within ±2 words of the setpoint (specification,
"Tributary loop"). The reference of the top-level testbench still used the raw rate and
duration and the full gains. On the tree with the new engine, `make sim-short` failed
reset-rx_a and reset-rx_b on the tributary loop check, and negative-loop was no longer
caught by the check it is meant for. Every other run passed, because their loops stay at
the slot capacity.

```
FAIL  tributary loops follow the reference arithmetic  1152 updates, 376 differ, first tributary 0 at 265.389 us: integral -51202 target 1750526 Cm 26.5/8, expected -55296 1769656 27.0/8
FAIL  no voter disagreement outside injected upsets  1 events, first at 150.121 us, 0 excused
pass  tributary loops follow the reference arithmetic  368 updates, 0 differ
```

The first line is reset-rx_a. An error of −27 words gives −51,202 with the gain window
(−25 × 2,048 − 2) and −55,296 without it. The other two lines are negative-loop. Its
forced bit sat at TRIB_RECORD_W − 2, which is now bit 25 of the rate filter, a field
that the comparison did not read, so the run failed only on the voter and alarm checks.

The reference was rewritten from the formulas of the specification. It keeps ρ in each
loop record and δ per engine, runs δ on every update whatever the hold, and forms F from
the filtered R and D. The comparison at the done step now covers every field of the
record, ρ included, and the engine's δ. The testbench and loop_tb keep two separate
implementations. The testbench divides with its own rounding towards minus infinity
instead of an arithmetic shift, and it shares no code with loop_tb. negative-loop flips
integral bit 23 of loop 0 again, at its new offset below the rate filter.

| Run | Before | After |
| --- | --- | --- |
| nominal | 46 passed, 704 and 908 updates equal | 46 passed, 704 and 908 updates equal, 0 duration filters differ |
| reset-rx_a | 38 passed, 1 failed, 376 of 1,152 tributary updates differ | 39 passed, 1,152 updates equal |
| reset-rx_b | 38 passed, 1 failed, 376 of 1,152 tributary updates differ | 39 passed, 1,152 updates equal |
| reset-core | 39 passed, 1,104 tributary updates equal | 39 passed, 1,104 updates equal |
| negative-loop | not caught by the loop check (35 passed, 2 failed) | caught, 56 of 368 updates differ (34 passed, 3 failed) |
| every run of `make sim-short` | 18 of 21 as expected | 21 of 21 as expected |

`make sim-short` stops at the first failed run, so the runs that it had not started on
the old testbench were run with the same binary through `tb/run.sh` and their own
arguments.

### Planted faults

M012 named the line of the old feed-forward shift, which is gone, so the row is retired
and M020 was drawn in trib_engine.sv. M019 does not build, because read_slang rejects
a reset condition that is not in the event list, so it is retired as well. The first
draw in host_xing.sv (M021) changes the condition of the same register, and read_slang
rejects it with the same error, so it is retired without a run and M022 was drawn.
Every draw used seed 20261221 and `--files` with the one file. The rows were run with
`scripts/mutate.py run --check-jobs 1`, one row at a time.

| Row | Fault | Check | Result |
| --- | --- | --- | --- |
| M011 | container loop reset target (core_control) | sim-short | caught by the container loop check of nominal |
| M012 | feed-forward shift (trib_engine) | sim-short | retired, line gone |
| M019 | reset copy 1 in the event list (host_xing) | unit-test | retired, does not build |
| M020 | pass of copy k taken as k − 1 (trib_engine) | sim-short | caught by the voter disagreement and alarm checks of nominal |
| M021 | reset condition on copy 1 (host_xing) | unit-test | retired, does not build |
| M022 | request synchronizer widened to 2 bits (host_xing) | unit-test | caught by regbus_tb |

```
M011 rtl/core/core_control.sv:37 const_inc -> sim-short: killed (539 s)
FAIL  container loops follow the reference arithmetic  908 updates, 908 differ, first loop 0 at 13.412 us: last 68 residue 0 Cm 27.1/8, expected 85 0 34.0/8
M020 rtl/core/trib_engine.sv:112 arith_add -> sim-short: killed (535 s)
FAIL  no voter disagreement outside injected upsets  44 events, first at 12.543 us, 0 excused
pass  tributary loops follow the reference arithmetic  704 updates, 0 differ, 0 duration filters differ
M022 rtl/reg/host_xing.sv:114 const_inc -> unit-test: killed (730 s)
FAIL  no voter flags  36791, expected 0
```

The line of M011 has moved from 39 to 37, and the script found it by its text. M020
moves the staging write of each copy to the pass of the copy before it. Copies 0 and 2
still write the same values, from snapshots 2 and 0, and copy 1 never writes its
staging, so the vote keeps every committed record right and the loop check passes. The
stale copy 1 is seen by the voter disagreement check instead. M022 widens the request
synchronizer of host_xing to two bits on a three-bit input. The input is extended with
zeros, so copy 2 of the synchronizer always sees 0 and its voter flags while a request
is up.

### Not run

The message of the first tributary miss was corrected after the clean sim-short run,
and only negative-loop was run again with it. The comparison of ρ was also run once on a
copy of the testbench whose forced bit stays at the old offset, bit 25 of the rate
filter. Both runs failed on the tributary loop check as intended.

```
FAIL  tributary loops follow the reference arithmetic  368 updates, 56 differ, 0 duration filters differ, first tributary 0 at 150.105 us: rate filter 0 integral 8388608 target 2228224 Cm 34.0/8, expected 0 0 2228224 34.0/8
FAIL  tributary loops follow the reference arithmetic  368 updates, 56 differ, 0 duration filters differ, first tributary 0 at 150.105 us: rate filter 33554432 integral 0 target 2228224 Cm 34.0/8, expected 0 0 2228224 34.0/8
```

The campaigns of `make sim-campaign`, the full-frame runs and `make mutants` were not run
with the new reference. The comparison of δ has not been seen to fail on a planted value
of its own.
