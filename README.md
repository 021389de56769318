# corvina-mux

corvina-mux is a radiation-tolerant two-level tributary multiplexer for the
LFE5U-85F (speed grade 8, CABGA756). Sixteen asynchronous 150 Mb/s instrument streams
are recovered by 4x oversampling, written into elastic stores and mapped by
sigma-delta justification into four containers. The containers are mapped the same
way into an outer frame that leaves on five 600 Mb/s LVDS lanes with a forwarded
clock. Transmit timing follows the terminal reference by phase steps of the transmit
PLLs and holds over on the local oscillator. Control state is triplicated with voted
feedback, and every RAM port carries a (39,32) SEC-DED code. The far-end
demultiplexer exists as a bit-exact SystemVerilog model used by the testbenches.

The design is described in `doc/specification.rst`, its ports and configuration in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | Synthesizable SystemVerilog, listed in compile order in `rtl/rtl.f` |
| `sim/ecp5/` | Behavioural models of EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, IDDRX2F, ODDRX2F and DCCA |
| `sim/gate/` | Models of DP16KD and MULT18X18D and the wrapper for the gate-level run |
| `model/` | Far-end demultiplexer and desynchronizer model |
| `tb/` | Top-level testbench, four-state testbench, unit testbenches, wander bench |
| `tests/model/` | Tests of the demultiplexer model with an independent frame generator |
| `tests/cases/` | Test inputs written for the project (planted-fault table, flow and crossing probes) |
| `constraints/` | Pin and clock constraints (generated) and the floorplan script |
| `scripts/` | Pin plan generator, netlist and report checks, crossing check, planted-fault campaign |
| `runs/` | Records of place-and-route and simulation runs that decided something |

## Build and test

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5 and
Icarus Verilog 13. Build products go to `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lint, model tests, unit tests, short-frame top-level testbench, whole-image synthesis, netlist upset check, pin check, packing, flow and crossing script tests, planted faults, run side by side with each step's log in `build/ci` |
| `bash .ci/run` | Installs what is missing and runs `make ci` |
| `make sim-full` | Full-frame top-level run of 10.5 ms |
| `make sim-campaign` | Upset, JC-flip, reference-outage and RAM-error campaigns |
| `make wander` | Wander of one tributary over 1.5 s per case, stepped per container frame, with the loop compared with the RTL on every update |
| `make coverage` | Line coverage of `rtl/` by the testbench, at least 90 % |
| `make fourstate` | Icarus four-state run of the image (short frames) |
| `make gate-smoke` | Smoke test of the testbench on the synthesized image netlist |
| `make pnr SEED=n` | Full place and route (`PNR_FLOORPLAN=1` adds the floorplan script, and `CORVINA_CONTROL_REGIONS=1` its regions for the control blocks) |
| `make crossings RUN=build/pnr-n` | Every clock crossing of a routed run against its bound |
| `make bit` | Bitstream of the routed seed-1 run |
| `make release` | Every full-size result from a clean checkout, the long steps side by side |
| `make ooc UNIT=m FREQ=f` | One module timed out of context |
| `make unit-utilization` | Utilization of the synthesized image per unit of the requirements, beside the estimates |
| `make mutants-all` | Every planted fault of `tests/cases/mutants.csv` (CI plants the first three) |

## Status

The image now holds every unit of the requirements: the register bus, the three kept
core control blocks with the shared loop engines, the slip-toggle rate crossing, the
performance monitor, event trace and scrubber. The figures below come from runs on
commit 344531a unless a row names another run. The first place and route used the
netlist of 00a6a48, before 447f261 registered the monitor's shared trace pick (the worst
core path of that image) and 344531a triplicated the monitor's pending counts again, and
seeds 1 and 2 were then run on 344531a. The release run of 514e213
(`runs/2026-12-21-release-514e213.md`) describes the image before these changes, so its
full-size figures are not repeated here, and the rows under Open say which of its steps
have not been run again.

### Met

| Item | Figure | Run |
| --- | --- | --- |
| CI from a clean checkout | 11 steps passed, 0 failed, 13 min 57 s on the shared machine | `bash .ci/run` on 5a06cc2 |
| Short-frame top-level testbench, 21 runs | nominal 46 passed, 0 failed with every tributary bit-exact, every committed loop update equal to the reference arithmetic, the register checks and the monitor and trace readout; one soft reset of each domain alone in mid-traffic with an access in the first cycle after it at every port behind it; one outage, one upset, one JC flip and one RAM error; 9 planted faults caught | `make sim-short`, `runs/2026-12-21-loop-values.md` |
| Upset in every triplicated copy, short frames | 3,768 planned, 3,768 applied; link output identical to the reference (320 of 320 blocks); alarm raised | `make sim-campaign`, run upsets |
| Single and double bit errors in each of the 29 RAMs, monitor and trace included | 29 single errors corrected and flagged with every tributary exact; 29 double errors flagged; counters and trace entries as expected | runs ram-single and ram-double on 00a6a48 |
| Reference outage of 50 µs | every tributary exact; one loss, one return, holdover time and trace order as expected | run outage-50 on 00a6a48 |
| Reference ramped to 1,600 ppm in mid-traffic | holdover and framed idle, every tributary exact | `make sim-short`, run ref-ramp |
| Icarus four-state run of the image, short frames | 165 passed, 0 failed | `make fourstate` on 00a6a48 |
| Unit tests | tmr 17, store reset 12, gearbox reset 11, loop engines 17, rate crossing 46, monitor smoke 22, monitor 59, monitor sources 12, register bus 188, all passed | `make unit-test` |
| Clock-domain unit tests | 30 passed, 0 failed | `make unit-clock` |
| Model tests | 78 passed, 0 failed, 40 seeds of the alignment-loss test | `make model-test` in CI |
| Netlist copy check | three core_control instances of 2,722 flip-flops each, three equal copies in every domain, a merged netlist rejected | `make tmr-check` in CI |
| Planted faults in CI | 3 of 3 caught | `make mutants` |
| Line coverage, short frames | 97.8 % (757 of 774 instrumented lines that synthesis sees), 97.4 % with simulation-only lines; lowest reg_file 75.0 %, xing_reset 83.3 %, ref_monitor 92.3 % | `make coverage` on 32f3775 |
| Synthesis | 73,760 LUT4 equivalent, 47,605 FF, 56 DP16KD, 13 MULT18X18D; split per unit in the specification | `make synth`, `make unit-utilization` |
| Out-of-context timing | trib_rx 239.01 MHz (200 required), core_control 155.13, control_check 226.86, monitor_unit 145.50 (125 required), reg_bus 149.03 (67 required) | `runs/2026-12-21-ooc-slip-toggles.md`, `runs/2026-12-21-core-shrink.md`; monitor_unit from `make ooc UNIT=monitor_unit FREQ=125` with the pending flags collected by group |
| Far-end wander | 42.8 to 58.0 UI p-p against 64 UI in every case, 58.0 UI at the testbench's drift of 40 ppm/ms, with the filtered measured rate and duration fed forward | `make wander`, `runs/2026-12-21-wander-window.md` |
| Gate-level smoke test | 43 passed, 0 failed, 37,321 bits per tributary, all exact; a planted source fault, a voter input held inverted and a store read bit held at zero each caught | `make gate-smoke` on the netlist of 32f3775 (RTL of 344531a), `runs/2026-12-21-gate-smoke.md` |
| Wander model against the RTL | 74,997 to 79,997 updates per case, every one equal to the RTL engine | `make wander`, the same run |
| reg and term_ref clocks | 95.92 and 118.78 MHz on seed 1, 105.67 and 101.63 MHz on seed 2 | `runs/2026-12-21-pnr-control.md`, netlist of 344531a |
| Hold | no violation reported by nextpnr on seeds 1 and 2 | the same |

### Open

| Item | State |
| --- | --- |
| core, rx_a, rx_b and tx clocks | Not met on seeds 1 and 2 without regions (netlist of 344531a): core 91.37 and 85.02, rx_a 121.64 and 101.72, rx_b 113.56 and 101.90, tx 138.43 and 143.37 MHz against 96.67, 152.28, 152.28 and 157.27 (`runs/2026-12-21-pnr-control.md`). The worst core path runs from the gearbox's write-ready copies through the framer's pop into a multiplexer's reservation count, the worst tx path is the gearbox's SEC and DED classification, and the rx paths run across the die because the receivers and stores are not held against the left I/O. Seeds 3 and 4 were not run. |
| Separated regions for the three control blocks, receivers against the left I/O | Not in the image. With the control blocks bound in three squares, the static placer's solve needed 3.4 times the wire and did not legalise in 25 minutes, HeAP found no legal placement, and the annealing placer had not converged after 68 minutes (`runs/2026-12-21-pnr-control.md`). |
| Release 1.0 | Not run. sim-full, the full campaign set, coverage, the crossing check on a routed image and the bitstream have not been run on this image. |
| Planted faults of the new units | Of the 22 rows, 13 are active and were caught in their last runs, 6 are equivalent (a constant or port widened with the same value) and 3 are retired (M012 because its line is gone, M019 and M021 because synthesis rejects them). M011, M020 and M022 were run and caught on the tree with the filtered feed-forward (`runs/2026-12-21-loop-values.md`), M014, M015, M017 and M018 on 32f3775, and the other rows come from the earlier whole-table run. |

## Known issues

1. No seed meets every clock (see Open). The image fills 88 % of the device's LUTs
   (73,760 LUT4 equivalent), the receivers and stores are spread away from the left
   I/O, and the three control blocks are mixed over the right half of the die. A pop is
   still decided in the same cycle as the gearbox level it follows, and the gearbox
   classifies a fetched word's syndrome in one tx cycle.
2. The three control blocks are not placed in separated regions, which the requirements
   ask for. Every copy bit feeds the voters of the other two blocks and the datapath
   voters, so separated squares put about three long nets on each of the 8,166 control
   flip-flops. Three attempts on this structure did not give a placement (see Open), and
   the earlier attempts on the old structure are in `runs/2026-12-20-pnr-routed.md`.
3. The far-end wander is within its tolerance with a margin of 6 UI in the drifting
   case (58.0 UI p-p against 64 UI at 40 ppm/ms, 44.0 to 44.9 UI for constant
   offsets). Nearly all of it is the uneven far-end arrival of the container alignment
   word (262 ns p-p), which the loop cannot see in advance. The margin depends on the
   filters of the measured rate (82 ms) and duration (20 ms), and without them the
   drifting case reaches 126.5 UI. The filters add 138 state bits to each tributary engine's
   loop state, so each control copy grows by 552 flip-flops, and the whole image has
   not been synthesized with them (`runs/2026-12-21-wander-window.md`). The bench is not
   cycle accurate (see that record).
4. The copies of a reset assert together in every unit test, so a register whose reset
   event and condition name different copies is not seen there (M019 survived its unit
   tests). The planted faults M019 and M021 did that to the host crossing's request
   register, and both are retired because synthesis rejects them (read_slang: the
   condition cannot be matched to any signal from the event list). M022, drawn in their
   place in the same file, is caught by regbus_tb.
5. The tributary loops of the short-frame runs stay at the slot capacity, because a
   spare of 0.246 words per update drains the start-up fill (about 400 words at 200 µs)
   in about 12 ms. The loop check therefore sees the filtered feed-forward, the gain
   window and the PI terms only after a receive-domain reset (runs reset-rx_a and
   reset-rx_b, 1,152 tributary updates each), while the rate and duration filters are
   compared in every run. The planted fault M020 in the engine's pass decode is caught
   by the voter disagreement check of nominal and not by the loop check, because the
   vote hides the one copy that it leaves stale.
5. The utilization is far above the estimates in the triplicated state (44,125 LUT4
   equivalent against 9,000), because each control block votes all three copies and
   computes its own next state.
6. Hold is taken from nextpnr's report, which models the global clock networks without
   skew.
7. Line coverage counts only the lines that Verilator instruments (procedural blocks and
   conditional operators), not continuous assignments, and has not been measured on
   this image.
8. The gate-level smoke test cannot inject upsets or RAM errors, flip JC bits or reset a
   domain, and its DP16KD and MULT18X18D models are the project's own. The 36-bit form of
   DP16KD, which the monitor and trace RAMs take, follows the pin use that synth_ecp5
   writes and has not been compared with a vendor model. The top-level voter flag is
   removed by synthesis, so the test takes the flag from the 16 voter group levels, a few
   cycles after the units' own flags. Dropped bits are counted from the stores' drop
   pulses, and the run drops none.
9. The synchronizers have no per-bit skew model in the top-level, store and gearbox
   benches, so those benches check the crossing reset handshake but not mixed captures.
   The clock-domain unit test of the synchronizer does model it.
10. A reference offset between 266 and 1,333 ppm can alternate between qualified and
    out of range, because one edge of the 50 µs gate is 267 ppm. Only offsets beyond
    1,333 ppm are always declared out of range.
11. An upset in the source copy of some clock crossings is counted in two voter groups,
    the source's and the destination's (design review, LL-3). The specification lists
    those crossings with the share of upsets counted twice, derived from the clock
    periods and not measured.
12. The monitor readout is skipped in the runs that reset a domain, because a soft reset
    clears or disturbs the counters it compares.
13. The demultiplexer model marks a gap for a container frame with an unknown JC only
    while the frame count is not 0, so a model that first locks on count 0 after a wrap
    (about 82 ms at full size) would not mark it.
