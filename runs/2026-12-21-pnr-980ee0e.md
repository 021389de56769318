# Place and route of 980ee0e, the image with held loop records

Commit 980ee0e holds the loop records between updates and registers the store read
request (design review TC-1 and TC-2). The runs below used the netlist synthesized from
its tree just before trib_loop_copy and cont_loop_copy were merged into loop_copy, and
the merged tree synthesizes to the same cell counts: 65,534 LUT4 equivalent (76,982 for
200b640), 52,284 flip-flops, 56 DP16KD and 13 MULT18X18D. After packing the image holds
69,164 TRELLIS_COMB cells of 83,640 (82 %, 95 % before).

Seeds 1 and 2 ran with the default options (`make pnr`, static placer, router1, three
threads). Seed 1 ran twice more with the floorplan script: once with the receivers and
the gearbox bound against their I/O (`PNR_FLOORPLAN=1`,
`CORVINA_DOMAIN_MATCH='^trib\[[0-9]+\]\.receiver\.|^gear\.'`), and once with the same
binding and the three core_control instances in their squares as well
(`CORVINA_CONTROL_REGIONS=1`, `CORVINA_CONTROL_DENSITY=0.8`). The four ran side by side.

| Clock | Sign-off | seed 1 | seed 2 | seed 1, receivers bound |
| --- | --- | --- | --- | --- |
| core | 96.67 MHz | 91.59 | 88.67 | 88.44 |
| rx_a | 152.28 MHz | 172.41 | 177.21 | 121.09 |
| rx_b | 152.28 MHz | 159.87 | 146.91 | 142.92 |
| tx | 157.27 MHz | 175.65 | 192.05 | 186.01 |
| reg | 50.25 MHz | 97.45 | 106.20 | 106.85 |
| term_ref | 75.57 MHz | 115.38 | 120.57 | 130.80 |

No hold violation was reported. Seed 1 misses only core. The store read request, the
worst core path of seeds 2 and 3 of the 4f86b63 release, is not the worst path on any of
the three. The worst paths:

```
seed 1 core   timing.loop_state voter err tree (111,2) -> timing.tmr_err (71,23)
              -> unit_collect.first_stage (37,24)                                     10.92 ns
seed 2 core   control2.framer.flags_reg (107,80) -> framer.flags_vote -> cont[0].mux ready
              (113,63) -> framer pop (46,63) -> cont[3].mux.popped_reg and framer.raw_q  11.28 ns
bound  core   control1.framer.flags_reg (117,91) -> framer pop via cont[0] ready (46,68)
              -> cont[0].mux load -> read_reg (42,23)                                   11.31 ns
seed 2 rx_b   trib[11].receiver votes (3,76) -> phase logic -> 3.17 ns route
              -> slip_toggles copy (64,81)                                               6.81 ns
bound  rx_a   trib[1].store.write_counter copy (45,6) -> voter (4,11) -> pointer_ahead
              (3,5) -> copy (30,21)                                                      8.26 ns
```

The first is the transmit timing unit's disagreement flag, an unregistered OR of its
voter flags that crosses the die to the alarm's first stage. The second and third are
the framer's pop, which waited for the container's ready flag and so ran from the
framer's strobe vote to the multiplexer and back within one cycle. The slip toggles
took their next state from the phase logic, and the placer drew them towards their
core synchronizers. The fourth cause is the one the bound receivers met before: the
store write counter copies are placed away from their voter.

![placement of seed 1](2026-12-21-pnr-980ee0e-seed1-placement.png)

## Fixes for the next netlist

The transmit timing flag is registered beside its voters. The framer's pop request
leaves out the ready flag, which the multiplexer already applies to it. The slip toggles
flip on the registered wrap flags, so only a voter and one LUT lie in front of the wire
towards core.

## Control regions, fourth attempt

With the static placer the control run solved its placement and then sat in strict
legalisation of 79,051 cells until it was stopped after 57 minutes, as the first attempt
on 00a6a48 did
(`runs/2026-12-21-pnr-control.md`). Freeing 11,448 LUT4 equivalent did not change that
result, so the regions stay out of the image.
