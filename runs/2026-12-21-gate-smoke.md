# Gate-level smoke test on the image of 344531a

`make gate-smoke VJOBS=2` ran on the netlist that `make synth` gave for commit 32f3775,
whose RTL is that of 344531a (73,760 LUT4 equivalent, 47,605 FF, 56 DP16KD, 13
MULT18X18D). The probe include of the gate-level testbench still named the flags of the
image before the three kept control blocks, the register bus and the monitor, and eight of
the 24 nets that it ORed into the voter flag (among them `loop_err`, `cont_timer_err`,
`collect_err` and `sync_err`) no longer exist.

## Probes

The top-level voter flag and the RAM error flags have no load in the image and are removed
by synthesis. Every unit flag reaches one of the 16 voter group levels, and every RAM error
flag reaches the monitor's count inputs, so the include now reads those. The store's
dropped-bit count is not probed. Dropped words are counted from the stores' drop pulses,
which the monitor also counts.

| Probe | Before | Now |
| --- | --- | --- |
| Voter flag | OR of 24 unit flags by name, 8 of them missing | OR of `group_level` |
| RAM error flags | constant 0, check skipped | count inputs 48 to 89, monitor and trace RAM readers |
| Dropped bits | `trib[t].store.dropped_bits` | 32 per pulse of `store_dropped[t]` |
| Monitor sweep and scrubber position | constant 0 | netlist nets (unused without a RAM error registry) |

A misspelled probe (`group_levels`) stops the Verilator elaboration:

```
%Error: build/gate-bad/include/tb_paths.svh:42:38: Can't find definition of 'group_levels' in dotted variable/method: 'dut.netlist.group_levels'
```

## DP16KD in 36-bit form

With the probes in place the build passed, and every run stopped at time 0:

```
[0] %Fatal: DP16KD.sv:51: Assertion failed in tb_top.dut.netlist.monitoring.monitor.live_ram.mem.0.0: tb_top.dut.netlist.monitoring.monitor.live_ram.mem.0.0: only DATA_WIDTH 18 is modelled
```

synth_ecp5 maps the monitor and trace RAMs onto eight DP16KD in 36-bit pseudo dual-port
form, which the model did not have. The model now writes through port A and reads through
port B, with DIA and DOA on bits 17 to 0, DIB and DOB on bits 35 to 18, AD13 to AD5 as the
word address and ADA3 to ADA0 as byte enables, which is how synth_ecp5 connects them. The
mapping was checked with a small throwaway testbench of the model alone (byte enables,
first and last word), not against a vendor model. Initial contents at 36 bits stop the
run, and the image has none.

## Results

A fourth run was added, which holds read bit 3 of store 5 at zero for 20 µs, so the
corrected-error flags must rise on the netlist.

| Run | Result | Wall time | Simulated |
| --- | --- | --- | --- |
| Smoke, seed 1 | 43 passed, 0 failed, 37,321 bits compared per tributary, all exact | 1,153.7 s | 917.5 µs (400 µs and the monitor readout) |
| Planted source fault, seed 2 | 34 passed, 1 failed: tributary 5 with 3 errors | 496.7 s | 400 µs |
| Voter input held inverted at 80 µs, seed 3 | 14 passed, 20 failed: flag at 80.011 µs, tributaries not yet compared | 118.7 s | 100 µs |
| Store read bit held at zero from 250 µs, seed 4 | 34 passed, 1 failed: 52 corrected, 0 uncorrectable, tributary 5 exact | 378.2 s | 300 µs |

Verilator took 2,049 s to build the testbench with two jobs (4.2 GB allocated), and the
whole target 3,218 s on the shared machine. The simulation runs at about 0.8 µs per
second. A second `make gate-smoke`, with the checks of the final target on the same
binary, gave the same counts in 1,179 s, the smoke run taking 1,177.2 s.

## Not checked

The run ends at 400 µs, before the stores settle, so the fill near the setpoint is not
judged, and no store drops a word, so the monitor's drop counts are compared at zero only.
Upsets, RAM error injection, the monitor's single-upset checks, the justification flip at
the framer output and the domain resets need the injection registries or force points that
the netlist does not have, and were not run.
