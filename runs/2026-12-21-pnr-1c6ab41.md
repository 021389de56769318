# Place and route of 1c6ab41, with and without bound receivers

The netlist of commit 1c6ab41 is the first whole image mapped without wide LUTs after
the local time, write flag and trace fixes of 751819a and 5cf6d49. It holds 76,154 LUT4
equivalent and 50,920 flip-flops, and after packing 79,784 TRELLIS_COMB cells of 83,640
(95 %). Seeds 1 and 2 ran with the default options (`make pnr`, static placer, router1,
three threads), and seed 1 once more with the receivers bound against the left I/O
(`PNR_FLOORPLAN=1`, `CORVINA_DOMAIN_MATCH='^trib\[[0-9]+\]\.receiver\.|^gear\.'`). Each
took about 40 minutes, the three side by side.

| Clock | Sign-off | seed 1 | seed 2 | seed 1, receivers bound |
| --- | --- | --- | --- | --- |
| core | 96.67 MHz | 86.76 | 94.63 | 90.60 |
| rx_a | 152.28 MHz | 139.72 | 170.44 | 121.14 |
| rx_b | 152.28 MHz | 133.05 | 156.94 | 129.90 |
| tx | 157.27 MHz | 203.21 | 189.86 | 185.74 |
| reg | 50.25 MHz | 99.99 | 102.06 | 103.26 |
| term_ref | 75.57 MHz | 125.02 | 123.95 | 118.69 |

No hold violation was reported. Seed 2 met every clock except core, by 0.22 ns. The
worst paths of the three runs:

```
seed 2 core  trib[9].store.write_sync voter (7,55) -> gray decode and fill subtraction (6,51)
             -> cont[2].engine.copy[0].snapshot_reg (16,35)                                  10.57 ns
seed 1 core  timing.ref_sync voter (69,14) -> 4.57 ns route -> timing.detector_state (120,60)  11.53 ns
bound  core  trib[4].store.write_sync voter (20,6) -> fill (20,14) -> cont[1] snapshot         11.04 ns
seed 1 rx_a  trib[4].store.write_counter copy (30,20) -> voter (10,9) -> pointer_ahead copy (28,20)  7.16 ns
bound  rx_a  trib[5].store.write_counter copy (50,6) -> voter (7,17) -> next (14,31) -> copy    8.26 ns
```

Two of the three core paths decode the store fill in the same cycle as the engine
snapshot that takes it, and the third carries the synchronized reference count across
the die from its pad to the phase detector. Both were registered once more in the next
commit. Every failing rx path is a triplicated write counter of a store whose copy the
legaliser put 20 to 40 tiles from its voter, in a device 95 % full.

The bound run placed and routed, and the pre-route check found every bound cell in its
region (2,104 cells of each receive domain and 1,177 of the gearbox). It holds 6,702 of
the 6,783 receiver cells in the 12 columns beside the pads, against 5,460 in seed 1 and
3,632 in seed 2 without binding. The store write sides were pushed further from their
voters, and rx_a fell from 139.72 to 121.14 MHz on the same seed. The image therefore
stays placed without the floorplan script by default.

![seed 2](2026-12-21-pnr-1c6ab41-seed2-placement.png)

![seed 1 with the receivers bound](2026-12-21-pnr-1c6ab41-seed1-bound-placement.png)

## Receivers and store write sides bound, netlist of 65f8deb

A third binding bound the rx-domain cells of the stores with the receivers
(`CORVINA_DOMAIN_MATCH='^trib\[[0-9]+\]\.(receiver|store)\.|^gear\.'`), so that each
store's write counter and its voter lie in one box with the receiver that feeds them. The
boxes grew to 32 columns (2 to 33) to hold 3,720 cells each, and 3,672 units were bound in
each receive domain. The pre-route check passed (4,936 cells in each receive box). The
router needed 100 minutes against about 20 without binding and left:

| Clock | Sign-off | 65f8deb seed 1, release run, unbound | 65f8deb seed 1, receivers and stores bound |
| --- | --- | --- | --- |
| core | 96.67 MHz | 93.36 | 79.30 |
| rx_a | 152.28 MHz | 159.62 | 127.03 |
| rx_b | 152.28 MHz | 156.05 | 148.30 |
| tx | 157.27 MHz | 141.42 | 177.09 |

```
bound core  control2.walker[2] index copy (63,68) -> cont[2].mux go (60,71) -> 3.17 ns -> trib[10].store.read_counter (8,48)
            -> 3.60 ns -> trib[10].store.read_pointer copy (37,90)                                        12.61 ns
bound rx_a  trib[1].receiver.los_state copy (16,7) -> voter (15,14) -> quiet count -> copy (15,14)          7.87 ns
```

The store read sides, which are core logic, followed their write sides to the left edge
and away from the multiplexers that request their words, and the receivers were spread
over the wider box. Of the three bindings none kept both the receive clocks and core,
so the target of receivers against the left I/O is missed on this structure.

![seed 1 with receivers and stores bound](2026-12-21-pnr-65f8deb-seed1-bound-stores-placement.png)

Seeds 3 and 4 were not run on the netlist of 1c6ab41.
