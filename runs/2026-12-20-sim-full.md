# Full-frame top-level run, 10.5 ms

`make sim-full` ran the top-level testbench with full frames (outer 1,520 words,
container 400 words) for 10.5 ms of simulated time, seed 3, in Verilator 5.046 at
26.9 simulated µs per second (392 s). The RTL was that of commit 3390ca4 before the
gearbox storage moved from distributed RAM to flip-flops, which does not change its
behaviour at the ports.

Tributaries 0 and 1 were held at +100 and −100 ppm, the others started within
±95 ppm and drifted. The oscillator ran at −16.99 ppm and term_ref at +7.13 ppm.

| Result | Figure |
| --- | --- |
| Checks | 29 passed, 0 failed |
| Bits compared per tributary | 1,567,305 to 1,567,529, every one exact |
| Gaps, missing and dropped bits | 0 |
| Voter disagreements | 0 |
| Link | framed at 61.0 µs, no loss, no JC, parity or stuff error |
| Transmit timing | forwarded clock at +8.01 ppm over the last 100 µs against term_ref at +7.13 ppm |
| Domain resets after start-up | 0 |

Store fill and received Cm from 6.0 ms to 10.5 ms (8,999 fill and 225 JC samples):

| Tributary | Fill min | Fill mean | Fill max | Cm min | Cm mean | Cm max |
| --- | --- | --- | --- | --- | --- | --- |
| 0 (+100 ppm) | 46 | 48.93 | 52 | 93 | 93.760 | 95 |
| 1 (−100 ppm) | 46 | 49.21 | 52 | 93 | 93.742 | 95 |
| 2 | 46 | 49.41 | 52 | 93 | 93.747 | 95 |
| 3 | 46 | 49.67 | 53 | 93 | 93.747 | 95 |
| 4 | 46 | 48.97 | 52 | 93 | 93.756 | 95 |
| 5 | 46 | 49.21 | 52 | 93 | 93.756 | 95 |
| 6 | 46 | 49.46 | 53 | 93 | 93.751 | 95 |
| 7 | 47 | 49.68 | 53 | 93 | 93.756 | 95 |
| 8 | 46 | 48.97 | 52 | 93 | 93.756 | 95 |
| 9 | 46 | 49.21 | 52 | 93 | 93.747 | 95 |
| 10 | 47 | 49.46 | 52 | 93 | 93.751 | 95 |
| 11 | 47 | 49.69 | 53 | 93 | 93.751 | 95 |
| 12 | 46 | 48.95 | 52 | 93 | 93.756 | 95 |
| 13 | 46 | 49.19 | 52 | 93 | 93.742 | 95 |
| 14 | 46 | 49.46 | 52 | 93 | 93.751 | 95 |
| 15 | 47 | 49.64 | 53 | 93 | 93.756 | 95 |

Before this run the loops waited for the first rate gate (437 µs) with Cm at 0, and
every store overflowed once after start-up, losing 36,352 bits per tributary. The
loops now start on the nominal rate, and the store overflow is gone.

Not obtained: the desynchronizer model runs at an assumed 10 Hz bandwidth and needs
about 0.4 s to settle, so this 10.5 ms run reports no wander statistics.

## Repeated on the release run of commit 514e213

The release run repeated the same command in a clean clone of commit 514e213, which has
the registered alarm stages, the global resets, the multiplexer and crossing changes
and the RAM error checks. It took 427.5 s (24.6 µs per second) under the load of the
release's other steps.

| Result | Figure |
| --- | --- |
| Checks | 32 passed, 0 failed (the RAM flag and alarm checks are new) |
| Bits compared per tributary | 1,567,305 to 1,567,625, every one exact |
| Link | framed at 61.0 µs, no loss |
| Transmit timing | forwarded clock at +8.01 ppm against term_ref at +7.13 ppm |
| Fill, 6.0 to 10.5 ms | 46 to 53 words, means 48.93 to 49.69 |
| Received Cm | 93 to 95, means 93.742 to 93.760 |
| RAM error flags, alarm output | none |
