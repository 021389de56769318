# Regions on the release 1.1 netlist

The netlist of commit 980b8ef (65,567 LUT4 equivalent, 82 % of the TRELLIS_COMB cells
after packing) meets every clock unbound on seeds 1, 3 and 4
(`runs/2026-12-21-release-980b8ef.md`). The region attempts of release 1.0 failed on a
netlist 11,415 LUT4 equivalent larger, whose loop records were voted in all three
control blocks. These runs repeat them on the release netlist, seed 1, three threads
each, side by side with one another and with the end of the release run.

| Run | Options | Result |
| --- | --- | --- |
| Control squares, static placer | `PNR_FLOORPLAN=1 CORVINA_CONTROL_REGIONS=1`, receivers and gearbox bound | Strict legalisation of 79,092 cells had not finished after 43 minutes. Stopped. |
| Control squares, HeAP | the same with `PNR_PLACER=heap` | "Unable to find legal placement for cell '$nextpnr_CCU2C_1012$CCU2_COMB0'", a carry cell of a control block |
| Receivers and gearbox bound | `PNR_FLOORPLAN=1 CORVINA_DOMAIN_MATCH='^trib\[[0-9]+\]\.receiver\.\|^gear\.'` | Placed and routed with every bound cell in its region: core 87.90, rx_a 126.45, rx_b 176.21, tx 183.96, reg 105.81, term_ref 118.86 MHz |

The squares are 33 by 33 tiles at the default density of 0.6, and every flip-flop of a
control block is bound in its square with the LUT that feeds it, three to a tile on
average. Two further runs tested two readings of the HeAP failure, both with the
receivers unbound (`CORVINA_DOMAINS=`):

| Run | Change | Result |
| --- | --- | --- |
| Control logic free, static and HeAP | `CORVINA_CONTROL_LOGIC=free`: only the flip-flops and their paired LUTs held in the squares | Static: strict legalisation of 82,491 cells unfinished after 56 minutes, stopped. HeAP: the same carry cell without a legal site. |
| Chain flip-flops left free, static and HeAP | constraints/floorplan.py binds only lone flip-flops and flip-flop and LUT pairs, and leaves the 4 or 5 flip-flops per block that the packer tied to a carry chain to the placer inside the square | Static: strict legalisation of 82,491 cells unfinished after 38 minutes, stopped. HeAP: the same carry cell, `$nextpnr_CCU2C_1012`, without a legal site. |

With the logic free the carry cell still found no site, so the chains were not crowded
out of the squares by the bound pairs. The second reading was that a chain whose
flip-flops were bound one by one at tiles far apart could not be laid in one run of
slices, and floorplan.py now leaves such flip-flops unbound, but HeAP failed on the same
cell. The failure belongs to one carry chain, which these runs did not identify. The
next step is to map `$nextpnr_CCU2C_1012` to its nets in a packed netlist
(`--pack-only --write`) and compare the chain's length and membership with the 33
columns of a square.

The bound receivers cost the same clocks as on 1c6ab41 and 980ee0e. Unbound, seed 1
reaches rx_a 172.83 and core 102.26 MHz; bound, the store write counter copies lie away
from their voter (`trib[0].store.write_counter.copy1` at (36,28), its voter near (17,6)),
7.91 ns against 6.57, and the framer's word selection from its strobe vote runs
11.38 ns across the die.

![receivers bound](2026-12-21-pnr-980b8ef-rx-bound-placement.png)

The boxes are the three domain regions: rx_a and rx_b against the left I/O and tx
beside the lane pads. The receivers (orange) fill the two left boxes.
