# Timing fixes after 344531a

Seeds 1 and 2 of 344531a missed core, rx_a, rx_b and tx (`2026-12-21-pnr-control.md`).
Each fix below follows a path that nextpnr reported as the worst of its clock, and each
trial is `make pnr` with the static placer and router1 on three threads.

## Datapath registers (86b46ba)

The framer registers the gearbox ready copies beside its pop logic, a multiplexer gives
a pop's reservation back a cycle late, the gearbox classifies a syndrome in two tx
stages, and the store's unused dropped-word counter (whose voter flag was the worst rx
path) is gone. Synthesis fell from 73,760 to 72,046 LUT4 equivalent.

| Clock | Sign-off | 344531a seed 1 | 86b46ba seed 1 | 86b46ba seed 2 | 86b46ba seed 1, rx and tx domains bound |
| --- | --- | --- | --- | --- | --- |
| core | 96.67 MHz | 91.37 | 95.01 | 95.90 | 84.25 |
| rx_a | 152.28 MHz | 121.64 | 124.25 | 122.29 | 110.42 |
| rx_b | 152.28 MHz | 113.56 | 130.91 | 129.52 | 129.08 |
| tx | 157.27 MHz | 138.43 | 153.52 | 189.93 | 158.35 |
| reg | 50.25 MHz | 95.92 | 102.92 | 111.16 | 102.86 |
| term_ref | 75.57 MHz | 118.78 | 138.77 | 134.21 | 122.70 |

No hold violation was reported. The worst paths that remained:

```
seed 1 core  monitor.sweep_reg copy (84,42) -> voter (45,42) -> live_ram waddr (94,38) -> scrubber clash   10.52 ns
seed 1 tx    gear.control copy (123,87) -> voter err L6MUX21 (109,66) -> (122,88)                           6.51 ns
seed 1 rx_a  receiver.los_state copy (5,4) -> voter err L6MUX21 (26,35) -> (5,5) -> rxa_collect             8.05 ns
seed 1 rx_b  rxb_collect stage err (9,65) -> alarm_rxb_reg err (24,75) -> rxb_flags stretch (39,59)         7.64 ns
seed 2 core  time_base voter (87,42) -> rate_cross gate compare (14,51) -> rate_reg (39,73) -> valid_reg    10.43 ns
seed 2 rx_b  receiver.los_state copy (7,83) -> voter err L6MUX21 (27,68) -> (7,89)                          7.72 ns
```

The bound run used the floorplan script's domain mode, which now binds each flip-flop
together with the LUT that feeds it. It placed and routed, which the earlier mode that
bound lone flip-flops did not (the annealer stopped on an assertion), and the pre-route
check found every bound cell in its region. Binding the whole rx domain filled a box of
33 columns beside each bank, the store read sides were pushed away from their block
RAMs, and core fell to 84.25 MHz.

![seed 1](2026-12-21-pnr-86b46ba-seed1-placement.png)

![seed 1 with the rx and tx domains bound](2026-12-21-pnr-86b46ba-seed1-domains-placement.png)

## Wide LUTs

Four of the six paths above, and the store decode path of the bound run, pass a PFUMX or
L6MUX21 cell of a voter's disagreement tree that the legaliser placed 20 to 40 tiles from
the registers on both sides of it. Those cells need whole slices and so find no site in
the packed area around their voter. Commits 75b490d and ce6e796 also register the
monitor's trailing indices beside its RAM ports, each flag before its stretch, and the
rate gate boundary once beside local time. After the filtered loop feed-forward and the
monitor fixes were merged (160e85a), the netlist with wide LUTs no longer fitted:

| Netlist of 160e85a | LUT4 equivalent | TRELLIS_COMB after packing | HPWL after legalisation, seed 2 |
| --- | --- | --- | --- |
| with wide LUTs | 79,763 | 83,393 of 83,640 (99.7 %) | 1.45 M, stopped |
| `synth_ecp5 -nowidelut` | 76,473 | 80,103 (95.8 %) | 0.75 M |

Seeds 1 and 2 of the netlist without wide LUTs placed and routed in about 45 minutes
each. Neither met core, and the two core paths that failed were fixed in 5cf6d49 and
751819a.

| Clock | Sign-off | 160e85a seed 1 | 160e85a seed 2 |
| --- | --- | --- | --- |
| core | 96.67 MHz | 77.07 | 79.52 |
| rx_a | 152.28 MHz | 139.10 | 154.80 |
| rx_b | 152.28 MHz | 143.08 | 116.21 |
| tx | 157.27 MHz | 193.46 | 154.94 |
| reg | 50.25 MHz | 83.91 | 88.77 |
| term_ref | 75.57 MHz | 89.25 | 91.56 |

```
seed 1 core  monitor trace source pick, a chain of 19 LUTs from the pending flags to the pick register
seed 2 core  local time, the Gray to binary decode of 20 bits in one core cycle
```

5cf6d49 picks the trace source in two registered steps and classifies the store's SEC
and DED flags from a registered syndrome, and 751819a converts local time in two
registered halves and registers the receivers' and stores' write flags beside their
voters. The next runs are in `2026-12-21-pnr-1c6ab41.md`.
