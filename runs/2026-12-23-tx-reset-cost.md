# What a tx reset costs at the far end (commit 976142d)

`make sim-short` and `make sim-full` ran in a clean clone of commit 976142d and passed:
31 short runs, the six full-size tx-reset runs 59 passed each, and the long run 52 passed
with 1,567,337 to 1,567,593 bits per tributary compared, all exact, as in release 1.4.
`bash .ci/run` with an empty HOME on another clean clone passed 11 steps in 524 s. The RTL
is that of release 1.4; the commit changes the testbench, the make rules and the
documents.

## What was wrong

The specification said that a short frame is shorter than the tx-reset stop, so that
with short frames the far end loses frame alignment, and that the far end delivers the
words of a stop as errored data except where the stop meets an alignment word. Neither
held at the ports. The testbench of release 1.4 never asked whether the far end kept
frame lock in a short-frame tx reset: its check was named "far end loses container
alignment with frame alignment" and passed with frame lock kept. Its full-size loss bound
had no room for a stop that takes JC or STAT copies, so such a phase would have failed.

## Probes

A probe build of the testbench, with the stop measured at the pins and the far end's
STAT, outer JC and slot JC error counts printed, ran with short frames at 17 phases 0.1 µs
apart (0.0 to 1.6 µs, seed 40) and at full size at 0.1, 0.2, 0.3, 2.0, 2.3 to 3.3 and 6.0
and 15.5 µs (seed 3). In every one the lanes were low for 928 to 962 UI and the far end
kept frame lock. With short frames 15 phases met the outer alignment words, 0.2 µs took
the STAT and every outer JC copy without dropping a frame, and 0.3 µs met nothing. At full
size 0.2 µs took the overhead copies as well, and 3.1 to 3.3 µs took slot JC copies in a
container frame (3,136 bits lost per tributary, one container frame). The committed runs
below take their phases from these probes.

The probes also showed a fault of the testbench: at short 0.5 µs and full 2.9 µs the check
"first payload frame after the tx reset follows a whole idle frame on the lanes" failed
with 0 entries of the idle frame on the lanes, while the far end took that frame. The
probe that forces the gearbox valid in the first core cycle after the reset also hid that
cycle from the entry count, so when the framer offered an entry in that cycle (one phase
in five) every later entry was numbered one short and none was found at the pins. Entries
are now counted from the framer's own valid while the probe forces the gearbox's.

## Committed runs

| Run | Phase | Stop, UI | The stop met | Far end | Lost, errored per tributary (bound) |
| --- | --- | --- | --- | --- | --- |
| full reset-tx-early | 0.114 µs | 956 to 960 | outer alignment words | frames 10 and 11 dropped, lock kept | 9,376, 0 (12,544) |
| full reset-tx-overhead | 0.214 µs | 928 to 929 | STAT and outer JC copies | no frame dropped, 4 containers realigned | 9,376, 0 (9,728) |
| full reset-tx | 2.014 µs | 936 to 938 | container alignment words of all four containers | alignment kept | 9,376, 0 (9,728) |
| full reset-tx-jc | 3.214 µs | 952 to 955 | JC copies of all sixteen slots | alignment kept | 3,136, 129 (3,456) |
| full reset-tx-middle | 6.014 µs | 938 to 943 | none | alignment kept | 0, 148 (320) |
| full reset-tx-late | 15.514 µs | 933 to 935 | next frame's outer alignment words | frames 11 and 12 dropped, lock kept | 9,376, 0 (9,408) |
| short reset-tx-early | 0.114 µs | 956 to 959 | outer alignment words | frames 99 and 100 dropped, lock kept | 2,176, 0 (3,264) |
| short reset-tx-middle | 0.810 µs | 956 to 958 | outer alignment words | frames 118 and 119 dropped, lock kept | 3,264, 0 (3,264) |
| short reset-tx-late | 1.502 µs | 957 to 961 | outer alignment words | frames 99 and 100 dropped, lock kept | 2,176, 0 (3,264) |
| short reset-tx-overhead | 0.214 µs | 930 to 935 | STAT and outer JC copies | no frame dropped, 4 containers realigned | 2,176, 0 (3,584) |
| short reset-tx-none | 0.314 µs | 932 to 935 | none | alignment kept | 0, 170 (320) |
| short reset-tx | 1.246 µs | 952 to 957 | outer alignment words | frames 116 and 117 dropped, lock kept | 2,176, 0 (3,264) |

A short frame is 1,024 UI and a full-size frame 9,728 UI. Every run passed, 59 checks
each except short reset-tx (58, no named case). The table of the specification (Reset of
one domain, Cost of a tx reset) is made from these rows.

## Seen to fail

Each planted fault below was built in a scratch copy of the tree, outside the repository.

- The lanes send zeros for the 20th to 119th entries fetched after the tx reset: full
  reset-tx-jc fails the loss bound (574 errors against 320). With short frames the zeros
  reach the alignment words, the stop measures 3,200 UI and four checks fail, the stop
  length, the named case, the far-end check and the idle frame.
- A soft reset of 88 reg cycles instead of 64: short 0.1 µs fails the stop length (1,244
  to 1,247 UI against 1,024) and the far-end check (3 frames dropped); short 0.3 µs fails
  the stop length alone (1,220 to 1,224 UI).
- The RTL of release 1.3 (commit 3e820ef): full 0.2 µs fails two checks (no selected
  position popped while not ready, an idle frame with 275 of 304 entries), full 3.2 µs
  four (those two, the named case, and the far-end check with 4 container alignment
  losses), short 0.2 µs one and short 0.3 µs three (the far-end check with 4 container
  alignment losses among them).
- A multiframe count that skipped one after every frame with the gearbox not ready broke
  the link from start-up on, so it fails every tributary check and is no test of the new
  checks alone.

## Not checked

No sweep of phases is committed; the probes above are the only sweep and ran on a probe
build. The far end accepts an outer alignment word within two bits of the expected one,
while the testbench counts any difference as a met alignment word and then asks for two
dropped frames, so a stop that clips an alignment word by one or two bits would fail the
far-end check. The error allowance of 32 bits a stop word is loose (README known issue
21), and the short run reset-tx-middle meets its loss bound exactly.
