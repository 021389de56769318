# Timing closure after release 1.2

Release 1.2 (the release run of 2980653) met every clock on seed 4 only. Its worst paths
were store write-side copies 20 to 36 tiles from their voter, a store's read pointer
through its empty compare into a multiplexer's request, and the framer's control votes
through the multiplexers' ready terms back into the framer's word. Three rounds of
changes were placed and routed on seeds 1 to 4 with `make pnr-seed-N PNR_THREADS=3` in the
working tree, without regions. Achieved MHz after routing, hold clean on every run.

| Round | Seed | core | rx_a | rx_b | tx | reg | term_ref |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off | | 96.67 | 152.28 | 152.28 | 157.27 | 50.25 | 75.57 |
| A | 1 | 93.57 | 150.88 | 159.06 | 188.54 | 104.10 | 115.47 |
| A | 2 | 87.38 | 170.56 | 157.93 | 193.76 | 96.68 | 123.85 |
| A | 3 | 102.02 | 148.24 | 165.86 | 181.85 | 97.73 | 110.34 |
| A | 4 | 101.54 | 154.30 | 182.32 | 195.69 | 107.85 | 116.27 |
| B | 1 | 96.31 | 159.59 | 169.23 | 186.74 | 101.75 | 123.78 |
| B | 2 | 104.84 | 163.75 | 156.18 | 194.02 | 100.50 | 126.07 |
| B | 3 | 98.01 | 145.58 | 142.51 | 179.12 | 81.91 | 105.92 |
| B | 4 | 101.54 | 160.26 | 177.84 | 203.25 | 101.31 | 115.81 |
| C | 1 | 100.15 | 160.00 | 172.59 | 197.90 | 98.91 | 116.43 |
| C | 2 | 98.35 | 139.94 | 138.75 | 195.89 | 86.85 | 123.78 |
| C | 3 | 99.26 | 152.35 | 169.43 | 204.75 | 99.30 | 128.72 |
| C | 4 | 101.55 | 171.20 | 182.28 | 206.10 | 88.66 | 106.61 |

## Round A

Each store pointer copy passes a register of its own domain (tmr_export) before the far
synchronizer, the framer registers the control fields that it reads once per copy at its
input, and err_collect registers its own disagreement flag. The framer voters left the
voter-distance report (they now read the stage beside them, where the control copies lay
up to 99 tiles away), but the core paths moved to the store's empty compare:

```
seed 2 core  trib[1].store.read_pointer copy0 (14,3) -> voter -> 11-bit empty compare
             -> trib[0] read logic (40,16) -> cont[0].mux request (42,45) -> request_reg (42,19)   11.44 ns
seed 1 rx_a  trib[1].store.write_counter copy0 (50,18) -> voter (35,7) -> +1 -> copy0               6.63 ns
```

## Round B

The store registers its empty flag for the multiplexers (triplicated, one core cycle
late), and xing_reset registers the crossing-state levels before the far synchronizers.
Seeds 2 and 4 met every clock. The committed seed missed core by 0.039 ns, on the
framer's flags through a LUT at cont[0]'s multiplexer (46,53) and back to the framer's word
(90,53). The rx misses of seed 3 were again write-counter copies far from their voter. All
eight copy-0 flip-flops of the tile at (34,16) hung on the clear net of their crossing
(47 sinks from (16,3) to (40,9)). That net also reset the pointer stage that sits towards
core.

## Round C

The pointer stages take the domain reset instead of the crossing clear. The multiplexer
holds its head word at zero while not ready, so the framer takes the word without the
ready flag. Seeds 1, 3 and 4 meet every clock, so the committed seed and two others pass.
Seed 3 passes rx_a by 0.002 ns. Seed 2 misses both rx clocks on store write-side copies that
are still placed 15 to 35 tiles from their voter (trib[0] write counter, copy 0 at (33,28)
and copy 1 at (48,27)), although every net of those flip-flops is now local to the store.
That spread is the remaining weakness of the rx clocks and is not understood.

`make crossings RUN=build/pnr-1` on round C: 225 crossings, each within its bound,
the reclocked and bypassed synchronizers rejected.

The new framer check (a container that is not ready offers a non-zero word) was run once
on a copy of the RTL with the multiplexer's reset clear of the head word removed. Run
reset-core then stopped on "outer_framer: container 0 offers a word while not ready" at
212.9 µs.

![seed 1, round C](2026-12-22-closure-seed1-placement.png)

Seed 1 of round C, each tile coloured by the unit with the most cells in it.

## Not checked

The rounds ran in a working tree, not a clean checkout; the release run records the
committed netlist.
