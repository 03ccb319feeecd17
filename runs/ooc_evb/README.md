# Event buffer out of context

`event_buffer` was placed and routed alone with

```
make ooc-evb OOC_EVB_SEED=<seed>
```

which runs Yosys (`read_slang`, `synth_ecp5 -nowidelut`, with the accept input cell turned into
fabric registers because an out-of-context run has no pads) and
`nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static --threads 3`,
with core at 120 MHz, sys at 166 MHz and bx at 53.4 MHz. The three seeds ran one after another.

## Before

The unit's RTL has not changed since `ba9c1fa`, and on `81a2c6d` the runs gave the figures of the
design note Event buffer again. sys missed 166 MHz on seed 3. On every seed the worst sys path ran from a map
block RAM output through one LUT into a group register of the map read:

```
Info:   clk-to-q  4.26  4.26 Source memories.g_bank[0].memory.0.0.DOB14
Info:    routing  1.55  5.81 Net memories.bank_read[410] (62,46) -> (55,47)
Info:      logic  0.18  5.99 Source memories.g_bank[3].read_word_LUT4_D_Z_LUT4_Z_23.F
Info:      setup  0.00  6.11 Source memories.group_read[0]_TRELLIS_FF_Q_14.DI
Info: 4.44 ns logic, 1.67 ns routing
```

The block RAM's clock-to-out without its output register is 4.26 ns, which leaves 1.76 ns of a
166 MHz period. The LUT ORs four banks, and their block RAMs lie along a row, so at least one input
comes from far away: 7 columns on seed 3, 10 on seed 1 and 12 on seed 2, with 1.38 to 1.55 ns of
routing.

## Fix

In `3617292` each bank output is registered with no logic in front of the register (432
flip-flops), and the OR of four banks moves to the next cycle. Map words now arrive three sys
cycles after `map_addr` instead of two, and jet words keep their two cycles. The readout meets map
words one tag stage later (`tag_3`). Yosys does not use the block RAM's own output register, so
that was not an option without block RAMs instantiated by hand and a model of that mode.

`tb_event_buffer` checks every map word exactly three cycles after its address, and `tb_readout`
models the new latency. Each was seen to fail on the old latency in Icarus. With the old
`evb_memory`, `tb_event_buffer` failed on the first map word (`slot 1 frame 2 map word 0`), and
with the old model `tb_readout` failed its `packet bytes` check.

## Result

| Seed | sys_clk on `81a2c6d` | sys_clk on `3617292` | Worst sys path on `3617292` |
|---|---|---|---|
| 1 | 167.64 MHz | 171.76 MHz | gray decode of the register read (`evb_sys`) into `reg_rdata`, 4.17 ns of 5.82 in routing |
| 2 | 168.38 MHz | 192.60 MHz | the same decode, 3.54 ns of 5.19 in routing |
| 3 | 163.69 MHz (FAIL) | 192.34 MHz | block RAM output into its bank register, 5.20 ns |

```
Info:   clk-to-q  4.26  4.26 Source memories.g_bank[6].memory.0.1.DOB17
Info:    routing  0.94  5.20 Net memories.g_bank[6].read_word[35] (44,46) -> (44,48)
Info:      setup  0.00  5.20 Source memories.bank_read[1]_TRELLIS_FF_Q_10.M
Info: 4.26 ns logic, 0.94 ns routing
```

| Seed | core_clk before | core_clk after | bx_clk before | bx_clk after |
|---|---|---|---|---|
| 1 | 132.80 MHz | 124.58 MHz | 97.29 MHz | 100.09 MHz |
| 2 | 127.13 MHz | 130.45 MHz | 103.78 MHz | 98.06 MHz |
| 3 | 133.73 MHz | 133.74 MHz | 102.03 MHz | 98.34 MHz |

Every clock passes on every seed. Core on seed 1 fell by 8 MHz with no core logic changed, which
is the placement variation of these small runs.

| Resource | `81a2c6d` | `3617292` |
|---|---|---|
| LUT4, CCU2C (synthesis) | 2,613, 129 | 2,551, 129 |
| TRELLIS_FF | 1,529 | 1,961 |
| TRELLIS_COMB (placed) | 3,059 | 3,089 |
| TRELLIS_RAMW | 29 | 29 |
| DP16KD | 28 | 28 |

`make ooc-readout` on seeds 1 to 3 gives the readout packetizer 171.59, 171.06 and 175.59 MHz with
the extra tag stage, against 166.53, 174.86 and 170.13 MHz on `81a2c6d`, with 3 flip-flops more
(run record Readout packetizer out of context).

The whole image packs (`nextpnr-ecp5 --pack-only` in `make test`) into 74,227 logic cells and
45,383 flip-flops on `3617292`, against 74,280 and 44,948 on `26e575d`.

`make lint-evb unit-evb synth-evb lint-readout unit-readout unit-readout-faults` passed on
`3617292`, and so did the top-level scenarios `short_readout`, `short_readout_arp`,
`short_readout_full`, `short_readout_polling`, `short_accepts` and `short_reset_sys_rx`, with
`short_loss_readout` failing as the known miss it was before. `make mutants-evb` caught all 23
planted faults of the unit in 144 s with three runs at a time. `make test JOBS=3` then passed all
40 steps in 835 s, with 49 of the 50 short scenarios passing and `short_loss_readout` the known
miss.

## With the slots of sys

The merge `0401b54` adds the handover register and the slot record of sys (review row y) to
the bank output registers. `make ooc-evb` on seeds 1 to 3 of it, with the same settings:

| Seed | core (120 MHz) | sys (166 MHz) | bx (53.4 MHz) |
|---|---|---|---|
| 1 | 121.79 | 168.63 | 102.67 |
| 2 | 126.42 | 194.36 | 95.17 |
| 3 | 120.70 | 193.24 | 101.94 |

Every clock passes on every seed. The unit packs into 3,083 TRELLIS_COMB and 2,044 flip-flops.
Core keeps the least margin, in the new path from the handover slot through the free mask into
the count of free slots:

```
Info:                          Sink core.free_count_TRELLIS_FF_Q_4.DI
Info:      setup  0.00  8.28 Source core.free_count_TRELLIS_FF_Q_4.DI
Info: 2.57 ns logic, 5.71 ns routing
Info: Max frequency for clock 'core_clk': 120.70 MHz (PASS at 120.00 MHz)
```

## Not checked

Hold time is not reported by these runs, and the whole image was not placed with this change. The
OR of the three group registers drives `map_data`, a port of the unit, so its path into the
readout is timed by neither out-of-context run. That path is one LUT level, as it was before.

## One-hot slot masks

The core side had less margin than the other core units, so its logic was changed for about a
third above the 90.18 MHz core clock. On `d149a70`, which derives the slots of sys once
(`e6a7988`), `make ooc-evb` gave core 124.88, 132.42 and 124.47 MHz on seeds 1 to 3. The worst
path on every seed ran from the handover register through the compare with `handover_slot`, the
free mask and the 16-input count into `free_count`, seven LUT levels and a carry chain:

```
Info:   clk-to-q  0.40  0.40 Source core.handover_slot_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.03 Source core.free_count_TRELLIS_FF_Q_4.DI
Info: 2.57 ns logic, 5.46 ns routing
Info: Max frequency for clock 'core_clk': 124.47 MHz (PASS at 120.00 MHz)
```

A registered one-hot copy of the handover slot (`handover_mask`) took the compare out of that
path and gave 127.21, 135.26 and 133.14 MHz. The worst path then ran from `verdict_slot` through
the 16-way multiplexer of `state[verdict_slot]` into the slot state registers. In `b979bc7` the
decision and the verdict also name their slot by a one-hot mask (`decided_mask`, loaded with the
decision, and `verdict_mask`, loaded with the verdict), so each slot's next state and the readout
queue entry read that slot's own state alone. The unit's behaviour at its ports is unchanged.

| Seed | core on `d149a70` | core on `b979bc7` | sys on `d149a70` | sys on `b979bc7` | bx on `d149a70` | bx on `b979bc7` |
|---|---|---|---|---|---|---|
| 1 | 124.88 MHz | 149.45 MHz | 194.10 MHz | 190.08 MHz | 98.83 MHz | 100.61 MHz |
| 2 | 132.42 MHz | 152.35 MHz | 184.09 MHz | 178.51 MHz | 94.45 MHz | 100.75 MHz |
| 3 | 124.47 MHz | 140.73 MHz | 169.61 MHz | 187.27 MHz | 95.95 MHz | 102.68 MHz |

Every clock passes on every seed, and core now has at least 1.22 ns of slack at 120 MHz. Its
worst path is the count of free slots itself, from a slot register through six or seven LUT
levels and the carry chain into `free_count`:

```
Info:   clk-to-q  0.40  0.40 Source core.handover_mask_TRELLIS_FF_Q_3.Q
Info: 2.39 ns logic, 4.71 ns routing
Info: Max frequency for clock 'core_clk': 140.73 MHz (PASS at 120.00 MHz)
```

The unit packs into 3,098 TRELLIS_COMB and 2,087 flip-flops, against 3,073 and 2,044 before.
Each seed now builds in its own folder (`build/evb/ooc_seed<n>/`), and the three seeds of
`d149a70` ran side by side.

`make lint-evb unit-evb` passed on `b979bc7` (Verilator and Icarus), and `make mutants-evb`
caught all 25 planted faults with one run at a time (468 s). The faults `split_window` and
`decision_lost_in_bx_reset` follow their line into the per-slot update. A bounded check in Yosys
(`miter -equiv` and `sat -seq 10 -set-init-zero`) found no input sequence of 10 core cycles from
the all-zero state on which the old and the new `evb_core` differ at `slot_states`,
`free_count`, `busy`, the queue and release handshakes, `decision_tag`, the status pulses or the
jet write enable and address. The same check over 25 cycles did not finish within its limit of
1,500 s, so this is no proof for longer sequences, and the map and jet write data, whose logic
did not change, were left out of it. Hold time was not reported, and the whole
image was not placed with this change.

## Queued list copies

A `list_ready` that came while the copy of an earlier list ran restarted the copy, so a 56-jet
frame followed within about 60 core cycles by a light frame lost its last records and its word 57.
In `24ca755` each frame slot keeps its copy request with the stamp and flags of word 57, a copy
starts only when none runs, and a verdict acts only while no copy runs or waits. The extended
`tb_event_buffer` failed on `b979bc7` in Verilator and Icarus at a gap of 3 cycles:

```
tb_event_buffer: FAIL at 224874000: slot 0 frame 32 jet word 1 is 00b43c916b03130816, expected 00a69e801882e9b67c
tb_event_buffer: stopped after 200 errors
```

With the error limit lifted, every gap tried from 3 to 59 cycles failed (3 to 52 in steps of 7,
then every cycle), gaps of 60 to 64 passed, and every turn of the three-list step failed. On
`24ca755` `make unit-evb` passes in both simulators, and `make mutants-evb` caught all 28 faults
in 595 s with three runs at a time, the three new faults of the copy included.

`make ooc-evb` on `24ca755`, with the same settings, the seeds run one after another:

| Seed | core on `b979bc7` | core on `24ca755` | sys on `b979bc7` | sys on `24ca755` | bx on `b979bc7` | bx on `24ca755` |
|---|---|---|---|---|---|---|
| 1 | 149.45 MHz | 145.45 MHz | 190.08 MHz | 192.01 MHz | 100.61 MHz | 101.95 MHz |
| 2 | 152.35 MHz | 144.74 MHz | 178.51 MHz | 177.62 MHz | 100.75 MHz | 102.82 MHz |
| 3 | 140.73 MHz | 137.01 MHz | 187.27 MHz | 188.36 MHz | 102.68 MHz | 101.05 MHz |

Every clock passes on every seed, and core keeps at least 1.03 ns of slack at 120 MHz, about
half again above its 90.18 MHz. The worst core path is still the count of free slots on every
seed, and none of the new registers is on it:

```
Info:   clk-to-q  0.40  0.40 Source status_crossing.source_value_LUT4_Z_21_B_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.30 Source core.free_count_TRELLIS_FF_Q_4.DI
Info: 2.34 ns logic, 4.96 ns routing
Info: Max frequency for clock 'core_clk': 137.01 MHz (PASS at 120.00 MHz)
```

The worst sys path is a map block RAM output into its bank register on seeds 1 and 2 (5.21 and
5.63 ns) and the gray decode of the register read into `reg_rdata` on seed 3 (5.31 ns).

| Resource | `b979bc7` | `24ca755` |
|---|---|---|
| LUT4, CCU2C (synthesis) | 2,582, 129 | 2,630, 129 |
| TRELLIS_FF (synthesis) | 2,085 | 2,089 |
| TRELLIS_DPR16X4 (synthesis) | 29 | 33 |
| TRELLIS_COMB (placed) | 3,098 | 3,175 |
| TRELLIS_FF (placed) | 2,087 | 2,091 |

The stamps and flags of the four waiting requests sit in distributed RAM (four DPR16X4). The
synthesis figures of `b979bc7` come from Yosys on its `evb_core` with the other sources of
`24ca755`, which are the same. Each nextpnr run took about 57 s, against about 29 s in the
records above, on a machine shared with other runs.

Hold time is not reported by these runs, and the whole image was not placed with this change.
