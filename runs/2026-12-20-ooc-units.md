# Out-of-context timing of the main units

Each unit was synthesized alone with the project flow (`make ooc UNIT=<module> FREQ=<MHz>`,
seed 1, `--placer static`) and routed by nextpnr-ecp5 with `--out-of-context` against a
clock one third faster than its own. The core clock is signed off at 96.67 MHz, the
shortest stepped period with jitter, so the core target of 125 MHz is 29 % above it.
The receiver target of 200 MHz is 31 % above its 152.28 MHz sign-off figure.

| Unit | Clock in the image | Target | Achieved | Setup slack | Hold | LUT/COMB | FF | Other |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| trib_rx | rx, 150 MHz | 200 MHz | 203.87 MHz | 0.095 ns | met | 480 | 328 | |
| trib_loop | core, 93.75 MHz | 125 MHz | 155.86 MHz | 1.584 ns | met | 1,855 | 1,335 | 3 MULT18X18D |
| cont_loop | core | 125 MHz | 184.06 MHz | 2.567 ns | met | 460 | 349 | 1 MULT18X18D |
| container_mux | core | 125 MHz | 137.80 MHz | 0.743 ns | met | 1,725 | 806 | 10 DPR16X4 |
| outer_framer | core | 125 MHz | 150.67 MHz | 1.363 ns | met | 1,591 | 1,089 | |

Report lines:

```
Info: Max frequency for clock 'clk': 203.87 MHz (PASS at 200.00 MHz)    trib_rx
Info: Max frequency for clock 'clk': 155.86 MHz (PASS at 125.00 MHz)    trib_loop
Info: Max frequency for clock 'clk': 137.80 MHz (PASS at 125.00 MHz)    container_mux
```

The receiver has the least margin, 2 % over its out-of-context target, and is the
unit to watch in the full image. The plan's triplicated control block does not exist
as one unit, because every register is triplicated where it lives, so there is no
separate out-of-context figure for it. The two-clock units (trib_store, gearbox) were
timed by their own scratch scripts during design and not by this target, which takes
one clock.

## After the changes for the routed image

The multiplexer and the receiver were timed again on commit 514e213, with the same
target and seed.

| Unit | Target | Before | After | Change in the unit |
| --- | --- | --- | --- | --- |
| container_mux | 125 MHz | 137.80 MHz | 125.27 MHz | loop results registered on arrival, wrap test in a register, read enable without the empty flag |
| trib_rx | 200 MHz | 203.87 MHz | 207.08 MHz | rate and toggle published through one register per copy |

The multiplexer lost margin because the wrap register's next value now follows the
accumulator's adder, a path inside the unit, in exchange for the read enable and the
JC encode, which in the image ran across the die. It still meets its target.
