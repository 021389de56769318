# Outer overhead copies and the SPI quiet rule (commit 935a60a)

The planted faults M023 (outer framer control) and M024 (SPI slave) are one-line faults
that show at the ports of corvina_top. This record gives the check that catches each and
the runs of commit 935a60a. The RTL is that of release 1.4.

## M023: the JC flag one word too long

    rtl/core/framer_control.sv:174
    assign flags_next[FLAG_JC] = word_index >= IW'(4) && word_index <= IW'(10);

The JC flag then also marks word 11, and the word assembly, which gives JC priority over
STAT, sends a JC word in place of STAT copy 0 in every frame. The far end votes each JC
and STAT field from its three copies (Outer frame; Justification control (JC)), so the two
good STAT copies carry the frame, and the data, lock, JC and parity checks see no
difference.
The outer frame fixes word 11 + k as STAT copy k in bits 31:16 with bits 15:0 zero.

The check: the demultiplexer model counts every copy of an outer JC or STAT field that
differs from the field it voted (`outer_copy_errors`), and every STAT word and word 15
with a reserved bit set (`outer_reserved_errors`). Neither is part of its error count,
because the far end loses nothing for them. The top-level testbench requires the copies
spoiled by its planted JC flips and nothing else, none after recovery in the runs that
reset core or tx, and at most two for each uncorrectable word in the double-error run.

With M023, every short run of `make sim-short` that reached its checks failed this one,
for example nominal: 226 outvoted copies (0 expected), 226 words with reserved bits set.

## M024: spi_miso from the output register outside the data field

    rtl/reg/spi_slave.sv:110
    end else if (state.count > DATA_START || state.count < TRANSACTION_BITS) begin

The condition is then always true, so after every edge outside the status and data
fields spi_miso takes bit 31 of the output register instead of zero. A full read shifts
that register out to zero, so only a transaction after a read cut short shows it: its
command bits (55 to 40) carry the answer bits left behind. The interface (Transactions)
holds spi_miso low in bits 55 to 40, in every write and whenever spi_cs_n is high.

The check: the SPI host model counts every transaction with spi_miso high in bits 55 to
40, or anywhere in a write. The top-level testbench, after every other SPI access of a
run, writes SCRATCH with all ones, cuts a read of it at 20 edges (answer loaded, nothing
shifted) and at 40 edges (16 bits shifted), reads SCRATCH after each, and requires the
count to be zero over the whole run. regbus_tb does the same after its wrong-edge-count
transactions, inside its existing quiet-rule check.

## Runs

On the working tree of commit 935a60a, unless a row names a clean clone.

| Run | Result |
| --- | --- |
| `make model-test` | 84 passed, 0 failed (78 before): jc_single counts its six single-copy outer faults exactly in both sizes; the new tests reserved, selftest_reserved and selftest_copy, short and full |
| `make unit-test` | every unit test passed; regbus_tb 190 passed |
| `make sim-short` | 33 runs passed: the 31 runs of eb3ce8b and the two planted runs below; ci-jc counts the one copy that its flip spoils |
| sim-short, negative-stat-copy (`+fault=stat_copy`) | flips one bit of STAT copy 1 in one frame ahead of the gearbox: the overhead copy check fails (1 outvoted copy, 0 expected), as does the link check on the parity error it causes |
| sim-short, negative-miso-command (`+fault=miso_command`) | forces spi_miso high in the read after the 20-edge cut: the quiet-rule check fails (1 of 78 transactions), as does that SCRATCH read |
| sim-campaign runs jc-framer, jc-lane0, jc-lane3, ram-single, ram-double | jc-framer, jc-lane0 and jc-lane3 passed with 8 outvoted copies for their 8 flips each; ram-single passed with none; ram-double: passed, 1 outvoted copy against its allowance of 58 for 29 uncorrectable words, the only overhead word that an uncorrectable gearbox word spoiled |
| `make sim-full`, clean clone of 935a60a | the eight full-size tx-reset runs 63 passed each, each within its loss bound; the long run 56 passed, 1,567,337 to 1,567,593 bits per tributary, all exact, 0 outvoted copies, 0 of 78 transactions breaking the quiet rule |
| `bash .ci/run`, empty HOME, clean clone of 935a60a | 11 steps passed in 1,630 s, with `make sim-full` running beside it |
| `scripts/mutate.py run --only M023 M024` | both killed: M023 by sim-short (nominal, ref-ramp, reset-reg, reset-rx_a and reset-rx_b failed before make stopped), M024 by unit-test (regbus_tb: "spi_miso low in bits 55 to 40 after reads cut short", 2 transactions) |
| sim-short nominal with M024 | fails the quiet-rule check alone: 2 of 78 transactions broke the rule, 53 passed, 1 failed |

## Not run

- The release run: M023 and M024 run in `make mutants-all` there from now on.
- Gate-level smoke test, four-state run and coverage with the new checks.
- The slot JC copies inside container frames are not compared copy by copy (README,
  known issue 25).
