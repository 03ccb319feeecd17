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

## Not checked

Only the deskew and its FIFOs were placed, so the paths from the lane
receivers into the FIFO writes, and the routing across the die between the
lane sides and the deskew, are not in these runs. Whether the core clock now
closes in the whole image needs a new full run, which was not made here. The
gray pointers and the RAM read cross between sclk and core, which nextpnr does
not relate, and belong to the crossing report of the full design.
