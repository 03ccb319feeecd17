# Out-of-context timing of the deskew with its 32 lane FIFOs

In the routed whole image the worst core path ran from the read pointer of a
lane FIFO on the right side through the FIFO's distributed RAM, the window
and read logic of the deskew and back to the read pointer of a FIFO on the
left side, and crossed the die twice. The deskew was therefore placed and
routed together with its 32 lane FIFOs, with the FIFO heads, the read enables
and the readiness of the deskew moved into registers.

The command is `make ooc-deskew` (Yosys `read_slang` and `synth_ecp5
-nowidelut` on `tb/unit/lane/ooc_deskew.sv`, then `nextpnr-ecp5
--out-of-context --85k --package CABGA554 --speed 8 --placer heap --threads 1`
on seeds 1 and 2 side by side). `tb/unit/lane/ooc_deskew_clocks.py` sets core
to 120 MHz and both write clocks to 160 MHz, a third above 90.18 and
120.24 MHz, and `tb/unit/lane/ooc_deskew_check.py` fails a run that misses any
of them. The wrapper adds only the `lane_up` synchronizers of the lane sides.
The before rows are the sources of `736590c` with the same wrapper, less the
`more` flag that did not exist then (`OOC_DESKEW_ROOT` and `OOC_DESKEW_TOP`).
The after rows are the sources of `ba9c1fa`. Fmax is nextpnr's figure for the
routed design, LUT4, CCU2C and FF are Yosys cell counts, and COMB is
nextpnr's TRELLIS_COMB count.

## Result

| Sources | Seed | core (MHz) | sclk_l (MHz) | sclk_r (MHz) | LUT4 | CCU2C | COMB | FF | DPR16X4 | nextpnr time |
|---|---|---|---|---|---|---|---|---|---|---|
| before | 1 | 65.21 | 189.18 | 191.24 | 3,578 | 450 | 6,588 | 4,148 | 286 | |
| before | 2 | 68.30 | 173.82 | 180.12 | | | | | | |
| after | 1 | 133.39 | 191.09 | 178.79 | 4,030 | 458 | 7,072 | 5,210 | 286 | 388 s |
| after | 2 | 134.32 | 177.46 | 164.42 | | | | | | 307 s |

Both seeds meet every target after the change. The head registers, the
registered reads, readiness and window registers and the pace add 1,062
flip-flops, 452 LUT4 and 484 COMB.

Worst core paths, from the reports:

```
before seed 1: 15.33 ns (3.74 logic, 11.59 routing, 15 logic steps)
               lane[30].fifo.read_gray -> lane[29].fifo.read_ptr
before seed 2: 14.64 ns (3.56 logic, 11.08 routing, 15 logic steps)
               lane[22].fifo.read_gray -> lane[25].fifo.read_gray
after seed 1:   7.50 ns (2.94 logic,  4.56 routing, 20 logic steps)
               stamp pipeline -> status_stamp_valid (stamp and frame status)
after seed 2:   7.45 ns (1.84 logic,  5.61 routing,  8 logic steps)
               FIFO head of a lane -> state (window end into the state)
```

Before the change the worst path is the one of the routed image: a FIFO's
read pointer addresses its RAM, the head word and the FIFO flags go through
the window count and the read enables of the deskew, and the read enable
moves the pointer of another FIFO. It takes 15.33 ns here against 17.63 ns
in the routed image, where the two lane sides sit at opposite edges of the
die.

## Steps

| Step | core seed 1 | core seed 2 | Worst core path |
|---|---|---|---|
| before | 65.21 | 68.30 | FIFO pointer, RAM, window and read enables, FIFO pointer |
| head registers, registered reads and window lanes | 110.05 | 106.93 | FIFO head through the lowest-lane carry chain into `slot_word` |
| lowest lane in groups of four, parallel pace sums | 103.19 | 98.78 | FIFO head through the wide `issue` into its 1,000 loads |
| readiness registered a cycle ahead from `more` | 105.04 | 104.43 | FIFO head through the frame error count into its adder; FIFO head through the lowest-lane search into `slot_word` |
| lowest lane from the frame register, frame counters from the registered status | 113.61 | 119.70 | timer and pace compares into the readiness; FIFO head into the window count |
| window count in the closing cycle | 93.76 | 94.27 | window lanes through the count and the majority rule into the reads |
| time-out compares a cycle ahead, window counted from a register a cycle later | 135.54 | 128.90 | slot decode into the stamp status; FIFO head into `slot_word` |
| pace started from the last header of the frame | 117.33 | 119.67 | frame register through the lowest-lane search into `slot_word` |
| lowest lane from the next frame register, registered | 103.46 | 101.64 | FIFO head through the frame update into the lowest-lane register |
| lowest lane from the frame register, registered, slot 1 held a cycle after a lane leaves | 133.39 | 134.32 | stamp pipeline into the stamp status; FIFO head into the state |

Each step passed `make lint-lane`. `make unit-lane-side` ran after steps 1,
2, 3, 6, 7 and the last. After steps 1 to 3 its only failure was the FIFO
fill check, whose limit was still 12 words (see the specification, section
FIFO depths), and it passed after the others. Steps 4, 5 and 8 changed only
where a value is registered or counted, and step 8 was undone by the last.

The readiness of the next cycle is the register that made the difference. A
slot is issued only when every lane of the frame holds it, and that test over
32 heads drove about 1,000 clock enables. The deskew now works it out a cycle
ahead: a lane is ready when its head stays, when its FIFO replaces the head
(`more`, the compare of the FIFO's own pointer registers), or when it leaves
the frame in that cycle. `tb_lane` checks in every cycle that no slot is
issued while a lane of the frame lacks its head.

Counting the window's lanes in the closing cycle, straight from their
register, made the majority rule too long. The count now takes its own cycle,
so the window closes two cycles after it ends instead of one. Reads are
faster than the writes of the latest lane, and the cycle is made up within a
few slots.

The lane of the bunch word in slot 1 is the lowest lane of the frame, and
searching for it next to the FIFO heads cost up to 30 MHz. It is now taken
from the frame register into a register of its own, a cycle late, and slot 1
waits a cycle after a lane has left the frame, so that the register always
names a lane of the current frame.

## Bunch counter by majority

The deskew took the bunch counter of a frame from the lowest lane in it, so
a wrong counter on that lane moved the decision (`short_bunch_mismatch_lowest`,
decision in *k* + 101). It now sets each bit of the counter when more than half
of the lanes read at slot 1 have it set, counts the bits in the cycle after
the read of slot 1 and compares them in the next, in place of the lowest-lane
search. The sweep counts the lanes that carry the result, and a frame without
a majority is left unstamped. The same wrapper, command and targets as above
were used, on three seeds (`make ooc-deskew OOC_DESKEW_SEEDS="1 2 3"`).

| Sources | core seed 1 | seed 2 | seed 3 | Worst core path |
|---|---|---|---|---|
| `82f40c4`, lowest lane | 115.83 | 127.37 | 120.95 | pace step into the carried pace (seed 1, 8.63 ns) |
| `f293d8e`, majority counted from the masked words in one cycle | 118.32 | 114.46 | | bunch words through the mask and the 32-lane count (seed 2, 8.74 ns) |
| words masked when they are taken | 127.23 | 116.13 | 120.08 | pace step into the carried pace (seed 2, 8.61 ns) |
| carried pace and time-out compare off the issue | 116.08 | 123.09 | 122.74 | a 32-lane count into its carry chain (seed 1, 8.62 ns) |
| `18f5956`, bits counted in two cycles, slot 2 a cycle later | 128.04 | 121.27 | 120.32 | the count of agreeing lanes, 7 LUTs and a carry chain (seed 3, 8.31 ns) |
| `570da61`, agreeing lanes counted over three sweep cycles | 118.79 | 125.02 | 121.73 | not read |
| `e114098`, bits counted in one cycle again | 127.80 | 131.34 | 130.07 | bunch words into the bit counts (7.61 to 7.83 ns) |

The base `82f40c4` already missed 120 MHz on seed 1, on the pace path that
the carried pace now takes from the step without an issue. The count of the
agreeing lanes in one sweep cycle was the path that the two-cycle bit count
did not remove, and once it was spread over three cycles the bit count fitted
one cycle, so slot 2 is read 4 cycles after slot 1 as before. The seeds spread
by up to 11 MHz for one netlist, so steps of a few MHz between rows are within
that spread. sclk_l and sclk_r met 160 MHz on every row (183.39 to 199.64 MHz
on `e114098`).

```
e114098 seed 1: core_clk 127.80 MHz, sclk_l 183.69, sclk_r 192.34
                7.83 ns (2.18 logic, 5.65 routing) bunch_word[1] -> bit count
e114098 seed 2: core_clk 131.34 MHz, sclk_l 190.48, sclk_r 187.02
e114098 seed 3: core_clk 130.07 MHz, sclk_l 199.64, sclk_r 183.39
82f40c4 seed 1: 8.63 ns (2.33 logic, 6.31 routing) FIFO load -> carried pace
```

| Sources | LUT4 | CCU2C | COMB | FF |
|---|---|---|---|---|
| `82f40c4` | 4,457 | 303 | 6,381 | 4,791 |
| `e114098` | 4,682 | 372 | 6,852 | 4,838 |

The majority costs 471 COMB cells and 47 flip-flops more than the lowest-lane
search. The placement pictures are made with `nextpnr-ecp5 ... --write` with
the arguments of `ooc-deskew` and `scripts/placement_png.py`.

## Bunch counter confirmed by the stored latencies

A majority does not make the counter right when the only lane of a frame, or
every lane that agrees, carries the same wrong counter, and such a frame's
decision left 5 crossings late. `0cc8d5c` confirms the counter when a lane that
carries it measures a latency within half a crossing of its stored one, with a
second compare beside the keep rule at stage 6 of the sweep, and acts on the
frame's pending measurements when the sweep has drained. The same wrapper,
command and targets as above were used.

| Sources | core seed 1 | seed 2 | seed 3 | sclk (MHz) | Worst core path |
|---|---|---|---|---|---|
| `e114098` | 127.80 | 131.34 | 130.07 | 183.39 to 199.64 | bunch words into the bit counts |
| `0cc8d5c` | 133.46 | 124.91 | 125.08 | 168.63 to 199.16 | keep-rule difference into `s7_value` (seed 1), `lane_up` synchronizer into the pace (seed 2), pace into `timed_out_next` (seed 3) |
| `9c15100`, a latency clear during the read and a counter outside the orbit leave the frame unstamped | 124.33 | 130.84 | 127.65 | 185.43 to 200.68 | FIFO head into the pace (seed 1, 8.04 ns), stage-6 difference through a compare into a flag gated by `s6_valid` (seed 2, 7.64 ns), bunch words into the bit counts (seed 3) |

```
0cc8d5c seed 1: 7.49 ns (2.67 logic, 4.82 routing) stored_difference -> s7_value
0cc8d5c seed 2: 8.01 ns (1.66 logic, 6.35 routing) lane[14].up_sync.meta -> behind_next
0cc8d5c seed 3: 8.00 ns (3.06 logic, 4.93 routing) behind_next -> timed_out_next
```

No worst path of `0cc8d5c` passes through the new compare or flags. On seed
2 of `9c15100` the worst path runs from the stage-6 difference through a
compare's carry chain into a flip-flop gated by `s6_valid`, which is the
keep rule's replace flag or the new `confirmed`. The report's cell names do
not tell which, and the path meets 120 MHz either way. The spread between
the seeds is within the one recorded above.

| Sources | LUT4 | CCU2C | COMB | FF |
|---|---|---|---|---|
| `e114098` | 4,682 | 372 | 6,852 | 4,838 |
| `0cc8d5c` | 4,890 | 418 | 7,204 | 4,840 |
| `9c15100` | 4,882 | 423 | 7,210 | 4,841 |

The confirmation costs 352 COMB cells, most of them in the four 22-bit
compares of the half-crossing range, and two flip-flops. `placement.png` is
now the routed placement of `0cc8d5c` on seed 1.

## Latencies replaced after a lasting change

`29ff30f` counts the frames with a majority whose counter is not confirmed,
and the fourth of them in a row replaces the stored latencies, so that a
lasting change of every latency or of the counter offset is taken up without
a register write. The run is a 2-bit count, kept in the state that acts on
the pending measurements when the sweep has drained. The same wrapper,
command and targets as above were used, on three seeds.

| Sources | core seed 1 | seed 2 | seed 3 | sclk (MHz) | Worst core path |
|---|---|---|---|---|---|
| `9c15100` | 124.33 | 130.84 | 127.65 | 185.43 to 200.68 | see above |
| `29ff30f` | 131.42 | 131.80 | 128.77 | 184.57 to 193.31 | bunch words into the bit counts (seed 1, 7.61 ns), pace into `behind_next` (seeds 2 and 3, 7.59 and 7.77 ns) |

```
29ff30f seed 1: 7.61 ns (2.18 logic, 5.43 routing) bunch_word[0] -> majority
29ff30f seed 2: 7.59 ns (2.89 logic, 4.70 routing) read_next -> behind_next
29ff30f seed 3: 7.77 ns (2.89 logic, 4.88 routing) read_next -> behind_next
```

| Sources | LUT4 | CCU2C | COMB | FF |
|---|---|---|---|---|
| `9c15100` | 4,882 | 423 | 7,210 | 4,841 |
| `29ff30f` | 4,912 | 423 | 7,240 | 4,843 |

The run costs 30 COMB cells and two flip-flops, and no worst path passes
through it. `placement.png` is now the routed placement of `29ff30f` on
seed 1.

## Not checked

Only the deskew and its FIFOs were placed, so the paths from the lane
receivers into the FIFO writes, and the routing across the die between the
lane sides and the deskew, are not in these runs. Whether the core clock now
closes in the whole image needs a new full run, which was not made here. The
gray pointers and the RAM read cross between sclk and core, which nextpnr does
not relate, and belong to the crossing report of the full design.
