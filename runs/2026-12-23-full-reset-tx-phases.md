# Full-size tx reset at four phases of a frame (commit ff54d68)

`make sim-full` ran in a clean clone of commit ff54d68 and passed: the four tx-reset runs
58 passed each, and the long run 52 passed with 1,567,337 to 1,567,593 bits per tributary
compared, all exact. The RTL is that of release 1.4.

The release 1.4 testbench reset tx at one phase, 2.0 µs into a full-size payload frame,
where the stop meets a container alignment word. Probe runs of that testbench at other
phases failed on behaviour that the far end's rules give. At 0.1 µs the stop met the cut
frame's outer alignment words, so the far end dropped the two outer frames around them
and each tributary lost 9,376 bits against a bound of 320 that assumed no dropped frame.
At 6.0 µs the stop met no alignment word and the far end delivered its words as errored
data (148 bit errors), which the check did not allow. The specification (Outer frame) now
gives the cost of a stop that meets the outer alignment words, and the check follows it.

The loss check allows the words of the stop as errored data, 32 bits a word, and bounds
the lost and errored bits together. Where the stop met the outer alignment words it
bounds them by the container frames that the two dropped outer frames touch, and a new
far-end check asks for exactly those two frames dropped, with frame lock and container
alignment kept. Each run names the case it was placed for and fails if the stop met
another. A reset is no longer placed in the first logged frame, whose counts are unknown,
which any phase above the SOFT_RESET write delay (11.36 µs) did.

| Run | Phase | Stop meets | Lost, errored per tributary (bound) | Far end |
| --- | --- | --- | --- | --- |
| reset-tx-early | 0.114 µs | outer alignment words, 5 lane word errors | 9,376 lost, 0 errors (12,544) | frames 10 and 11 dropped, lock and container alignment kept |
| reset-tx | 2.014 µs | container alignment words of all four containers | 9,376 lost, 0 errors (9,728) | no frame dropped, alignment kept |
| reset-tx-middle | 6.014 µs | none | 0 lost, 148 errors (320) | no frame dropped, alignment kept |
| reset-tx-late | 15.514 µs | next frame's outer alignment words | 9,376 lost, 0 errors (9,408) | frames 11 and 12 dropped, lock and container alignment kept |

In every run the cut frame popped every selected position (55 to 126 of them while the
gearbox was not ready), and the first payload frame after the reset followed an idle frame
with 304 of 304 entries on the lanes.

## Seen to fail

The same testbench against the RTL of release 1.3 (commit 3e820ef) fails every phase:
0.1 µs 2 checks (no selected position popped while not ready, an idle frame with 275 of
304 entries), 2.0 µs 3 checks (those two and 4 container alignment losses), 6.0 µs 4
checks (the stop met container alignment words it was not placed for) and 15.5 µs 3
checks (12,512 bits lost against 9,408). Two faults planted in a scratch copy of the
present RTL show the checks that release 1.3 never trips: a gearbox writing zeros for
20 to 119 entries after the reset fails the error bound at 6.0 µs (608 errors against
320), and a multiframe count that skips one after a stopped frame fails the far-end check
at 0.1 and 15.5 µs (4 frames missed, frame lock lost).

## Not checked

The PRBS checker can count up to three errors for one flipped source bit, so the error
allowance of 32 bits a word would hide a few errors of another cause inside the stop. The
late run meets its bound by 32 bits. A stop that clipped an outer alignment word by two
bits or fewer, which the far end still accepts, would be taken as meeting it and fail the
far-end check. The lane latency of 21 words in flight comes from the specification, not
from a measurement.
