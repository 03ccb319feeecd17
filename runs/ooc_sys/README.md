# Sys domain out of context

`sys_top` (register file, bridges, reset sequencer, clock monitors, receive front end,
network stack with its readout buffers, and transport) was placed and routed alone with

```
make ooc-sys OOC_SYS_SEED=<seed>
```

which runs `yosys` (`read_slang`, `synth_ecp5 -nowidelut`) and
`nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static`, with
sys and rx constrained to 166 MHz, core to 120 MHz, sclk_l and sclk_r to 160 MHz and bx to
53.4 MHz. The RGMII pin cells and `jet_clocks` are not part of the run.

## Result

The RTL of commit eed695d (ARP, IPv4 and UDP, readout buffers, extension bus):

| Seed | sys_clk | rx_clk | core_clk | sclk_l | sclk_r | bx_clk | Run time |
|---|---|---|---|---|---|---|---|
| 1 | 173.16 MHz | 248.94 MHz | 248.94 MHz | 267.74 MHz | 250.38 MHz | 234.47 MHz | 150.0 s |
| 2 | 171.17 MHz | 271.00 MHz | 268.46 MHz | 290.78 MHz | 267.45 MHz | 235.63 MHz | 134.7 s |
| 3 | 172.41 MHz | 277.62 MHz | 280.35 MHz | 266.31 MHz | 264.83 MHz | 240.79 MHz | 152.2 s |

Every clock passes on all three seeds. The use of resources is the same on every seed:

| Resource | Used | Before the network stack |
|---|---|---|
| LUT4 (synthesis) | 4,839 plus 867 CCU2C | 2,799 plus 448 CCU2C |
| TRELLIS_COMB (placed) | 7,057 | 3,987 |
| TRELLIS_FF | 6,036 | 3,760 |
| DP16KD | 6 | 4 |
| MULT18X18D | 0 | 0 |

The two new block RAMs are the readout buffers (two 2 KB buffers as 4K x 8). The request
and reply RAMs of the transport take two each. The flip-flops added are mostly the
transmitter's 512-bit header register, the receiver's header fields and the stored
destinations of the two readout buffers.

Worst sys path of seed 2, from the transmitter's frame start through the byte
classification of the next stage:

```
Info:   clk-to-q  0.40  0.40 Source network.transmitter.start_frame_..._TRELLIS_FF_CE_1.Q
Info:      setup  0.00  5.84 Source network.transmitter.next_kind_..._TRELLIS_FF_Q.DI
Info: 2.20 ns logic, 3.64 ns routing
```

Routed delays between the clocks, which nextpnr reports but does not check, were at most
3.15 ns from sys to core and 2.25 ns from bx to sys (seed 1). The bridge fields held across
the crossing therefore arrive well inside one target period.

## How it got there

The first run reached 93.5 MHz. Each later run was read for its critical path, and the
cause was removed by a register stage rather than by settings. The path names that Yosys
gives after ABC are not those of the source, so where no source line was reported the
cause was found by timing the units alone and by reading the logic depth.

| Run | sys_clk | Critical path | Fix |
|---|---|---|---|
| 1 | 93.5 MHz | reply RAM output (DP16KD clock-to-out 4.26 ns) through the byte mux and CRC | RAM word registered, byte picked a stage later |
| 2 | 119.4 MHz | frame size arithmetic at transmit start, request checks into the state register | sizes worked out during the preamble, checks registered |
| 3 | 105.7 MHz | 32-bit gray to binary of the accept count, a ripple of 31 XORs | one reduction per bit, registered |
| 4 | 146.4 MHz | transmit byte classification and header mux in one stage | region decoded a stage earlier |
| 5 | 130.3 MHz | bus address decode in front of the register file read mux | request registered, low bits decoded |
| 6 | 142.4 MHz | read mux of 26 registers | read in two registered steps by groups of eight |
| 7 | 154.1 MHz | session candidate (16-bit add, compare with the previous session) | candidate formed over two cycles |
| 8 | 155.3 MHz | operation code decode into the reply word enable | decode registered in its own state |
| 9 | 156.3 MHz | frame parser offset decode | FIFO output registered, field decoded a byte ahead |
| 10 | 155.9 MHz | offset adder in front of the field decode | decode from the current offset without the adder |
| 11 | 160.0, 162.0, 172.5 MHz (seeds 1 to 3) | target decode in front of the bridge enables, settle compare in the sequencer, write decode of the register file | decoded request registered one-hot, settle flag registered, one-hot write select |
| 12 | 174.6, 178.5, 171.1 MHz | parser offset | none needed |

Run 3 is lower than run 2 although it had the fixes of run 2. The placement of these
small designs varies by a few MHz from run to run.

### Network stack

The raw-frame transport gave way to ARP, IPv4 and UDP with two readout buffers. The first
run with the stack reached 131.3 MHz on seed 1. The same method was used: each run was read
for its critical path and the cause removed by a register stage.

| Run | sys_clk | Critical path | Fix |
|---|---|---|---|
| 13 | 131.3 MHz | readout byte count, 11-bit add and compare with the announced length, into the queue enables | length counted down, packet queued one cycle after its last byte, and with it the source choice registered and both receive sums added a cycle after each byte |
| 14 | 143.8 MHz | reply and readout RAM outputs (DP16KD clock-to-out 4.26 ns) through a 2:1 mux | both outputs registered apart, byte picked a stage later |
| 15 | 132.7 MHz | source choice and length arithmetic into the load of the 512-bit header register | choice and destination registered a cycle before the load |
| 16 | 158.5 MHz | receive checksum fold, an adder in front of the compare | both cases of the end-around carry compared without an adder |
| 17 | 155.7 MHz | receive offset compares in front of the field registers' enables | fields decoded a stage ahead into registered flags |
| 18 | 164.5 MHz | readout buffer full compare into the byte count enable | full flag registered |
| 19 | 169.1, 163.7 MHz (seeds 1 and 2) | gray to binary of the accept count (seed 2) | conversion in two registered steps |
| 20 | 157.9, 169.5, 170.2 MHz (seeds 1 to 3) | header register next state with the send shift (seed 1) | lengths in their own state, registered shift enable, third fold step |
| 21 | 173.2, 171.2, 172.4 MHz | transmitter frame start into the byte classification | none needed |

Each run carried the fixes of the runs before it. Seed 1 fell from 169.1 MHz in run 19 to
157.9 MHz in run 20 on a path that run 19 did not show, which is the placement variation
noted above. The accept count path of run 19 existed before the network stack and had met
166 MHz with a smaller design around it.

## Clocking check

A separate test design with the real pins (all 32 lanes through `DELAYF` and `IDDRX2F`,
the three PLLs, one `ECLKSYNCB` and one `CLKDIVF` per side) was placed and routed on the
full device. nextpnr placed the left PLL at `EHXPLL_UL` next to the bunch clock pin,
promoted each edge clock to `ECLK0` of both banks of its side, and derived a constraint
for every PLL output, edge clock and divided clock. An `ECLKBRIDGECS` in front of the
`ECLKSYNCB` also routed; with a constant on its second input it failed to route. Without
a `DCCA`, the right PLL input was routed on general routing. The bitstream of that design
first failed in ecppack because `IO_TYPE=LVDS25` is not an input type of the Trellis
database; with `IO_TYPE=LVDS` it packed.

## Not checked

Hold time is not reported by these runs. The runs of the network stack were made with
the other engineers' units absent, so the extension bus and the readout packet port are
driven from the top-level ports of `sys_top` here. The RGMII input and output timing at the pins is
not part of an out-of-context run. The whole design was synthesized (72,452 LUT4 and
15,116 CCU2C) and nextpnr reported `TRELLIS_COMB: 115870/83640 138%`, so it was not placed.
Before placement was stopped, that run had derived the constraint of every clock as
expected.

## After the domain counters

The reset sequencer gained 16-bit counters of the lock losses of each bunch PLL and of the
resets of each domain, and the register file a group of eight registers for them. `make
ooc-sys` was run again on seeds 1 to 3, and seed 1 on the sys files of `736590c` for comparison.

| Seed | sys_clk before (`736590c`) | sys_clk after | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 1 | 174.58 MHz | 161.47 MHz (FAIL at 166 MHz) | 3,987 to 4,293 | 3,760 to 3,910 |
| 2 | | 177.37 MHz | | |
| 3 | | 181.92 MHz | | |

```
ERROR: Max frequency for clock  'sys_clk': 161.47 MHz (FAIL at 166.00 MHz)
```

The worst path of the failing run lies inside the transport, from the frame byte count through
its carry chain into `well_formed`, with 2.38 ns of logic and 3.82 ns of routing. None of the
new logic is on it, and the other two seeds pass with more margin than before. Seed 1 is a
known miss of this out-of-context target. The sys clock itself runs at 125 MHz.

## Receiver address and length checks

On `ba9c1fa`, `make ooc-sys` failed sys_clk on all three seeds, and every other clock passed.

| Seed | sys_clk | rx_clk | core_clk | sclk_l | sclk_r | bx_clk | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|---|
| 1 | 153.42 MHz (FAIL) | 251.00 MHz | 232.23 MHz | 222.47 MHz | 203.96 MHz | 215.89 MHz | 7,424 | 6,208 |
| 2 | 157.23 MHz (FAIL) | 265.89 MHz | 229.99 MHz | 211.60 MHz | 224.87 MHz | 184.47 MHz | 7,424 | 6,208 |
| 3 | 158.48 MHz (FAIL) | 253.49 MHz | 224.11 MHz | 218.34 MHz | 235.74 MHz | 205.13 MHz | 7,424 | 6,208 |

The worst path had six LUT levels and 6.3 to 6.5 ns on every seed, for example on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source registers.group_value_LUT4_Z_3_D_LUT4_Z_A_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  6.52 Source network.receiver.byte_valid_TRELLIS_FF_DI_Q_..._TRELLIS_FF_CE.DI
Info: 1.48 ns logic, 5.04 ns routing
```

nextpnr names each cell after the LUT chain that Yosys built around it, so neither name is the
signal. The `src` attributes of the path's cells in `sys_top.json`, and the flip-flops that feed
the sink, give the real ends. The source is the IPv4 address register of `sys_net` (seed 1) or the
byte select register of the receiver's place stage (seeds 2 and 3), and the sink is the IPv4
match flag of the receiver's field stage. Between them lay the 4:1 select of the address byte,
the 8-bit compare with the placed byte and the flag's enable. The MAC match flag had the same
form with a 6:1 select.

Each run below was read in the same way, and each change removed the path it was aimed at.

| Run | Commit | sys_clk, seeds 1, 2, 3 | Worst sys path | Change that followed |
|---|---|---|---|---|
| before | `ba9c1fa` | 153.42, 157.23, 158.48 MHz | IPv4 byte select and compare into the match flag | each byte compared in the place stage with the address byte of its offset |
| 1 | `feb1d35` | 165.54, 171.23, 159.67 MHz | UDP length plus 20 and total length plus 18 added in front of the verdict's compares (a carry chain and four LUTs) | both sums registered as the total length arrives |
| 2 | `620739c` | 160.08, 167.39, 164.85 MHz | offset counter through the 8:1 MAC byte select and the compare (six LUTs) | every byte compared with all MAC and IPv4 address bytes in parallel and the match picked by a one-hot position, UDP length sum and lower bound registered as the length arrives |
| 3 | `a8581aa` | 180.28, 166.75, 159.11 MHz | seed 3: the readout buffer's ready decode into its byte count enables | none |

The RTL of `a8581aa`:

| Seed | sys_clk | rx_clk | core_clk | sclk_l | sclk_r | bx_clk | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|---|
| 1 | 180.28 MHz | 256.08 MHz | 265.53 MHz | 236.46 MHz | 251.64 MHz | 241.37 MHz | 7,409 | 6,254 |
| 2 | 166.75 MHz | 238.95 MHz | 254.91 MHz | 237.70 MHz | 248.08 MHz | 245.34 MHz | 7,409 | 6,254 |
| 3 | 159.11 MHz (FAIL) | 277.16 MHz | 209.25 MHz | 206.95 MHz | 227.32 MHz | 175.84 MHz | 7,409 | 6,254 |

Synthesis gives 5,031 LUT4 and 931 CCU2C (5,062 and 925 before), and 6 DP16KD. No receiver path
is the worst on any seed. Seed 1 is limited by the reply RAM's clock-to-out into the
transmitter's byte select, and seed 2 by the transport's frame count into `well_formed`:

```
Info:   clk-to-q  4.26  4.26 Source transport.reply_ram.0.1.DOB1
Info:      setup  0.00  5.55 Source network.transmitter.select_1_..._TRELLIS_FF_Q_1.DI
Info: 4.44 ns logic, 1.10 ns routing

Info:   clk-to-q  0.40  0.40 Source transport.frame_count_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.00 Source transport.well_formed_TRELLIS_FF_DI.DI
Info: 2.36 ns logic, 3.64 ns routing
```

Seed 3 misses on the readout buffers of `sys_net_readout`:

```
Info:   clk-to-q  0.40  0.40 Source network.readout.write_pointer_LUT4_D_C_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.28 Source network.readout.count_TRELLIS_FF_Q_8.CE
Info: 1.29 ns logic, 4.99 ns routing
```

`ro_ready` is decoded from `owned[write_pointer]`, `finishing` and `enabled`, gated with
`ro_valid`, and drives the enables of the byte count, the remaining count, the sum and the buffer
write, which seed 3 placed up to 13 columns apart. Registering the ready flag from the next state
of those registers would take it off the path. That would be a fourth attempt after three that
each removed their path without closing every seed, so it was not made, and sys on seed 3 stays
a known miss of this out-of-context target at 159.11 MHz (164.85 MHz on `620739c`).

The changes keep every result of the receiver. The length sums are registered with their lengths,
so they equal them in every cycle. The address compares now read the MAC and IPv4 address
registers one cycle earlier, when the byte is placed, so a write of `SYS_IP_ADDRESS`,
`SYS_MAC_HIGH` or `SYS_MAC_LOW` that lands while a frame's address bytes are passing reaches that
frame one byte later than before. `make lint-sys unit-sys unit-readout unit-flash unit-evb
sim-short` passed on `a8581aa` (43 scenarios), and `make test JOBS=4` passed all 37 steps on
`164cdcd`, which adds only this record and the documents. Three faults planted by hand in a copy of that RTL
(the IPv4 byte positions swapped, the MAC byte positions reversed, the UDP length sum off by one)
each failed `tb_sys_top` in Icarus. The commits `feb1d35` and `620739c` were linted and placed
and routed, but their tests were not run. Hold time is not reported by these runs.

## After the reply budget and the third readout buffer

The transmitter gained the debt counter of the reply budget and the arrival order of ARP and
transport replies, the readout buffers went from two to three, and `sys_net` keeps the written
board address apart from the one in force. `make ooc-sys` ran on seeds 1 to 3 on `ba50ff6`
and, for comparison, on the sys files of `8133e34`.

| Seed | sys_clk on `8133e34` | sys_clk on `ba50ff6` | Worst path on `ba50ff6` |
|---|---|---|---|
| 1 | 153.42 MHz | 162.28 MHz | network registers' request register into the register file's held request, 4.69 ns of 6.16 in routing |
| 2 | 157.23 MHz | 150.35 MHz | receiver, from the UDP length through the byte decode |
| 3 | 158.48 MHz | 164.58 MHz | transmitter, frame field count into the byte classification |

```
ERROR: Max frequency for clock  'sys_clk': 162.28 MHz (FAIL at 166.00 MHz)
ERROR: Max frequency for clock  'sys_clk': 150.35 MHz (FAIL at 166.00 MHz)
ERROR: Max frequency for clock  'sys_clk': 164.58 MHz (FAIL at 166.00 MHz)
```

Every other clock passes on every seed, rx_clk at 251.95 MHz or more. sys still fails on all
three seeds, as it did on `8133e34`, where the register file's read group was the worst path on
every seed. None of the worst paths on `ba50ff6` runs through the logic added here. The first
version of the third buffer kept a 6 KB memory, which Yosys built from three block RAMs
cascaded by depth with a 3:1 mux behind their 4.26 ns clock-to-out. That path was the worst on
every seed, at 151.40, 145.88 and 154.32 MHz. With an 8 KB memory each of four block RAMs holds
two bits of every buffer, and nothing but a register follows the block RAM output.

| Resource | `8133e34` | `ba50ff6` |
|---|---|---|
| LUT4 (synthesis) | 5,062 plus 925 CCU2C | 5,218 plus 943 CCU2C |
| TRELLIS_COMB (placed) | 7,424 | 7,628 |
| TRELLIS_FF | 6,208 | 6,404 |
| DP16KD | 6 | 8 |

The two block RAMs added are the third readout buffer and the quarter of the 8 KB memory that
is not used.

## Both changes together

With the receiver changes and the reply budget and third readout buffer merged, `make ooc-sys`
ran on seeds 1 to 3 on `0f6a98b`. sys meets 166 MHz on seed 1 only, and every other clock passes
on every seed.

| Seed | sys_clk | Worst sys path |
|---|---|---|
| 1 | 174.43 MHz | |
| 2 | 157.26 MHz (FAIL) | readout buffer's take into the transmitter's payload length, 5.06 ns of 6.36 in routing |
| 3 | 155.86 MHz (FAIL) | transport's event count, 4.94 ns of 6.42 in routing |

Four fifths of both failing paths are routing, and neither runs through the logic changed here.

## Logic of the readout and registers

In the whole image of `ba9c1fa` the Ethernet readout and registers took 7,997 logic cells against
the requirements' estimate of 4,000 LUTs (Whole image with every unit, seeds 4 and 3). To find
where they went, `sys_top` was synthesized with its hierarchy kept (`read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`), and each part is given below as LUT4 plus twice CCU2C, the
logic cells it needs before packing. Flip-flops pack beside the LUTs and are not counted.

| Part | `3c2b16c` | `9658560` | What went |
|---|---|---|---|
| register file (with its counter RAMs) | 1,060 (788 LUT4, 136 CCU2C) | 684 (620 LUT4, 32 CCU2C, 12 RAM) | fourteen 32-bit and eight 16-bit event counters, the 7:1 group mux |
| network registers in `sys_net` | 446 (240, 103) | 0 | six 32-bit counters and their read mux, now in the register file |
| receiver `sys_net_rx` | 657 (339, 159) | 525 (345, 90) | 21 compares with constants mapped as carry chains |
| transport | 889 (631, 129) | 825 (627, 99) | field decode compares with constants |
| four bridges | 340 (284, 28) | 216 (160, 28) | zeroing of the read data in LUTs |
| reset sequencer | 330 (126, 102) | 192 (116, 38) | eight 16-bit counters |
| `sys_top` itself | 492 (434, 29) | 287 (229, 29) | 7-way priority mux of the answers |
| transmitter (not changed) | 2,067 (1,745, 161) | 2,100 (1,778, 161) | |
| readout buffers (not changed) | 305 (255, 25) | 307 (257, 25) | |
| clock monitor, receive FIFO, RGMII, synchronizers | 339 | 339 | |
| Total | 6,925 | 5,475 | |

The transmitter and the readout buffers belong to other work and were left alone. Their sources
did not change, and the 33 LUT4 more of the transmitter come from ABC mapping the same logic
differently. The register file alone is 1,060 cells here, not the 3,300 that the whole-image
split suggested, which assigns cells by the names nextpnr gives them.

The changes, each placed and routed on seeds 1 to 3:

| Commit | Change | TRELLIS_COMB | sys_clk, seeds 1, 2, 3 |
|---|---|---|---|
| `3c2b16c` | before | 7,285 | 164.53 (FAIL), 171.85, 157.98 (FAIL) MHz |
| `7a7967f` | the fourteen 32-bit event counters of the register file and `sys_net` in a 16 x 32 LUT RAM behind one incrementer (`sys_event_counters`), the IPv4 address in the register file | 6,549 | 176.74, 167.64, 172.09 MHz |
| `162054c` | answers zero outside their acknowledge and merged with an OR, the register file groups gated at a one-hot read select | 6,261 | 178.95, 171.82, 181.39 MHz |
| `e8a29fa` | the sequencer's eight 16-bit counters in a second counter RAM on the power-on reset | 6,102 | 174.61, 179.47, 172.65 MHz |
| `9658560` | compares with a constant written as logic (`at_least` in `sys_pkg`) in the receiver and the transport | 5,849 | 172.50, 166.14, 173.25 MHz |

A compare such as `offset < 11'd34` is mapped by Yosys to a carry chain of CCU2C cells. Four such
compares on an 11-bit offset took 20 CCU2C and 2 LUT4 in a test module, and the same four written
as bitwise logic took 14 LUT4. The same mapping will be found in the other areas, whose carry-chain
compares the whole-image record already names as large.

The counter RAM takes one pending count per cycle, reads it in the next and writes it back in
the one after, with the written value forwarded to a read of the same count right behind it. Its
first form decoded the pick and cleared the pending flag through a five-LUT priority chain in one
cycle, and seed 3 failed at 152.44 MHz on that path (6,544 cells). Registering the events at the
input of the RAM moved the sources' long routes off it, and that is the form of `7a7967f`.

The final RTL of `9658560`:

| Seed | sys_clk | rx_clk | core_clk | sclk_l | sclk_r | bx_clk | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 172.50 MHz | 267.02 MHz | 239.98 MHz | 255.04 MHz | 243.61 MHz | 239.92 MHz | 5,849 | 5,811 | 15 |
| 2 | 166.14 MHz | 249.07 MHz | 203.58 MHz | 208.46 MHz | 205.42 MHz | 168.72 MHz | 5,849 | 5,811 | 15 |
| 3 | 173.25 MHz | 251.95 MHz | 212.72 MHz | 215.33 MHz | 222.47 MHz | 180.54 MHz | 5,849 | 5,811 | 15 |

against, on `3c2b16c`:

| Seed | sys_clk | rx_clk | core_clk | sclk_l | sclk_r | bx_clk | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 164.53 MHz (FAIL) | 235.07 MHz | 250.75 MHz | 238.83 MHz | 224.97 MHz | 192.86 MHz | 7,285 | 6,260 | 3 |
| 2 | 171.85 MHz | 225.99 MHz | 242.31 MHz | 269.47 MHz | 235.68 MHz | 208.33 MHz | 7,285 | 6,260 | 3 |
| 3 | 157.98 MHz (FAIL) | 256.41 MHz | 224.47 MHz | 245.10 MHz | 199.60 MHz | 233.37 MHz | 7,285 | 6,260 | 3 |

Synthesis gives 4,309 LUT4, 558 CCU2C and 15 `TRELLIS_DPR16X4` (4,907, 931 and 3 before), with 6
block RAMs as before. Every clock passes on every seed. The margin of seed 2 fell from 171.85 to
166.14 MHz, on a path inside the transmitter that no change touched:

```
Info:   clk-to-q  0.40  0.40 Source network.readout.take_LUT4_D_Z_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.02 Source network.transmitter.next_kind_LUT4_Z_1_A_TRELLIS_FF_Q.DI
Info: 2.03 ns logic, 3.98 ns routing
```

Before, seed 1 failed on the same transmitter path and seed 3 on the transport's frame count into
`well_formed`, whose compare with 64 is now written as logic.

The core register decoder `core_registers` is not part of `sys_top`. Its trigger conditions are
now read back from a 16 x 23 LUT RAM copy written with the settings, in place of a 16-word read mux
over them. Placed and routed alone at 120 MHz on seed 1 (`nextpnr-ecp5 --out-of-context`), it
went from 1,024 to 729 logic cells, with 6 `TRELLIS_RAMW`, and from 252.40 to 272.11 MHz, on
`4812faf`.

The whole image was synthesized and packed (`nextpnr-ecp5 --pack-only`) on `3c2b16c` and on
`6bfccfa`, which carries all of the above. It went from 79,322 to 77,656 of the 83,640 logic cells
(94.8 % to 92.8 %), and synthesis from 50,796 LUT4 and 9,058 CCU2C to 49,948 and 8,679.
`scripts/unit_utilization.py` gives the Ethernet readout and registers 8,227 and then 7,338 cells,
and the merge 7,307 and then 6,614. The merge's own logic did not change, and the drop there is
the core register decoder, whose cells the script partly assigns to the merge by their
neighbours, so only the total is exact.

The register bus, the register map and the ports are unchanged. The register file now answers
the network registers (`0x0050` to `0x0056`) three cycles after the request, as every register of
the file does, where `sys_net` answered in two. An event count shows the event five cycles after
it, or a few more when other counts wait, and a read returns a value that the count held.

`make lint-sys unit-sys unit-readout unit-evb unit-flash sim-short` passed on `4812faf` (48
scenarios, with `short_loss_readout` the known miss it was before), and `make test JOBS=4` passed
all 39 steps on `6bfccfa`. Five faults planted by hand
each failed their testbench: the counter read without address bit 4 (`tb_sys_top`, 6 failures),
the forwarding removed and the readout discard count not taken first (`tb_event_counters`, 3
failures each), the RAM without forwarding read one word off (`tb_event_counters`), and bit 31 of
the trigger copy kept on the HT words instead of the conditions (`tb_core_top`).

A byte-per-step gray conversion of the accept count saved 22 LUT4 more, but on seeds 1 and 2 sys
fell to 162.28 and 163.08 MHz on the transmitter's and the transport's paths, so it was dropped.
The whole image was packed but not placed again, and hold time is not reported by these runs. A source that
repeats before its pending count is taken loses that event. The sources of this design cannot do
so, and `tb_event_counters` drives them only within that rule.

## All sys changes together

With the receiver changes, the reply budget and third readout buffer and the logic cut merged,
`make ooc-sys` ran on seeds 1 to 3 on `26e575d`. sys_top takes 6,060 logic cells after packing.

| Seed | sys_clk | Worst sys path |
|---|---|---|
| 1 | 173.88 MHz | |
| 2 | 150.56 MHz (FAIL) | readout buffers' free pointer into the byte count enables, 5.17 ns of 6.64 in routing |
| 3 | 168.24 MHz | |

The seed 2 path is the ready decode of the readout buffers in `sys_net_readout`, the path that
limited seed 3 of `a8581aa`. Registering the ready flag from the next state of the buffer
registers is the proposed fix and has not been made.

## Registered ready flag of the readout buffers

On `81a2c6d`, which has the sys files of `26e575d`, the ready decode of the readout buffers was the
worst sys path on every seed, and seed 2 missed 166 MHz on it. `ro_ready` was decoded from
`owned[write_pointer]`, `finishing` and `enabled`, gated with `ro_valid`, and then fanned out to
the enables of the byte count, the remaining count, the sum and the buffer write. Seed 2 placed
those enables up to 18 columns from the decode:

```
Info:   clk-to-q  0.40  0.40 Source network.readout.free_pointer_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q_1.Q
Info:    routing  0.63  3.06 Net ro_ready (62,42) -> (64,42)
Info:    routing  1.28  6.64 Net network.readout.count_TRELLIS_FF_Q_CE (79,39) -> (61,39)
Info:      setup  0.00  6.64 Source network.readout.count_TRELLIS_FF_Q_9.CE
Info: 1.48 ns logic, 5.17 ns routing
```

Seeds 1 and 3 passed, but their worst paths also ran from `write_pointer` through the decode, into
the byte count's enable (seed 1) and the enable of a register behind the sum's adder (seed 3), with
4.28 and 4.47 ns of routing.

In `f39797c` `ro_ready` is a register, set from the next state of the buffer registers: the
buffer to fill after this cycle is not owned after this cycle, and no final byte is taken in this
cycle. It therefore equals the old decode in every cycle, and the port behaves as before.
`enabled` was only used by the decode and is gone, because the flag's own reset does its work.
`tb_sys_top` compares the flag with the decode of the buffer state in every cycle of the run
(195,879 cycles in Verilator, 11,060 of them with the flag low). With the flag set from `owned`
in place of its next state, that check failed in Icarus and every other check of `tb_sys_top`
passed.

| Seed | sys_clk on `81a2c6d` | sys_clk on `f39797c` | Worst sys path on `f39797c` |
|---|---|---|---|
| 1 | 173.88 MHz | 178.32 MHz | inside the transmitter, 4.13 ns of 5.61 in routing |
| 2 | 150.56 MHz (FAIL) | 174.92 MHz | `transport.requester_port` into a transport register, 4.06 ns of 5.72 in routing |
| 3 | 168.24 MHz | 174.61 MHz | `transport.request_sequence` into the same register, 4.25 ns of 5.73 in routing |

The other clocks on `f39797c`:

| Seed | rx_clk | core_clk | sclk_l | sclk_r | bx_clk |
|---|---|---|---|---|---|
| 1 | 256.15 MHz | 244.74 MHz | 228.52 MHz | 252.91 MHz | 198.97 MHz |
| 2 | 212.27 MHz | 223.31 MHz | 197.24 MHz | 236.80 MHz | 173.40 MHz |
| 3 | 262.67 MHz | 225.84 MHz | 214.96 MHz | 239.64 MHz | 211.33 MHz |

against, on `81a2c6d`:

| Seed | rx_clk | core_clk | sclk_l | sclk_r | bx_clk |
|---|---|---|---|---|---|
| 1 | 249.19 MHz | 189.50 MHz | 252.02 MHz | 283.45 MHz | 191.83 MHz |
| 2 | 265.75 MHz | 193.35 MHz | 276.70 MHz | 211.55 MHz | 200.16 MHz |
| 3 | 242.90 MHz | 254.13 MHz | 260.48 MHz | 245.94 MHz | 246.97 MHz |

sys meets 166 MHz on all three seeds, and every other clock passes on every seed. Synthesis gives
4,470 LUT4 (4,488 before), 570 CCU2C, 15 `TRELLIS_DPR16X4`, 6,013 flip-flops and 8 block RAMs, and
the unit packs into 6,044 logic cells (6,060 before). None of the new worst paths runs through the
readout buffers. The ends of the seed 2 and 3 paths are registers of the transport's request
fields, which feed the compares with the stored reply. Their sinks and the two ends of the seed 1
path carry only the names that Yosys gave them after ABC, so no source signal is given for them.

`make lint-sys unit-sys lint-top unit-top` passed on `f39797c`, and `make test JOBS=3` passed all
40 steps on `3617292`, which adds the event buffer's map registers (run record Event buffer out of
context). The readout packetizer, which drives this port from outside `sys_top`, is not part of
this run. Hold time is not reported by these runs, and the whole image was not placed with this
change.

## Registered controls and synchronizer inputs

`make ooc-sys OOC_SYS_SEED=1` on `5100378`, after the sequencer's PLL reset, edge-clock
controls and reset requests were moved into flip-flops and the bridge halves given reset
roots of their own: sys 174.40 MHz, rx 238.04, core 200.24, bx 244.68, sclk_l 259.13 and
sclk_r 275.56 MHz, every clock passing. Seeds 2 and 3 were not run on this commit.
