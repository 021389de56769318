# First routed images, and the floorplan of the I/O domains

All runs used nextpnr-ecp5 0.11.1 on the full image (`--85k --package CABGA756 --speed 8`),
the static placer, router1 and the sign-off clock figures of the specification. The
netlists came from `make synth` on the commits named in each table.

## The alarm flags and the domain resets

The first image that routed was a trial with each domain reset on a global network.
Its critical path report showed the cause of the low core and receiver figures: every
voter's disagreement flag was merged combinationally into one alarm register per group,
and the synthesized OR tree ran from a voter in one unit through the voters of others
across the die.

```
routing   4.97  6.05 Net trib[7].rate_cross.rate_sync.voter.err_..._D[1] (23,47) -> (104,81)
routing   4.09 10.95 Net trib[7].rate_cross.rate_sync.disagree (104,81) -> (53,41)
...
setup     0.00 15.30 Source alarm_core_reg.copy1.q_TRELLIS_FF_Q.M
```

Commit c7fa94d registers the flags of each domain in two triplicated stages before the
alarm and puts every domain reset on a global network through a DCCA. Run A is that
netlist on seed 1, run B on seed 2. Both routed in about 7 minutes, and placement took
about 25 minutes.

| Clock | Sign-off | Trial, seed 1 | A, seed 1 | B, seed 2 |
| --- | --- | --- | --- | --- |
| core | 96.67 MHz | 65.35 | 100.48 | 86.62 |
| rx_a | 152.28 MHz | 86.33 | 119.09 | 97.84 |
| rx_b | 152.28 MHz | 101.11 | 97.06 | 109.71 |
| tx | 157.27 MHz | 161.52 | 126.26 | 137.14 |
| reg | 50.25 MHz | 114.08 | 111.41 | 117.54 |
| term_ref | 75.57 MHz | 138.10 | 143.72 | 145.67 |

No hold violation was reported in either run. The picture
`2026-12-20-pnr-alarm-stages-placement.png` shows run A by unit: receivers red, stores
orange, tributary loops blue, containers green, framer and gearbox purple.

## What limits A and B

Core in B and A's near-critical core endpoints (9.2 to 9.95 ns of 10.34 ns) run
between the tributary loops, the container multiplexers and the stores, which sit far
apart. Two of these were shortened in the RTL (commits b4aadc6 and 97d2880): the loop
results are registered on arrival in the multiplexer, the wrap test is a register, and
the read enable no longer passes through the store's empty flag.

The receive and transmit clocks fail because their logic is pulled across the die. In
A, copies of one receiver register lie 80 tiles apart, and a LUT of the gearbox's control
voter sits 30 tiles from the gearbox, inside the bounding box of the copies' nets that
also reach the core-side synchronizers.

```
routing   6.43 Net trib[13].receiver.gate_count.copies[50] (25,91) -> (105,32)
routing   2.88 Net gear.control.voter.err_..._SD[6] (123,60) -> (93,32)
```

## Placement regions

| Run | Regions | Result |
| --- | --- | --- |
| C, HeAP | core copies bound in three squares side by side | wire length 1.77 M at placement, stopped |
| D, static | the same | wire length 1.76 M, stopped |
| S1, S2, static | core copies bound in three stacked slabs, 14 rows apart | wire length 1.07 M, estimates core 36 to 39 MHz, routing stopped with 247,000 overused wires |
| R1 to R4, static | rx_a, rx_b and tx cells constrained to regions at 60 % | no legal placement (all four) |
| Q1, Q3, Q4, static | the same at 40 % | no legal placement |
| F1, static | only the domain flip-flops constrained | no legal placement |
| H1, H2, HeAP | as Q | no analytical iteration after 20 minutes, stopped |

The analytical placers solve without the region constraints and then legalise each
constrained cell by a random search around its solved position, so the cells that the
solver left far outside their region never found a site. Without any region the same
netlists place and route (A, B).

## The crossing stages

Commits b4aadc6 and 97d2880 shortened the core paths above, and commit 514e213 publishes
the receivers' rate and the gearbox running level through one register per copy
(tmr_export), so that the voters of those registers no longer share nets with the
core-side synchronizers. Runs on that netlist without regions:

| Clock | Sign-off | seed 1 | seed 2 |
| --- | --- | --- | --- |
| core | 96.67 MHz | 106.26 | 98.81 |
| rx_a | 152.28 MHz | 102.98 | 112.74 |
| rx_b | 152.28 MHz | 101.60 | 112.50 |
| tx | 157.27 MHz | 169.18 | 116.02 |
| reg | 50.25 MHz | 104.67 | 114.82 |
| term_ref | 75.57 MHz | 149.32 | 142.49 |

Seed 1 placed in 12.6 minutes and routed in 8.9 minutes, and meets every clock but the
receivers'. The picture `2026-12-21-pnr-export-seed1-placement.png` shows it. On seed 1
every receive endpoint over its period lies in a rate meter (bit_count_gate 284 and
370, rate_latch 181, toggle_state 11) or in the first stage of the alarm flags (24 and
21). The meters sit beside the tributary loops on the right of the die, while the rest
of each receiver sits against its pads, so the bit counts and the meter's flags cross
the die in one rx cycle. On seed 2 the gearbox control voter again had a wide
multiplexer cell legalised 30 tiles from the gearbox.

```
(1, 'bit_count_gate') 132 cells  x 108 to 112   (the receiver's sampling logic at x 3 to 8)
routing 3.19 Net gear.control.voter.err_..._SD[6] (124,79) -> (92,43)
```

## Two further trials on seed 1

Two changes were tried after the release run and not kept. Each was placed and routed
once, on seed 1, without regions.

| Clock | Sign-off | 514e213 | Wide LUTs off | Meter inputs staged | Both |
| --- | --- | --- | --- | --- | --- |
| core | 96.67 MHz | 106.26 | 85.76 | 83.90 | 95.50 |
| rx_a | 152.28 MHz | 102.98 | 109.81 | 126.17 | 116.62 |
| rx_b | 152.28 MHz | 101.60 | 95.77 | 96.10 | 110.69 |
| tx | 157.27 MHz | 169.18 | 222.27 | 111.63 | 143.00 |

Synthesis without wide LUTs (`synth_ecp5 -nowidelut`, 62,540 LUT4 equivalent against
63,808) removes the PFUMX and L6MUX21 cells that the gearbox voter had legalised far
away, and tx rose to 222 MHz, but core fell. Passing the receiver's bit counts and the
meter's flags through two triplicated stages each left the receive endpoints in the
same meters (bit_count_gate 157 and 300 endpoints, rate_latch 120): the meter's own
counter and latch are spread between the receiver and the loop, not only its inputs.
The seed-to-seed spread of one netlist (core 96 to 106 MHz, tx 116 to 169 MHz in the
release run) is as large as either change, so a single seed does not show an
improvement, and neither change went into the image.

## Not checked

The routed crossing delays of these runs, and the bitstream.
