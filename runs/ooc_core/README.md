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
