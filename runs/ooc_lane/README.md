# Out-of-context area and timing of the lane receiver, one side and the deskew

One lane receiver (`lane_rx`) and one side of 16 lanes (`lane_side`) were
placed and routed alone at 160 MHz, a third above the 120.24 MHz sclk. The
deskew was placed and routed at 120 MHz, a third above the 90.18 MHz core
clock. The command is `make ooc-lane` (Yosys `read_slang` and `synth_ecp5
-nowidelut`, then `nextpnr-ecp5 --out-of-context --85k --package CABGA554
--speed 8 --placer static --threads 1` with its default seed). Fmax is
nextpnr's figure for the routed design. LUT4, CCU2C and DPR16X4 are Yosys
cell counts, and COMB is nextpnr's TRELLIS_COMB count, which includes the
logic cells of the distributed RAM.

nextpnr places DELAYF and IDDRX2F only behind a real pad, which an
out-of-context run does not have. The flow therefore swaps them for fabric
stand-ins (`tb/unit/lane/ooc_io_cells.v`): a wire for the delay and four
registers on sclk for the gearbox. The receiver's paths then start at a
register, as they do behind the IDDRX2F.

## Result

| Unit | Clock | Fmax (MHz) | LUT4 | CCU2C | COMB | FF | DPR16X4 | MULT18X18D | nextpnr time |
|---|---|---|---|---|---|---|---|---|---|
| `lane_rx` before | sclk | 182.25 | 379 | 75 | 599 | 345 | 0 | 0 | 33 s |
| `lane_rx` after | sclk | 196.08 | 151 | 0 | 152 | 204 | 0 | 0 | 22 s |
| `lane_side` before | sclk | 163.29 | 7,541 | 1,292 | 12,079 | 5,847 | 128 | 0 | 198 s |
| `lane_side` after | sclk | 170.07 | 3,460 | 207 | 5,038 | 4,179 | 157 | 0 | 90 s |
| `lane_side` after | core | 244.62 | | | | | | | |
| `deskew` before | core | 137.87 | 3,031 | 243 | 3,831 | 2,513 | 30 | 1 | 91 s |
| `deskew` after | core | 148.41 | 2,914 | 239 | 3,702 | 2,827 | 30 | 1 | 62 s |

The `lane_rx` after row counts the receiver without the trainer, which is
shared by the 16 lanes of a side and appears only in `lane_side`. Two sides
and the deskew now take 2 x 5,038 + 3,702 = 13,778 COMB, against 27,989
before. The core side of `lane_side` (FIFO read pointers and the `lane_up`
synchronizers) was constrained at 160 MHz as well, which is stricter than it
needs.

Worst paths of the final runs:

```
lane_rx:   clk-to-q  0.40  0.40 Source idle_seen_TRELLIS_FF_Q_2_DI_..._TRELLIS_FF_DI.Q
           setup     0.00  5.10 Source write_pending_TRELLIS_FF_Q.DI
           1.48 ns logic, 3.62 ns routing
lane_side: clk-to-q  0.40  0.40 Source lane[13].receiver.pending_word_TRELLIS_FF_Q_7.Q
           setup     0.00  5.88 Source lane[13].receiver.pending_crc_bad_TRELLIS_FF_Q.DI
           1.65 ns logic, 4.22 ns routing
deskew:    clk-to-q  0.40  0.40 Source next_slot_TRELLIS_FF_Q_DI_..._TRELLIS_FF_DI.Q
           setup     0.00  6.74 Source status_stamp_valid_..._TRELLIS_FF_Q.CE
           1.48 ns logic, 5.26 ns routing
```

The side's worst path runs from the word register through the CRC update and
the zero check into the CRC error flag. The deskew's runs from the slot
decode through the delivered lanes of the frame into the enable of the slot
status registers.

## Where the logic was

Each part below is the set of LUT4 and CCU2C cells in the input cone of the
registers of one source block, stopped at registers and ports (a script over
the Yosys JSON netlist, not committed). A cell shared by the cones of several
blocks is split evenly among them, so a row is good to a few LUT4. The before
column comes from a Yosys run of the previous sources with the same flow,
which gave 7,636 LUT4 and 1,296 CCU2C in all, slightly more than the 7,541
recorded above from the earlier run.

| Part of one side (16 lanes) | LUT4 before | CCU2C before | LUT4 after | CCU2C after |
|---|---|---|---|---|
| training: state machine, dwell, window, tap, counters, scan figures, events | 2,297 | 995 | 401 (shared trainer) | 66 |
| idle and header compares, idle-run lookup, word select | 1,186 | 0 | 684 | 0 |
| idle runs (12 per lane) | 702 | 0 | 72 | 0 |
| frame tracker and slot decode | 465 | 160 | 270 | 0 |
| boundary decisions and event flags | in the rows above | | 449 | 0 |
| CRC | 466 | 0 | 367 | 0 |
| FIFO entry (pending registers and entry) | 759 | 0 | 491 | 0 |
| status multiplexers (16 lanes to one) | 1,115 | 0 | 0 | 0 |
| register answer | 177 | 4 | 201 | 4 |
| lane FIFO control (write and read pointers) | 258 | 96 | 262 | 96 |
| crossing transfer | 132 | 41 | 132 | 41 |
| synchronizers, mapping cells and ports | 43 | 0 | 123 | 0 |

In the deskew before the change, the sweep that fetches one lane's header
fields through 32-way multiplexers took about 1,100 LUT4, the reference bunch
counter and the 32 compares about 290, the slot outputs about 420, the
register read about 190 and the FIFO read strobes about 170. With
`-nowidelut` a 32-way multiplexer costs 31 LUT4 per bit, and a 16-way one
15, which is why the status multiplexers and the fetch were so large.

## Attempts

| Step | `lane_rx` COMB | `lane_rx` Fmax | `lane_side` COMB | `lane_side` Fmax | `deskew` COMB | `deskew` Fmax |
|---|---|---|---|---|---|---|
| before | 599 | 182.25 | 12,079 | 163.29 | 3,831 | 137.87 |
| shared trainer, status from its RAM | 225 | 185.56 | 6,303 | 178.54 | | |
| rotating idle groups, LFSR slot, CRC residue, status cleared by reset of the word registers | 167 | 184.98 | 5,300 | 166.47 | | |
| one-hot sweep in the deskew | | | | | 3,666 | 124.49 |
| pending-latency write one cycle later | | | | | 3,702 | 148.41 |
| word from nibbles, slip taken from the tracker | 152 | 196.08 | 5,038 | 170.07 | | |

Every step passed `make lint-lane unit-lane` before its out-of-context run.

## Changes

Training ran in every lane, although it is slow and rare. One trainer per side
now visits the 16 lanes in turn, one per sclk cycle, and keeps each lane's
training record and its three counters in distributed RAM (29 DPR16X4). The
lane keeps its state and tap in registers that the trainer writes, and three
event flags that hold an event until the trainer reads them. The status
registers read the record from the same RAM, which took the 16-to-1 status
multiplexers away. The first version dropped the data words that follow the
boundary found in state 5 until the trainer had moved the lane to state 6,
and the unit test failed on the retraining of the right side:

```
  FAIL  frame 153 bunch counter mismatch flag 1 (at 279.323 us)
  FAIL  frame 155 lane 23 in error gives zeros or its own words (at 282.960 us)
```

A lane in state 5 now writes the frame after its boundary, as it did when
state 6 followed two cycles later.

The idle runs were twelve saturating counters per lane read through a
three-way phase multiplexer. They are now the last four idle compares of each
offset, kept in three groups that rotate with the word phase, so the group of
the coming phase is always in the same registers. The slot counter is a 7-bit
LFSR with four flags instead of a binary counter with range compares, and the
CRC word is run through the CRC register, which is then checked for zero
instead of being compared with the word. The word at the slip offset is built
from one selected nibble per cycle instead of a 12-bit four-way multiplexer.

In the deskew the lane being swept is selected one-hot, and the one-hot
selection is carried down the pipeline, so the fetch and the per-lane flags
are AND-OR trees instead of 32-way multiplexers. This took 153 LUT4 off. The
run reached only 124.49 MHz, with the worst path from the keep rule into the
write enable of the pending-latency RAM:

```
           clk-to-q  0.40  0.40 Source s5_ok_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q_3.Q
           setup     0.27  8.03 Source pending.0.3$DPRAM_COMB3.WRE
```

The pending write and the update of its replace flag now take place one stage
later. The same lane is read again only in the next frame's sweep, so the
delay is safe, and the run reached 148.41 MHz.

nextpnr's report before packing shows how the side's 5,038 COMB arise:

```
Info:         logic LUTs:   3460/83640     4%
Info:         carry LUTs:    414/83640     0%
Info:           RAM LUTs:    628/10455     6%
Info:          RAMW LUTs:    314/20910     1%
```

Each DPR16X4 therefore costs six COMB, and the 128 DPR16X4 of the lane FIFOs
of a side take 768 COMB. A 16-bit FIFO entry would halve that, but it needs
the header fields spread over the spare bits of slots 1 to 6, the sweep of
the deskew started after slot 6, and 16-bit lanes in the `fifo_data` ports of
`lane_side` and `deskew`. It was not attempted.

## Not checked

Each unit ran on one seed only. The stand-ins leave the IDDRX2F to fabric
path and the DELAYF untimed. The strobe and count paths from bx into sclk and
the gray pointers from sclk to core cross between clocks that nextpnr does not
relate, so their routed delays belong in the crossing report of the full
design. The deskew keeps two copies of the latency RAM (for the sweep and for
the register read) and the lane FIFOs stay 30 bits wide (128 DPR16X4 per
side), both of which were left as they were.

## Lane monitor words

The retrain and missed-frame counters and the window word were added to the trainer record and
to the register answer of `lane_side`. `make ooc-lane` of `lane_side` (default seed, 160 MHz)
then failed:

```
Info: Max frequency for clock     'sclk': 148.32 MHz (FAIL at 160.00 MHz)
```

The worst path ran from the registered address through the trainer's RAM read and the window
subtract (last less first plus one) into the held status word. The side now holds the window
ends with a flag and forms the width in the answer cycle, after the held word, where it runs in
parallel with the offset decode.

| `lane_side` | sclk Fmax (MHz) | COMB | FF | RAMW |
|---|---|---|---|---|
| before the monitors (`736590c`) | 163.75 | 5,155 | 4,199 | 157 |
| width behind the RAM read | 148.32 (FAIL) | 5,487 | 4,286 | 165 |
| width in the answer cycle | 163.93 | 5,517 | 4,293 | 165 |

The before row was run on the lane files of `736590c` with the same command. One seed only.
