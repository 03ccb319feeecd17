# Out-of-context timing of calibration and merge

Both units were placed and routed alone at a 120 MHz target, a third above the
90.18 MHz core clock, with `make ooc-core` (Yosys `read_slang` and
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --85k --package
CABGA554 --speed 8 --placer static --seed 1 --freq 120`). Each unit met the
target after one fix. Fmax is nextpnr's figure for the routed design. LUT4 and
CCU2C are Yosys cell counts, and COMB is nextpnr's TRELLIS_COMB count.

## Result

| Unit | Fmax (MHz) | LUT4 | CCU2C | COMB | FF | DP16KD | MULT18X18D | DPR16X4 | nextpnr time |
|---|---|---|---|---|---|---|---|---|---|
| `tower_calibration` | 136.39 | 707 | 198 | 1,241 | 3,160 | 16 | 32 | 0 | 164 s |
| `jet_merge` | 154.23 | 3,184 | 1,088 | 6,512 | 3,978 | 3 | 4 | 125 | 145 s |

Worst paths after the fixes:

```
tower_calibration: clk-to-q 4.10 4.10 Source g_table[13].table_ram.0.0.DOA1
                   setup    0.00 7.33 Source read_group_TRELLIS_FF_Q_55.DI
                   4.64 ns logic, 2.69 ns routing
jet_merge:         clk-to-q 0.40 0.40 Source scale_done_TRELLIS_FF_...Q
                   setup    0.00 6.48 Source insert_scaled_TRELLIS_FF_Q_9.DI
                   1.29 ns logic, 5.19 ns routing
```

## Merge: one insertion per cycle did not fit

The first merge compared the new key with all 56 sorter entries and shifted
the entries in the same cycle. It reached 88.31 MHz:

```
ERROR: Max frequency for clock 'clk': 88.31 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source insert_key_TRELLIS_FF_Q.Q
Info:      setup  0.00 11.32 Source sort_index[0]_TRELLIS_FF_Q_59.DI
Info: 1.65 ns logic, 9.67 ns routing
```

The key fans out to 56 comparators, and each comparator result fans out to
the 66 entry bits it steers. The fix registers the comparator results and
shifts in the next cycle, so a jet is inserted every second cycle. Four jets
per round of 10 cycles still fit, and the engines must now keep jet groups at
least 9 cycles apart. That gave 149.08 MHz.

The same run showed 6,123 LUT4 and a fifth multiplier. A frame-slot index
multiplied by the field width had been mapped to a MULT18X18D, and is now a
loop over the slots. The energy-scale lookup (four 32-way muxes of 16 bits)
took about 1,650 LUT4, so the scale moved into distributed RAM with one copy
per engine and one for the register bus. The comparators are now the carry
out of `key + ~new_key` with the inverse registered once, which saved about
1,300 LUT4 of per-bit inverters.

| Merge | Fmax (MHz) | LUT4 | CCU2C | FF | MULT18X18D |
|---|---|---|---|---|---|
| before | 88.31 | 6,097 | 1,035 | 3,820 | 5 |
| after | 154.23 | 3,184 | 1,088 | 3,978 | 4 |

## Calibration: table read-back after the RAM

The first calibration run gave 131.96 MHz (76 s). After the read-back mux was
rewritten as a loop over the 16 lane pairs, it fell to 97.92 MHz:

```
ERROR: Max frequency for clock 'clk': 97.92 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  4.10  4.10 Source g_table[0].table_ram.0.0.DOA11
```

The DP16KD output has a clock-to-out of 4.10 ns without its output register,
and a 16-way mux followed it into `table_rdata`. The read-back now passes
through two register stages (a 4-way mux per group of four pairs, then a
4-way mux), which adds one cycle to a table read.

| Calibration | Fmax (MHz) | COMB | FF |
|---|---|---|---|
| before | 97.92 | 1,271 | 3,087 |
| after | 136.39 | 1,241 | 3,160 |

## Not checked

These runs time the units alone on seed 1 only, with their ports unplaced.
Hold is not reported by nextpnr in out-of-context mode. `decision_output` and
the register decoder were not timed alone, and the bx half of the decision
FIFO is left to the full-device run.

## Calibration: copies of the lane valids

In the sign-off record of the whole image (Timing sign-off flow on the whole
image, section Other nets that span the die) the first stage of the tower
valid, `tower_pipe[0]`, loaded the table entries and raw words of all 32
lanes (961 users) and spanned the calibration row, and `col_valid` fed
1,130 flip-flops of the seed finder and the engines across the die. The
first and third stages of the valid now load their lanes in eight copies,
one per group of four lanes, and `col_valid` has four copies for the
engines and one for the finder, each with `keep`. No cycle moves.

`make ooc-core` on `ba9c1fa` and on `63e9094`, with nextpnr called through a
wrapper that added `--write` and `--detailed-timing-report` for
`scripts/wide_nets.py`:

| Calibration | Fmax (MHz) | LUT4 | CCU2C | COMB | FF | DP16KD | MULT18X18D | nextpnr time |
|---|---|---|---|---|---|---|---|---|
| `ba9c1fa` | 136.39 | 707 | 198 | 1,241 | 3,160 | 16 | 32 | 38 s |
| `63e9094` | 141.28 | 707 | 201 | 1,251 | 3,179 | 16 | 32 | 40 s |

The worst path is still the table read-back from the RAM output (7.08 ns,
4.64 of it logic). `jet_merge` is unchanged and gave the same 154.23 MHz.
The lane valids before and after, from `scripts/wide_nets.py`:

| Net | Users | Span (tiles) | Worst arrival (ns) |
|---|---|---|---|
| `tower_pipe[0]` before | 961 | 59 | 2.58 |
| `tower_pipe[2]` before | 385 | 59 | 2.57 |
| `entry_load[0..7]` after | 120 or 121 each | 19 to 34 | 1.88 to 2.32 |
| `raw_load[0..7]` after | 48 to 54 each | 15 to 26 | 1.63 to 2.05 |

Out of context the multipliers are not locked lane by lane, so the spans
are shorter than in the floorplanned image. The copies of `col_valid` leave
the unit through ports and are not timed here.

## Merge: sorter on half the cells

In the whole image of `ba9c1fa` the merge took 7,337 logic cells against the
requirements' estimate of 3,500 LUTs (`runs/full_pnr_integrated/`). `make
ooc-core` on `3c2b16c` gave 6,512 TRELLIS_COMB for `jet_merge` alone: 3,186
LUT4, 2,576 carry halves and 750 cells of distributed RAM (125 DPR16X4 at four
RAM and two write-port cells each). Synthesizing copies of the unit with one
part removed put about 3,900 of the cells in the sorter and its lists: the 56
comparators of 27 bits (784 CCU2C, 1,568 cells), a 2:1 mux on every key bit
to shift the 56 keys (1,490 LUT4), the index shift (about 400 LUT4), the kept
lists (84 DPR16X4, 504 cells) and their 56:1 read mux (about 330 LUT4). The
trigger sums and compares took about 840 cells and the energy-scale copies
240.

The sorter was rebuilt in two steps, with every port cycle kept:

- `4918fa6` keeps the keys where they arrive. A jet's rank is the count of
  higher keys, and only the 6-bit arrival indices shift, so the key muxes are
  gone. The last jet of a frame can still be on its way to the shift when the
  list is kept, and its rank and index are kept beside the list. Adding and
  decoding the rank in the cycle of the shift reached 94.66 MHz, so the rank
  is registered first. Comparing the read index with the kept rank ahead of
  the 56:1 mux then reached 105.44 MHz. The read now takes a third 28:1 mux
  on the odd entries, so the compare runs beside the muxes (169.32 MHz,
  5,784 cells).
- `51f71ae` puts the keys in a ring that turns by one entry with each jet.
  28 comparators on the even entries see the odd ones after the turn, so each
  jet uses the two cycles it already had. Counting the two halves as a chain
  of adds reached 111.50 MHz, and synthesis chained the 56 rank compares of
  the shift (105.22 MHz). The count is now seven four-input counters and an
  adder tree, the second half added on top of the first, and the rank is
  decoded in two halves of three bits kept apart in synthesis.

| `jet_merge` | `3c2b16c` | `51f71ae` |
|---|---|---|
| Fmax (MHz) | 154.23 | 127.42 |
| TRELLIS_COMB | 6,512 | 4,593 |
| of which LUT4 | 3,186 | 2,089 |
| of which carry halves | 2,576 | 1,730 |
| of which distributed RAM | 750 | 774 |
| FF | 3,978 | 3,991 |
| DP16KD, MULT18X18D | 3, 4 | 3, 4 |
| nextpnr time | 84 s | 62 s |

| Part | `3c2b16c` | `51f71ae` |
|---|---|---|
| Comparators | 56 of 14 CCU2C, 1,568 cells | 28 of 14 CCU2C, 784 cells |
| Key store | 56 x 27 flip-flops, each behind a 2:1 mux (1,490 LUT4) | ring of 56 x 27 flip-flops, a mux on entry 0 only |
| Rank | the compares themselves | 7 four-input counters and an adder tree |
| Index shift | 336 muxes steered by the compares | 336 muxes steered by the decoded rank |
| Kept lists and read | 84 DPR16X4, one 56:1 mux | 88 DPR16X4, three 28:1 muxes and the late entry (265 cells more) |

The part figures come from Yosys `stat` on copies with one part removed, so
they are approximate. The whole-unit figures are nextpnr's. The worst path
is now the rank count into the kept rank of the last jet:

```
clk-to-q 0.40 0.40 Source above_TRELLIS_FF_Q_8.Q
logic    0.18 1.28 Source quad_count_LUT4_Z_15.F
logic    0.29 6.45 Source rank_count_CCU2C_S1$CCU2_COMB1.F
setup    0.00 7.85 Source late_rank.0.1$DPRAM_COMB1.WD
2.18 ns logic, 5.67 ns routing
```

The `3c2b16c` column was run again through the same commands on this
machine, since the unit had not changed from `ba9c1fa`.

`make lint-core unit-core sim-short` passed on `51f71ae`. Before the commit
the new unit was also run in lockstep with the unit of `3c2b16c` in a
Verilator testbench that is not kept in the repository: random groups 9 to
13 cycles apart, `frame_done` with the last group or up to 7 cycles later,
keys with many ties, energy-scale writes and condition changes during
frames, and a random `list_slot` and `list_index` in every cycle. Over three
runs of 30,000 frames (2.8 million cycles each) every output agreed in
every cycle. With overruns and core resets added, the list reads differed
only beyond a frame's length, in frames of more than 56 jets, and in a slot
whose buffer a later frame had reused after a reset. The testbench sorted
most differences into these cases itself, and the few it left were traced
by hand to the last of them. The testbench caught
two faults of the ring version before the commit, a key register that was
loaded in the second compare cycle and a count one cycle too late for the
kept list.

The whole image was synthesized with `make synth` on both commits and packed
with `nextpnr-ecp5 --pack-only` and the real pins, then split by unit with
`scripts/unit_utilization.py`:

| Whole image, packed | `3c2b16c` | `51f71ae` |
|---|---|---|
| Logic cells | 79,322 (94.8 %) | 77,364 (92.5 %) |
| of which the merge | 7,307 | 5,317 |
| Flip-flops | 45,614 | 45,611 |

Not checked: the list read path starts at the `list_slot` and `list_index`
ports and is not timed out of context. It now holds the rank compare beside
the muxes and the late entry after them. The run is seed 1 only, and the
margin is 0.48 ns at 120 MHz against 1.85 ns before. The whole image was
packed but not placed or routed.

## Merge: a frame_done that waits for the frame before

A frame without records can give its `frame_done` two cycles after the frame before, while
that frame still has records in the batch. The merge flagged an overrun and gave one decision
for both frames. In `b330538` such a `frame_done` waits with its frame information in a register
of its own until the frame before is closed. The new step of `tb_jet_merge`, a frame without
records done 2 to 12 cycles after a frame with four records pending, fails on the merge of
`89e7ed6` in Icarus from a gap of 2 cycles:

```
tb_jet_merge: FAIL at 61954000: decision 4801, expected 2801
tb_jet_merge: FAIL at 62165000: gap 2: 1 decisions missing
tb_jet_merge: 0 passed, 1 failed (56 errors)
```

On `b330538` `make lint-core` and `make unit-core` pass. `make ooc-core-jet_merge` gave
127.08 MHz on seed 1 (119 s). Seeds 2 and 3 were run on both commits with the same Yosys
and nextpnr commands, three runs side by side, from a copy of `jet_merge.sv` taken out of
each commit:

| Seed | `89e7ed6` | `b330538` |
|---|---|---|
| 1 | 129.28 MHz, pass | 127.08 MHz, pass |
| 2 | 115.09 MHz, fail | 120.11 MHz, pass |
| 3 | 123.72 MHz, pass | 123.69 MHz, pass |

| Resource | `89e7ed6` | `b330538` |
|---|---|---|
| LUT4, CCU2C (Yosys) | 2,112, 711 | 2,148, 711 |
| TRELLIS_FF | 3,991 | 4,057 |
| TRELLIS_DPR16X4 (Yosys) | 129 | 125 |
| TRELLIS_COMB (placed) | 4,618 | 4,630 |

With the waiting `frame_done` alone, seed 1 gave 113.40 MHz (fail), again on the rank count
into the write port of the distributed RAM that kept the late rank (8.82 ns, 6.64 ns of it
routing, 0.80 ns in the RAM's write slice). `b330538` therefore also keeps the late rank and
index of the four buffers in flip-flops (`ram_style = "logic"`), 48 flip-flops instead of four
DPR16X4, and the figures above include that.

The worst path on `89e7ed6` is the rank count into the kept rank of the last jet on every
seed (8.69 ns on seed 2, 6.51 ns of it routing). On `b330538` it is the decoded rank into the
index shift on every seed (8.33 ns on seed 2, 5.95 ns of it routing). Neither path passes the
new register. The unit sits close to its 120 MHz target, and the seed moves it by more than the
change does: one seed in three missed the target on `89e7ed6` and none on `b330538`.

Not checked: hold time, and the whole image with this change placed and routed. The read of
the late rank is now a multiplexer of flip-flops instead of a distributed RAM read, on the list
read path from `list_slot`, which no out-of-context run times.
