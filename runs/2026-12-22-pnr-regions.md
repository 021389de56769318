# Region constraints without binding

The region runs of release 1.1 bound every control flip-flop with its LUT to a fixed site,
up to four units a tile, taking the first free positions of each tile. That held slices A
and B of nearly every tile in the control squares. A CCU2C takes a whole slice and a carry
chain runs through consecutive slices, so a chain longer than two CCU2C had no legal site.
The cell that HeAP could not place, `$nextpnr_CCU2C_1012`, heads a chain of 7 CCU2C: the
10-bit word index incrementer of control0's framer (`control0.framer.index_reg`), found
with a pre-place probe on the packed netlist of 980b8ef.

These runs drop the binding. constraints/floorplan.py now constrains every logic cell of
each core_control instance to its own region and every receiver cell to a box against the
left edge, and binds nothing. All runs use the netlist of 980b8ef (release 1.1), seed 1,
three threads, side by side.

## Placement

| Run | Placer and regions | Result |
| --- | --- | --- |
| r1 | HeAP, control squares and receiver boxes | "Unable to find legal placement for all cells" after 9 min |
| r4 | HeAP, the same with one anchor unit in slice D of every fourth tile | the same |
| r5 | HeAP, control squares only | one iteration, then the same error |
| r6 | HeAP, receiver boxes only | the same error |
| r3 | annealing placer, control squares and receiver boxes | stopped at iteration 55 after 40 min, wirelength 10.0 M |
| r2, r7 | static placer, control squares and receiver boxes | legal in 22 min, wirelength 0.83 M |

HeAP's strict legaliser failed with every region, also with the receiver boxes alone,
while the static placer legalised every combination. The annealer started from a random
placement and was still at twelve times the static placer's wirelength when stopped.

The static run r2 stopped at the pre-route check: 629 control cells lay just outside their
squares. nextpnr's annealing refinement, which follows the static placer, checks the region
of the cell it moves but not that of the cell it swaps into the vacated site. A pre-route
script, constraints/region_repair.py, now moves each such cell to the nearest free legal
site of its region. In r7 it moved 592 cells, and the check then passed with every one of
the 24,170 control cells in its own square, none in another, and all 6,778 receiver cells in
their boxes.

## Routing

| Run | Control regions | Placed wirelength | Routing |
| --- | --- | --- | --- |
| release 1.1, seed 1 | none | 0.41 M | router1 done in 751 s |
| rC | none, receiver boxes only | 0.40 M | router1 done in 825 s |
| r7, pA | squares of 31 × 31 at 0.7 | 0.83 M | router1: 18,000 iterations in 566 s with 266,125 of 272,406 arcs left, stopped; router2: 125,707 wires overused after the first iteration, stopped |
| pB | squares of 38 × 38 at 0.45 | 0.80 M | router1: 26,000 iterations in 1,004 s with 264,786 arcs left, stopped |
| pS | three stripes of 14 × 70 at 0.7 | 0.62 M | router1: 45,000 iterations in 438 s with 259,691 arcs left, stopped; router2: 105,065 and then 82,228 wires overused after two iterations, stopped |

Router1 needs about 350,000 iterations on this netlist. Without regions it ripped up about
100 arcs in each thousand iterations and took about one second for each thousand (751 s in
all). With the control regions it ripped up 350 to 600 of each thousand, and each thousand
took 35 to 145 s and growing, which puts the route at 4 to 14 hours at the least.
Every copy bit fans out to the voters of the other two instances, to the comparator tree of
the disagreement check and to the datapath voters, so separating the copies doubles the
wire, and the nets that cross into and out of each region exceed the routing at its edges.
Stripes facing each other along 70 rows cut the wire by a quarter and did not route either.

A further trial, pR, left the 1,928 loop record flip-flops of each instance out of the
squares, as if the records were held outside the control blocks. The wire fell to 0.66 M,
and router1 again ripped up 400 to 600 of each thousand arcs at 33 to 53 s a thousand
(13,000 iterations in 208 s, stopped). The records alone are therefore not what congests
the regions. The 1,346 frame control bits of each instance, which the other two instances
and the datapath voters vote, and the comparator tree of the disagreement check, which
reads all three copies of about 2,800 bits (8,352 LUT inputs), are enough to exceed the
routing into and out of each region. The separated control regions need fewer nets
between the copies, not another placement.

Two more trials on a scratch netlist of the RTL of 2980653 with the disagreement check removed
(control_err tied low, 61,882 LUT4 equivalent) tested how far the frame control alone
congests. With the records in the squares (pX2) the wire was 0.78 M, and without them
(pX1) 0.62 M. The static placer and the repair gave legal placements that passed the
pre-route check (1,042 and 1,181 cells moved back), and router1 again ripped up 400 to
490 of each thousand arcs at 21 to 57 s a thousand (pX1: 22,000 iterations in 344 s with
255,505 arcs left; pX2: 15,000 in 267 s with 255,609 left), stopped. So the cross-voting
of the 1,346 frame control bits of each instance, which the other two instances and the
datapath voters read, is enough by itself to congest the regions. Neither moving the
records to block RAM nor splitting the check would make them route without also cutting
those nets.

## Annealing placer to its end

The annealing placer was run once more on the netlist of 2980653, from a random start inside
the regions (control stripes of 14 × 70 and the receiver boxes), seed 1, and left to finish.
It ran for 2 h 51 min and 260 iterations. Its wirelength fell from 11.1 M at iteration 10
to 4.66 M at iteration 260, as the temperature fell to 10^-6. That is seven times the static
placer's 0.62 M for the same stripes. It then stopped while legalising relative
constraints:

```
Info:   at iteration #260: temp = 0.000001, timing cost = 3606, wirelen = 4659063
Info: Legalising relative constraints...
ERROR: failed to place chain starting at cell 'trib[3].store.codeword_TRELLIS_FF_Q_14'
ERROR: Placing design failed.
```

So neither of the two routes that the region constraints leave, HeAP's legaliser or the
annealer, gives a routable placement of this netlist, and the static placer's legal
placements do not route.

## Receivers

| Run | Receiver regions | core | rx_a | rx_b | tx | reg | term_ref |
| --- | --- | --- | --- | --- | --- | --- | --- |
| release 1.1, seed 1 | none | 102.26 | 172.83 | 160.05 | 177.97 | 99.90 | 128.68 |
| rC, seed 1 | receivers, boxes (2,10)-(18,42) and (2,55)-(17,90) | 92.35 | 140.69 | 153.85 | 196.73 | 101.93 | 114.59 |
| release 1.1, seed 2 | none | 105.44 | 150.40 | 164.39 | 182.48 | 103.43 | 117.51 |
| rF, seed 2 | receivers, the same boxes | 90.00 | 130.96 | 168.12 | 182.02 | 102.01 | 126.55 |

The clocks need core 96.67, rx 152.28, tx 157.27 MHz. The worst rx_a path of rC runs from
a copy of a store's write pointer at (41,28) to its voter at (2,6) and back, 6.35 ns of
routing in 7.11 ns. The voter follows the receiver data to the left edge and the copy
follows the core-side synchronizer that reads it. On seed 2 the same happens to a store's
write counter and write pointer (voter at (5,28), copy at (42,9), 7.64 ns), and the worst
core path runs from the framer's flag vote at (122,66) through a multiplexer's ready
logic at (41,61) and back into the framer's word at (83,61), 9.28 ns of routing.

A third trial, rD, put the store write sides (the rx-domain registers of each store) in
the boxes with the receivers, which widened them to 30 columns (6,669 cells each). The
static placer's strict legalisation had not finished after 60 minutes and was stopped.

![stripes](2026-12-22-pnr-stripes-placement.png)

The placement of pS: the three control instances in their stripes (red, green, blue) and
the receivers (orange) in their boxes. The outlines are the regions.
