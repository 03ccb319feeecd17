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

## Smaller lane sides

The whole image packed into 79,322 of the 83,640 logic cells on `3c2b16c`
(79,437 on `ba9c1fa`, which did not route), and the lane sides with the
deskew took 15,273 of them. The before rows below are the sources of
`3c2b16c`. The after rows are those of `5486e06` for `lane_rx` and
`lane_side` and of `035da6b`, which changes only the deskew, for the deskew.
The commands are those above: `make ooc-lane` on the default seed and
`make ooc-deskew` on seeds 1 and 2. LUT4, CCU2C, FF and DPR16X4 are Yosys
counts, COMB is nextpnr's TRELLIS_COMB and Fmax is the routed figure.

| Unit | Clock | Fmax (MHz) | LUT4 | CCU2C | COMB | FF | DPR16X4 |
|---|---|---|---|---|---|---|---|
| `lane_rx` before | sclk | 204.25 | 167 | 0 | 168 | 206 | 0 |
| `lane_rx` after | sclk | 213.49 | 143 | 0 | 144 | 198 | 0 |
| `lane_side` before | sclk | 156.42 (FAIL) | 3,887 | 227 | 5,565 | 4,819 | 165 |
| `lane_side` after | sclk | 177.24 | 3,604 | 127 | 4,662 | 4,579 | 117 |
| `deskew` before | core | 125.63 | 3,392 | 266 | 4,258 | 2,962 | 30 |
| `deskew` after | core | 131.48 | 3,235 | 266 | 4,101 | 2,962 | 30 |

| Deskew with 32 FIFOs | Seed | core (MHz) | sclk_l (MHz) | sclk_r (MHz) | LUT4 | CCU2C | COMB | FF | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| before | 1 | 128.24 | 184.47 | 183.89 | 4,024 | 458 | 7,066 | 5,210 | 286 |
| before | 2 | 130.23 | 175.96 | 168.66 | | | | | |
| after | 1 | 126.29 | 209.47 | 211.24 | 4,097 | 270 | 5,935 | 4,698 | 190 |
| after | 2 | 133.49 | 200.56 | 192.79 | | | | | |

One side takes 903 fewer COMB (16 %) and the deskew 157 fewer, so the
out-of-context units add up to 2 x 4,662 + 4,101 = 13,425 COMB against
15,388 before. The sources of `3c2b16c` already missed 160 MHz in
`lane_side` on the default seed, with the trainer's record running through
the next-state decision into its RAM write:

```
before: clk-to-q  0.40  0.40 Source trainer.b_record_TRELLIS_FF_Q_17.Q
        setup     0.00  6.39 Source trainer.records.0.32$DPRAM_COMB3.WD
        1.48 ns logic, 4.92 ns routing
after:  clk-to-q  0.40  0.40 Source lane[8].receiver.run_full_TRELLIS_FF_Q_3.Q
        setup     0.00  5.64 Source lane[8].receiver.in_data_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE
        1.48 ns logic, 4.17 ns routing
```

In the whole image, `make test` synthesizes and packs the design. The
before figures are the same steps on `3c2b16c`, and the unit split is
`scripts/unit_utilization.py` on the packed design of each:

| Image | Logic cells | LUT4 | CCU2C | FF | DPR16X4 | Lane unit cells | Lane unit LUT4 | Lane unit FF |
|---|---|---|---|---|---|---|---|---|
| `3c2b16c` | 79,322 (94.8 %) | 50,796 | 9,058 | 45,614 | 620 | 15,273 | 11,013 | 12,501 |
| `035da6b` | 77,549 (92.7 %) | 50,227 | 8,874 | 45,194 | 524 | 13,724 | 10,598 | 12,188 |

The image is 1,773 cells smaller. The script assigns the cells that nextpnr
renames by their neighbours, and with unchanged RTL the readout, the merge
and the event buffer moved by up to 828 LUT4 between them, so the split of
the lane unit is good to a few hundred cells and the total is the firmer
figure.

### Where the logic goes

The parts are the input cones of the registers of each block, as in the
section above (a script over the Yosys JSON, not committed), with shared
cells split evenly. A DPR16X4 costs six COMB.

| Part of one side | LUT4 before | CCU2C before | LUT4 after | CCU2C after |
|---|---|---|---|---|
| 16 lane receivers (`lane_rx`) | 2,583 | 0 | 2,276 | 0 |
| 16 lane FIFOs, pointers and head | 349 | 96 | 471 | 0 |
| 16 lane FIFOs, RAM | 128 DPR16X4 | | 80 DPR16X4 | |
| trainer, without its 37 DPR16X4 | 412 | 82 | 385 | 82 |
| register answer | 390 | 8 | 315 | 4 |
| crossing transfer | 140 | 41 | 142 | 41 |
| synchronizers | 12 | 0 | 12 | 0 |

| Part of one `lane_rx` (alone) | LUT4 before | LUT4 after |
|---|---|---|
| CRC register, CRC check and event flags | 57.8 | 34.1 |
| idle and header compares | 30.3 | 28.6 |
| FIFO entry | 29.3 | 30.0 |
| word select (nibble of the slip) | 17.5 | 18.5 |
| tracker and slot flags | 17.4 | 16.9 |
| training state from the trainer | 8.9 | 8.9 |
| idle runs | 4.1 | 4.1 |

A side is now 16 x (143 LUT4 of receiver, about 30 LUT4 and 5 DPR16X4 of
FIFO) plus about 850 LUT4, 127 CCU2C and 37 DPR16X4 of trainer, registers
and transfer. The receivers are about half of its COMB. In the deskew the
slot outputs fell from about 470 to 315 LUT4. The other large parts are
unchanged: the bunch reference and the 32 bunch compares about 610 LUT4, the
one-hot fetch of the swept lane's header fields about 540, the read control
of the 32 lanes about 600 and the register read about 190.

### Changes

| Commit | Change | `lane_side` COMB | sclk (MHz) | `deskew` COMB | core (MHz) |
|---|---|---|---|---|---|
| `3c2b16c` | before | 5,565 | 156.42 | 4,258 | 125.63 |
| `274dab7` | 20-bit FIFO entry | 5,342 | 163.00 | 4,279 | 127.73 |
| `4c89482` | gray-only FIFO pointers | 5,169 | 151.19 | | |
| `323cdde` | trainer write a cycle later, fresh bit ahead, held record | 5,036 | 168.46 | | |
| `5486e06` | CRC one nibble per cycle | 4,662 | 177.24 | | |
| `035da6b` | slot words without reset | | | 4,101 | 131.48 |

The FIFO entry was 30 bits wide and took 8 DPR16X4 per lane, although only
the header needs more than 14 bits and the deskew used two of the four slip
bits. The tap now goes with the bunch counter in slot 1, the CRC flag of slot
67 shares a bit with the transfer flag of the header, and the entry is 20
bits in 5 DPR16X4. The three-way choice in front of the entry costs five
LUT4 more per lane than the masks it replaces, which the flip-flops' set and
reset had absorbed, so a lane saves about 14 COMB and 18 flip-flops. Every
lane that measures a latency delivers slot 1, so the stamp is unchanged.

Each FIFO pointer was a binary count with a carry chain and a gray copy.
The gray count now steps itself, and the RAM is addressed with binary bit 3
(gray bits 4 and 3 XORed) beside gray bits 2 to 0, which is a different word
for any 16 successive counts. This removes 6 CCU2C and 8 flip-flops per
lane for about 9 LUT4 more.

The status read and the trainer were on the slowest sclk paths. The trainer
writes its record back one cycle after it passes the lane its state, with
the retrain count added then, and looks the fresh bit of the next lane up a
cycle ahead. The side works out the lane number of a read when it takes the
request, holds the record as it leaves the RAM, and forms the words in the
answer cycle. The four held words and the choice in front of them went with
it.

The CRC register took one 12-bit step per word. It now takes the newest
nibble of the slip in every cycle of the frame, four bits at a time, which
gives the same value because the data words follow each other every third
cycle, and the header load goes into the flip-flops' set and reset once the
register has no reset of its own. In a module of its own the register with
its zero check took 42 LUT4 before and takes 16 now. This took 24 LUT4 off
every lane.

The slot words of the deskew were cleared by the core reset, so the zeroing
of a lane took a LUT4 in front of every bit. The core takes them only with
`slot_valid`, which keeps its reset. Without a reset of their own the
zeroing goes into the set and reset, and six of the twelve bits of a lane
need no LUT4.

### Checks

`make lint-lane unit-lane unit-lane-transfer` passed on every commit in the
table, `make test JOBS=3` on `5486e06` and `make test JOBS=4` on `035da6b`
with these records. The only scenario that failed is `short_loss_readout`, a
listed known miss of the readout. The summaries
of `tb_lane` (latency errors, delays, FIFO fill, pace) are the same line for
line as before. A copy of `tb_lane` that writes every deskew slot with its
status, every register answer of both sides and of the deskew, `lane_up`
and the FIFO reads in every core cycle, and every state that the trainers
give a lane, gave the same traces (125,664 and 75,589 lines for the full and
the short run) on `3c2b16c`, `323cdde`, `5486e06` and `035da6b`. Only slots
with `slot_valid` are written, so the trace does not see the slot words
between slots, which the last change leaves uncleared. The copy is not
committed. Two planted faults were run with it once by hand. Taking the tap
from the header entry changed the first latency read (trace line 30,158) and
failed 32 checks of the full run. Stepping the CRC only in the cycle of each
word changed the lane error masks from line 22,764 and failed 334 checks.

### Not checked

Each out-of-context unit ran on one seed, the deskew with its FIFOs on two.
The whole image was packed but not placed or routed again, so whether it
now routes is open. Other cuts were weighed and not made. A 4-bit gray
pointer would save about 8 LUT4 per lane but leave 15 words in the RAM
against the 16 of the specification. The bunch reference could be taken from
the OR of the slot-1 words for about 120 LUT4 less, but that OR is zero when
the lowest lane of the frame restarts at slot 1, where the reference is now
the next lane. The fetch of the header fields and the compares of the 12
offsets per lane work on every lane in one cycle and were left as they are.

## Registered lane-up flag

On `5100378`, where `lane_rx` gives `up` from a register and the lane FIFOs take their resets
from one sys request per side, the lane side on placer seed 1 meets sclk 160 MHz at 170.10 MHz
(core 246.37) and the receiver at 192.23 MHz, against 177.24 MHz for the lane side on
`81e8d05`. The deskew was not run again on this commit.
