# Readout packetizer out of context

`sys_readout` was placed and routed alone with `make ooc-readout` (Yosys `read_slang` and
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --85k --package CABGA554
--speed 8 --placer static --threads 1`, seed 1), with its clock constrained to 166 MHz, the
target that the other sys units use for the 125 MHz sys clock. The run was made on the commit
that added this record.

## Result

| Clock | Fmax | LUT4 | CCU2C | FF | DPR16X4 | Block RAM |
|---|---|---|---|---|---|---|
| clk (sys) | 166.53 MHz, PASS at 166 MHz | 944 | 122 | 945 | 18 | 0 |

```
Info: Max frequency for clock 'clk': 166.53 MHz (PASS at 166.00 MHz)
```

The worst path runs from the registered request address through the decode of the counter
addresses into the read data register, with 1.29 ns of logic and 4.71 ns of routing.

## After the reply budget

The reply budget and the third readout buffer changed the network stack, not `sys_readout`.
`make ooc-readout` was run again on `ef63c1c` and gave the same unit and figure:

```
ooc-readout: Max frequency for clock 'clk': 166.53 MHz (PASS at 166.00 MHz)
```

## Not checked

One seed only. The unit has not yet been placed with the event buffer, the network stack and
the rest of the image.

## Map words one cycle later

The event buffer now gives map words three cycles after their address (run record Event buffer
out of context), and `sys_readout` meets them with a fourth tag stage. `make ooc-readout` ran on
seeds 1 to 3 on `81a2c6d` and on `3617292`.

| Seed | `81a2c6d` | `3617292` | Worst path on `3617292` |
|---|---|---|---|
| 1 | 166.53 MHz | 171.59 MHz | payload FIFO read pointer into `ro_data`, 4.35 ns of 5.83 in routing |
| 2 | 174.86 MHz | 171.06 MHz | the same, 4.37 ns of 5.85 |
| 3 | 170.13 MHz | 175.59 MHz | into the read data register, 4.40 ns of 5.70 |

Synthesis gives 944 LUT4 and 122 CCU2C as before, and 948 flip-flops against 945. The unit meets
166 MHz on every seed before and after. On `81a2c6d` seeds 1 and 2 were limited by the request
address decode into the read data register and seed 3 by the FIFO read pointer into `ro_data`.

## Without the abort

The abort input, its stop sequence, the marker byte and `READOUT_EVENTS_ABORTED` were removed
on `ae24b82`, because the image tied the input low. `make ooc-readout` ran on seeds 1 to 3 on
`6f9bb1f`, whose readout is that of `ae24b82`. The readout of `d9d1468`, before the change, is
that of `3617292`.

| Seed | `3617292` | `6f9bb1f` | Worst path on `6f9bb1f` |
|---|---|---|---|
| 1 | 171.59 MHz | 182.12 MHz | request address decode into the read data register, 4.20 ns of 5.49 in routing |
| 2 | 171.06 MHz | 186.08 MHz | the same, 3.90 ns of 5.38 |
| 3 | 175.59 MHz | 183.08 MHz | the same, 3.99 ns of 5.47 |

```
ooc-readout: Max frequency for clock 'clk': 182.12 MHz (PASS at 166.00 MHz)
```

Synthesis gives 863 LUT4, 106 CCU2C, 912 flip-flops and 18 DPR16X4, against 944, 122, 948 and
18 on `d9d1468`. In the whole image, `nextpnr-ecp5 --pack-only` gives 73,986 `TRELLIS_COMB`
in `make test JOBS=3` on `6f9bb1f` (passed in 489 s) against 74,076 in `make pack` on `d9d1468`,
with 45,430 flip-flops, 134 block RAMs and 37 multipliers on both. The image saves far less
than the unit alone, because with the input tied low Yosys had already reduced the abort's
registers to constants there.
