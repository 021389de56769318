# The largest cost of a tx reset (commit eb3ce8b)

`make sim-short` and `make sim-full` ran in a clean clone of commit eb3ce8b and passed: 31
short runs, the eight full-size tx-reset runs 59 passed each, and the long run 52 passed
with 1,567,337 to 1,567,593 bits per tributary compared, all exact. `bash .ci/run` with an
empty HOME on another clean clone passed 11 steps in 550 s. The RTL is that of release
1.4; the commit changes the testbench, the demultiplexer model (two counters), the make
rules and the documents.

## What was wrong

The documents said that a tx reset costs each tributary up to three container frames. At
full size a stop that begins in the last lane words of a frame meets the alignment words
of the frame that the tx reset cut in the framer. The framer runs ahead of the lanes by
the words in the gearbox, so that frame was decided before the reset and is a payload
frame, and both dropped frames carry words of each container, 648 or 649 at Cm 324 or
325. Those touch three container frames of 400 words unless they begin early in one, and
the far end also loses the next container frame, whose counts were announced in a lost
frame: four container frames, 12,544 bits per tributary. The committed run reset-tx-early
happened to lie where the words touch two container frames and lost 9,376 bits. The
testbench bound already allowed four (it counts the container frames that the dropped
frames' words touch, plus one).

## Probes

The testbench of commit eb3ce8b, in a build made before two of its counting functions
were rewritten as array sums, ran the 0.1 µs and 0.2 µs placements (seed 3) in eight
successive full-size frames, with the reset written at domain_reset_at_us 170, 186, 202,
218, 235, 251, 267 and 283 and each run ending 37 µs after its recovery point.

| Placement | domain_reset_at_us | The stop met | Lost per tributary |
| --- | --- | --- | --- |
| 0.1 µs | 170 | outer alignment words | 9,376 |
| 0.1 µs | 186, 202, 218, 267, 283 | outer alignment words | 12,512 to 12,544 |
| 0.1 µs | 235, 251 | outer alignment words | 9,408 |
| 0.2 µs | 170, 218, 251, 267 | STAT and outer JC copies | 9,376 to 9,408 |
| 0.2 µs | 202, 235 | outer alignment words | 9,408 to 12,544 |
| 0.2 µs | 186, 283 | STAT and outer JC copies, outer alignment words clipped | 9,408 |

Every probe passed every check except the named case where the placement met another case
than the one its name asked for (0.2 µs at 186, 202, 235 and 283); the loss bound and the
far-end checks passed in all sixteen. In every probe that took the overhead copies, the
frame after the cut frame was idle, so the JC copies announced no container words and the
cost stayed within three container frames.

The testbench of release 1.4 and of commit 182b157 took any outer alignment word that
differs from the expected one as met. At 0.2 µs written at 186 and 283 µs the stop began
in the last bits of the alignment words, which the far end takes as good (two bits or
fewer off), so the far end dropped no frame, and three checks failed: the named case, the
loss bound ("not measured") and the far-end check. The testbench now takes the case from
the alignment words that the far end refused, which the demultiplexer model counts, and
names clipped ones apart (`+stop_clips`).

A probe of the 0.1 µs placement written at 235 µs that ended 28.3 µs after its recovery
point failed the sixteen "bit-exact after recovery" checks with no bits compared. The far
end releases a container frame only with the outer frame that holds the next container
alignment word, so releases come 16.2 or 32.4 µs apart, and the runs of commit 182b157
ended 22 to 33 µs after their recovery points, which passed only because of where their
releases lay. Every full-size tx-reset run now ends 37 µs after its recovery point, and
compared 6,272 bits per tributary there in each run below.

## Committed runs

| Run | Placement, domain_reset_at_us | Stop, UI | The stop met | Far end | Lost, errored per tributary (bound) |
| --- | --- | --- | --- | --- | --- |
| full reset-tx-early | 0.114 µs, 170 | 956 to 960 | outer alignment words | frames 10 and 11 dropped, lock kept | 9,376, 0 (12,544) |
| full reset-tx-overhead | 0.214 µs, 170 | 928 to 929 | STAT and outer JC copies | no frame dropped, 4 containers realigned | 9,376, 0 (9,728) |
| full reset-tx | 2.014 µs, 170 | 936 to 938 | container alignment words of all four containers | alignment kept | 9,376, 0 (9,728) |
| full reset-tx-jc | 3.214 µs, 170 | 952 to 955 | JC copies of all sixteen slots | alignment kept | 3,136, 129 (3,456) |
| full reset-tx-middle | 6.014 µs, 170 | 938 to 943 | none | alignment kept | 0, 148 (320) |
| full reset-tx-late | 15.514 µs, 170 | 933 to 935 | next frame's outer alignment words | frames 11 and 12 dropped, lock kept | 9,376, 0 (9,408) |
| full reset-tx-largest | 0.108 µs, 202 | 929 to 932 | outer alignment words | frames 12 and 13 dropped, lock kept | 12,544, 0 (12,544) |
| full reset-tx-clipped | 0.201 µs, 186 | 941 to 947 | STAT and outer JC copies, outer alignment words clipped | no frame dropped, 4 containers realigned | 9,408, 0 (9,728) |

The short-frame tx-reset runs keep their placements and gave the figures of
`runs/2026-12-23-tx-reset-cost.md`: stops of 930 to 961 UI, 2,176 to 3,264 bits lost
where the stop met the outer alignment words or the overhead copies, and 170 errored in
reset-tx-none. The five runs that name their case clipped no alignment word.

## Seen to fail

Each was run outside the repository.

- The outer-alignment bound lowered to the container frames touched and no more (three
  here): reset-tx-largest fails the loss bound (12,544 bits against 9,408).
- reset-tx-clipped without `+stop_clips=outer`: the named-case check fails ("clipped none
  asked, outer clipped").
- The testbench of commit 182b157 at the reset-tx-clipped placement (written at 186 µs,
  0.2 µs): three checks fail, as above.

## Not checked

No sweep of phases is committed; the sixteen probes above and the seventeen short and
thirteen full-size probes of `runs/2026-12-23-tx-reset-cost.md` are the only sweeps. No
probe met the container alignment words clipped. The largest cost is derived from the
rules of the specification (Outer frame) and reached in reset-tx-largest; no probe lost
more than 12,544 bits per tributary.
