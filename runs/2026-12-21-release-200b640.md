# Release run of commit 200b640, first results

`make release PNR_THREADS=3` was started in a clean clone of commit 200b640, which
registers the store's decoded write pointer before the fill subtraction, the worst core
path of seeds 1 and 4 of the 4f86b63 release. This record was written while the run was
still going, from the steps that had ended. ci passed (11 of 11), and sim-full,
fourstate, gate-smoke, wander and mutants-all passed.

| Clock | Sign-off | 4f86b63 seed 1 | 200b640 seed 1 | 4f86b63 seed 3 | 200b640 seed 3 |
| --- | --- | --- | --- | --- | --- |
| core | 96.67 MHz | 95.65 | 75.50 | 79.62 | 84.93 |
| rx_a | 152.28 MHz | 156.91 | 150.47 | 157.16 | 130.33 |
| rx_b | 152.28 MHz | 162.84 | 147.10 | 150.56 | 91.85 |
| tx | 157.27 MHz | 187.27 | 177.94 | 168.52 | 112.71 |

The fill path is gone from the worst paths, and both seeds now fail core on the store
read request, as seeds 2 and 3 of 4f86b63 did:

```
seed 1 core  control1.walker[0] index copy (88,60) -> cont[0].mux go (76,59) -> 4.16 ns
             -> trib[2].store read request (30,15) -> 2.50 ns -> read_pointer copy (38,51)     13.25 ns
seed 3 core  control0.walker[1] index copy (47,38) -> cont[1].mux go (38,39) -> 2.55 ns
             -> trib[5].store read request (19,8) -> 3.21 ns -> read_counter copy (40,52)     11.78 ns
```

A multiplexer decides a store read from a walker's state in the same cycle as the store's
read pointers take it, and the placer puts the multiplexer and the store 20 to 45 tiles
apart. The request needs a register stage with one more cycle in the multiplexer's
expected read latency, which has not been made.

The coverage step failed in its upsets run: the image now has 3,924 triplicated copies,
and at one upset every 0.5 µs from 200 µs the last 12 did not fit in the run's 2,200 µs
(`FAIL every planned upset applied 3924 planned, 3912 applied`). sim-campaign runs the
same arguments and will fail the same way. Commit eb74058 lengthens the reference and
upset runs to 2,600 µs, and the two runs of `make sim-campaign` on the RTL of 200b640 then
gave

```
pass  link output identical to the reference run  379 of 379 blocks compared, 0 differ, first at -0.001 us
pass  every planned upset applied  3924 planned, 3924 applied, 0 lost, 2770 flags seen
```

Seed 4 ended later with core 79.47, rx_a 163.05, rx_b 159.57, tx 88.00, reg 96.45 and
term_ref 117.26 MHz and no hold violation. Its core and tx limits are copies of the
gearbox pointers that the legaliser put 60 tiles from their voters:

```
seed 4 tx    gear.read_pointer copy (64,28) -> 5.04 ns -> voter (123,83) -> 5.26 ns -> copy         11.36 ns
seed 4 core  gear.write_pointer copy (54,33) -> 4.77 ns -> voter (121,77) -> 4.64 ns -> lane_store  12.58 ns
```

Seed 2, sim-campaign, coverage, the seed check, the bitstream and the crossing check had
not ended when this record was written.
