# Top-level testbench

The testbench drives the pins of `jet_top` the way the board does and checks what comes out against the reference model. A SystemVerilog top (`tb_top.sv`) holds the clock sources, 32 lane serializers and the design. A C++ harness (`bench.cpp`, `harness.cpp`) links the model library, reads a scenario file, schedules the frames, and runs every checker. The two halves talk through DPI calls: the top asks the harness for each lane word, each bunch-clock edge and each scenario command, and reports what it observes inside and at the pins.

## Running it

```
make sim-build        # verilate tb_top and link the model, build/tb/obj/tb_top
make sim-short        # every tests/cases/top/short_*.scn, four at a time (CI)
make sim-long         # long_max_occupancy.scn, outside CI (TB_LONG_FRAMES=11200, 20.1 ms, TB_LONG_ACCEPT_LATENCY=n to write another accept latency)
make sim-loss         # long_clock_loss.scn, a 300 us loss of the bunch clock, outside CI
make sim-faults       # planted checker faults, each run must fail
make sim-flash-mutants  # short_flash_update on two faulty flash controllers, each run must fail, outside CI
make sim-host-test    # the host and the readout checker on datagrams built from the model (CI)
make sim-scenarios    # rewrite tests/cases/top from make_scenarios.py
make coverage         # the short scenarios with line coverage, outside CI
make sim-four-state   # power-up of jet_top in Icarus with four-state checks (CI)
```

To run one scenario by hand, start the binary from the top of the checkout, because it reads the register files in `doc/registers/`:

```
build/tb/obj/tb_top +scenario=tests/cases/top/short_reset_core.scn
```

The harness prints its progress every 50 us of simulated time, each error as it is found, and a `RESULT` line at the end. It exits with 0 only when no check failed and at least one frame and one decision were checked. `+fault=NAME` plants one of the checker faults listed below, and `+parse_only` only reads the scenario.

The runner `run_scenarios.py` starts the scenarios in parallel, relays their progress and prints a summary table. A scenario listed in `known_misses.txt` is still run. If it fails, the runner reports it as a known miss and CI passes. If it passes, the runner asks you to remove it from the list. Any other failure fails CI.

## Netlist run

`make sim-netlist` runs the same testbench on the synthesized image instead of the RTL, outside CI. It writes the netlist of `make synth` (`build/flow/jet_top.json`) with Yosys `write_verilog -noattr`, with the internal names hidden, and verilates it with `TB_NETLIST` defined. Yosys's ECP5 cell models (`common_sim.vh` and `ccu2c_sim.vh` under `yosys-config --datdir`) are read where they are installed. Yosys's library has `DP16KD` only as a blackbox and no `MULT18X18D`, so those two come from `tb/netlist`. The clock and I/O primitives are the models of `sim/primitives`, as in the RTL runs. The netlist keeps the shipping values of the clock monitor, settle time and sys-reset delay, so its domains leave reset after about 165 us.

```
make sim-netlist          # sim-netlist-models, then NETLIST_SCENARIOS (short_readout short_back_to_back)
make sim-netlist-rtl      # the same scenarios in the same mode on the RTL, in seconds
make sim-netlist-fault    # a stuck decision bit in the netlist and a wrong expectation, each run must fail
make sim-netlist-models   # the two models of tb/netlist against the RTL on a small synthesized design (CI)
```

The netlist has only its pins, so the harness runs in a pins-only mode:

- every register step travels over RGMII, up to 64 operations per request, and a request that is not answered is sent again with the same sequence number, which also covers the board's sys reset at power-up,
- the address write of the `ip` step goes to the old address and its reply comes from the new one,
- a frame's expectation is formed once its last bit has left the pins, with the lane error mask that the scenario implies, and a frame with a lane in either state is not checked,
- the decision word, its crossing and the single-crossing rule are checked at the pins, and the towers, jets and header fields through the readout datagrams of the accepted events,
- the late flag is checked only through `DEC_STATUS` and `DEC_LATE` at the end.

The steps `pll_delay`, `divider`, `eye`, `stall`, `reset` and `stop_clock` and the flash steps need a probe inside the design, and a scenario that uses one is refused when it is read. The lane error masks, the column stream, the jets into the merge, the decision FIFO schedule and slack, and the domain resets are not observed.

## Stimulus

| Source | Behaviour |
|---|---|
| bunch clock | 40.08 MHz at the pin, with a frequency offset in ppm and a sinusoidal wander, and a stop of any length |
| oscillator, `rgmii_rxc` | 125 MHz, 35 ppm apart, so that the sys and rx phases walk |
| lanes | each word of crossing *n* starts at the bunch-clock edge *E(n)* plus the lane's cable delay, 12 bits MSB first at one twelfth of the current crossing |
| lane delay | set per lane in ps, with a drift in ps per microsecond |
| frames | back to back, or with a gap of idle crossings, from the model's generator, its directed cases, a frame file or towers full of idle rotations |
| faults | a flipped CRC bit on a lane for a number of frames, a lane that sends random words, a retrain, a soft reset of any domain, a bunch-clock stop, a lane stall at the deskew |
| clocking | PLL input delay and divider start phase on either side, through the primitive models |
| eye | width and jitter of each lane's input register model (1,400 ps and 200 ps unless set) |
| flash | the project's serial NOR flash model (`sim/models/spi_flash.sv`) on the flash pins, clocked from the output of the USRMCLK model, erased unless a `flash_image` step loads it |

The bunch counter of a frame is derived from the crossing in which its header leaves the front end, so that a lane's stored latency keeps its meaning from frame to frame. Register accesses normally use the register file's own bus inside `sys_top`, which the testbench forces, because 2,048 calibration writes over Ethernet would take milliseconds of simulated time. The `bus ethernet` step releases the bus, and the harness then acts as a host on RGMII: it sends the board's transport payload in UDP datagrams to port 50001, 2 ns ahead of each receive clock edge, and decodes the replies from the transmit pins, FCS and checksums included.

`tb_top` builds the design with a clock-monitor window of 2^11 sys cycles (range 650 to 663 edges, the same 1 % as the reset values), a settle time of 512 cycles and a sys-reset delay of 2^10 cycles. The domains then leave reset after about 40 us instead of 165 us. The shipping values are not simulated by this testbench.

## Checks

| Check | Rule |
|---|---|
| lane error mask | a lane that the scenario left alone must be clear, a lane with a CRC error or sending noise must be set, a lane that is training or was just disturbed may be either |
| column stream | the raw towers of every lane that must be clear equal the towers sent |
| jets | every record on the jet stream into the merge in `core_top` equals the model's, per frame, as a sorted set |
| decision word | bits 14 to 0 at the output FIFO and at the pins equal the model's, and bit 15 (busy) is checked only as it appears in the readout packets |
| decision crossing | the pins change in crossing *k* + 96, where *k* is found from true arrival times as below |
| single crossing | a decision stays on the pins for exactly one crossing and bits 14 to 0 are zero in every other crossing |
| lost or duplicated | every checked frame has exactly one decision, and every decision belongs to a frame |
| stamp | the stamp-valid flag at the frame end and at the output FIFO matches the bunch-counter rule below, and a frame left unstamped shows no decision in any crossing |
| late flag | the decision output raises its late flag only for the late decisions that the scenario expects (`expect_late`, none unless set), and `DEC_STATUS` bit 0 and `DEC_LATE` read that number at the end, bit 0 as 1 when it is not 0 |
| schedule | a decision enters the output FIFO at most 180 core cycles after the cycle that carries column 63 of its own frame, whatever the frames before it did |
| frame end | every jet record of a frame enters the merge after the `frame_end` of that frame |
| slack | every checked decision reaches the output FIFO at least 4.5 core cycles before *E(k+93)* |
| stall time | the stalls of one frame delay its column 63 by at most the deskew time-out in force and 4 cycles (10 cycles at the reset value) against the last frame without a stall, because the pace reads column 63 at most a time-out and a cycle after it is due and a clean frame reads it 3 cycles early |
| bx reset | the pins show `0x0000` while bx is in reset |
| access in reset | an access to bx, core, sclk_l or sclk_r while that domain is in reset is answered with an error and read data 0 |
| first access | after each soft reset, the first register access in the first sys cycle after the release is answered without an error and takes effect |
| calibration | a write to the active table buffer, or to any buffer while a switch is pending, is refused and changes nothing |

The model runs on the frame as sent, with the lane error mask that the design reported. For a lane that may be in either state the harness takes that lane's row from the column stream, as the specification asks.

The harness forms the bunch counter of a frame as the deskew does, bit by bit from the counters of the lanes read at slot 1. The frame has a majority when more than half of these lanes carry the formed counter and that counter is below 3564, so a lane alone in a frame with a counter beyond the orbit leaves it without one. Every lane with another counter must be flagged in error with zero towers, with the bunch-counter mismatch flag. The formed counter need not be that of the header crossing: a lane alone in a frame forms its own counter, right or wrong. A frame start with a counter that the lanes do not form is reported and still followed, so that its lanes and its decision are checked too. A checked frame whose counter depends on a lane that may or may not be in it is not modelled and fails the run.

### Latency

The harness keeps its own stored latency per lane, from true times: the position of the last bit of the CRC word, in crossings after the header crossing, measured on the bunch-clock edges at the pin. Like the design it keeps the latency against the frame's formed counter, so a counter that is *d* crossings ahead of the header crossing lowers the latency by *d* crossings. A lane has an arrival when it delivers good data, or when it is read at slot 1 and flagged later (a CRC error, or a stall after slot 1).

The frame's counter is confirmed when a lane with an arrival and a stored latency lies less than half a crossing from it. The harness then applies the keep rule: a lane that delivers good data is measured, and a new value within 2 bits of the stored one is ignored. A confirmed frame establishes the stored latencies. An unconfirmed frame and a frame without a majority are expected unstamped. When only a lane that may or may not be in the frame can confirm its counter, the frame is taken as confirmed and is not checked.

Like the deskew, the harness counts the unconfirmed frames with a majority in a run, which a confirmed frame, a reset of bx or core and a write of `DESKEW_LATENCY_CLEAR` end. A frame without a majority, and a frame whose read is under way at a bx reset or at that write, neither adds to the run nor ends it and keeps nothing. Once the latencies are established, the first three frames of a run keep nothing. The fourth replaces every stored latency with the measurements of that frame, so a lane that is not measured in it loses its latency, and the latencies are no longer established. Before they are established, every frame of a run replaces them in the same way. A run fails as not modelled when a frame taken as confirmed above could have been the one that made a later frame the fourth of its run. A reset and a clear also clear the latencies. The frames in flight at a clear, and the frame after them, are not checked, so a scenario writes it while the traffic is off.

A stamped frame's decision is expected in crossing *k* + 96, where *k* contains the crossing of the formed counter plus the largest stored latency. A value stored in a frame counts in that frame already, and a lane with an arrival that is flagged counts with its own arrival when it has no stored latency or lies more than 2 bits from it, but stores nothing. An unstamped frame must still write its decision into the output FIFO, with the stamp-valid bit clear, and no decision may reach the pins for it.

When the arrival of the lane that sets the stamp lies within 1.5 bits (3.12 ns) of a crossing edge, the neighbouring crossing on that side is accepted too. The crossing chosen must then stay the same for later frames until the stored latency of that lane changes, which catches a decision that moves across a retrain.

The summary gives the latency in crossings, the largest number of core cycles from column 63 to the decision FIFO, the absolute time from the last bit to the pin change, the output delay (pin change after the bunch-clock edge), and the smallest decision slack. The slack is the time, in core cycles, from the write into the decision FIFO to the bx edge three crossings before the decision crossing, which is the last edge at which the two-flop pointer synchronizer and the release register can still make that crossing.

A frame whose processing overlaps a reset of bx or core, a bunch-clock stop or a change of the seed threshold is not checked until three frames after the recovery. It may lose its decision, but any decision that does appear must still fall in a crossing that some frame allows.

## Scenario files

Scenarios live in `tests/cases/top/` and are written by `make_scenarios.py`. Each line is one step, and the steps run in order. Settings before `traffic on` apply from the start.

| Step | Meaning |
|---|---|
| `name`, `limit US` | scenario name and simulated-time limit |
| `threshold T`, `calibration unity` or `random SEED`, `scan FRAMES STEP` | settings written by `configure` |
| `lane_delay LANES PS`, `lane_drift LANES PS_PER_US`, `bunch_drift PPM [PS PERIOD]` | timing of the stimulus, where LANES is a number, a range (`16-25`), `left`, `right` or `all` |
| `pll_delay left or right PS`, `divider left or right PHASE`, `eye LANES WIDTH_PS [JITTER_PS]` | settings of the primitive models |
| `source generated SEED OCCUPANCY`, `directed NAME...`, `file PATH`, `rotations SEED` | where the next frames come from |
| `gap N`, `traffic on or off`, `check on or off` | frame spacing, sending, checking |
| `configure`, `wait_up [US]` | load the registers and the calibration tables, then wait for every lane |
| `frames N`, `crossings N`, `wait_us US` | let time pass |
| `read REG [VALUE [MASK]]` or `read REG error`, `write REG VALUE [error]`, `show REG` | register access by name or address on the bus in force, `show` only prints. An access fails when its reply status (bus error or not) differs from what the step expects, without `error` no error |
| `lane LANES MODE` | `dead` sends random words, `loose` may or may not be in a frame, `missing` must never be, `normal` |
| `crc LANES N`, `bunch_error LANES N [CROSSINGS]`, `retrain LANES`, `disable LANES`, `enable LANES` | lane faults and the lane enable bits; a bunch counter error sends the counter of CROSSINGS later (2 unless set) with a CRC that matches it |
| `bunch_move CROSSINGS` | from the next frame sent, every lane carries the counter of CROSSINGS later (0 to 3563) with a CRC that matches it, as when the front ends' counters move, and `bunch_error` adds its shift to that counter |
| `bunch_value LANES N VALUE` | in the next N frames, send the counter VALUE (0 to 4095) in slot 1 with a CRC that matches it |
| `bunch_bit LANES N BIT` | in the next N frames, flip bit BIT (0 to 11) of the bunch counter word in slot 1 and keep the CRC as sent, so the lane also has a CRC error |
| `load_calibration unity or random SEED`, `switch_calibration` | load the inactive table buffer, then switch to it |
| `reset DOMAIN [quiet]`, `stop_clock US [on_decision] [quiet]`, `set_threshold T` | disturbances, each with its own recovery |
| `wait_return US [scan]` | after a quiet stop, wait with reads only until the domains are out of reset and every enabled lane is up, then check frames again three frames later |
| `pins VALUE` | the decision pins must show VALUE now, and no non-zero value while bx was in reset |
| `readout_done US` | every accepted event must be read out within US |
| `settings_check` | read back every setting that the testbench wrote, the lane enable bits and scan registers included, and compare it |
| `write_guard on or off` | while on, a write to any register from `0x0100` up fails the step |
| `check_decisions N` | at least N decisions checked since the last recovery |
| `unstamped N` | fail unless exactly N checked frames were expected unstamped, then compare `DEC_UNSTAMPED` with the writes into the output FIFO with an invalid stamp since the last bx reset. It follows a quiet time with the traffic off, and a run with it is refused on the netlist |
| `unstamped_writes mark` or `unstamped_writes N` | note the number of writes into the output FIFO with an invalid stamp, or fail unless exactly N were made since the last mark. The count follows a quiet time with the traffic off, and a run with it is refused on the netlist |
| `trace on or off` | print the schedule figures of every frame, not only of stalled frames and the frames after them |
| `deskew_timeout CYCLES` | write `DESKEW_TIMEOUT`, and expect the stalls of the frames sent after it with that time-out. A `write DESKEW_TIMEOUT` answered without an error sets the time-out the same way |
| `expect_late N` | expect exactly N late decisions in the whole run, wherever the step stands, and refuse the scenario on the netlist |
| `late_frame_ends N` | fail unless at least N checked frames with jets had their `frame_end` more than 15 core cycles after column 63 |
| `held_after_stall N` | fail unless at least N checked frames reached column 63 while the engines still held a stalled frame before them |
| `stall LANE SLOT CYCLES [LANE SLOT CYCLES]` | in the next frame sent, hide the lane FIFO from the deskew from the read of SLOT for CYCLES core cycles, and a second lane after the first stall ends |
| `bus ethernet or force` | hand the register bus to the Ethernet transport, or take it back |
| `eth_read REG [VALUE [MASK]] [error]`, `eth_write REG VALUE [error]` | one request over RGMII, learning the session from a stale reply once |
| `eth_replay`, `eth_late_copy` | send the last request again (answered again, not executed), or the one before it (answered stale) |
| `transport udp`, `ip BOARD HOST`, `arp` | register transport in UDP to port 50001 (the default), the board and host IPv4 addresses (the board's written to `SYS_IP_ADDRESS`), an ARP request for the board |
| `readout PORT [DIVIDER]` | write the readout registers (host MAC, IPv4 address and PORT, map divider, enable) and check every datagram from port 50002 |
| `accept KHZ [LATENCY]` | accept driven decisions at a mean rate, never one driven with busy, LATENCY crossings after the decision (written to `DEC_ACCEPT_LATENCY` when it differs from the latency in force). Without LATENCY the accepts use the reset value of `DEC_ACCEPT_LATENCY` in the register file |
| `accept_count REG` | read REG and compare it with the number of accepts driven |
| `accept_next OFFSET [COUNT]` | accept the next COUNT decisions driven without busy one crossing before their window (-1, which needs a latency of 2 or more), in it (0), one after it (1) or in a crossing without a decision (`none`), and expect a readout only in the window |
| `busy_seen` | fail unless bit 15 of the decision port has been seen set since the first accept step |
| `poll REG [VALUE [COUNT]]`, `poll off` | read REG COUNT times (64 unless set) per request, sending each request as soon as the reply to the one before has come, and check every read, against VALUE when given; `poll off` waits for the last reply. The bus must be handed to the transport and the session learned first |
| `arp_every US` | send an ARP request for the board every US microseconds, 0 to stop |
| `reply_limit US` | fail any register reply that begins more than US microseconds after the last byte of its request left the host (100 unless set) |
| `flash_image FILE` | load the flash model and the host's image of the flash with the pages of FILE (page number and 256 bytes in hex per line) |
| `flash_erase ADDRESS [refused]`, `flash_program ADDRESS SEED [refused]` | erase the 64 KB sector, or program the page from a pseudo-random page of SEED, that holds ADDRESS, and expect it done or refused |
| `flash_read ADDRESS`, `flash_crc ADDRESS LENGTH [refused]`, `flash_status` | read the page into the buffer and compare its 64 words with the host's image, compare `FLASH_CRC` with the CRC-32 of the image, or read the flash status register |
| `flash_late_erase` | send the request that carried the last erase again, which the board must answer stale |
| `flash_contents` | compare every page of the flash model with the host's image, and the model's counters with the commands carried out |
| `end` | drain, read the late flag and counter, print the design's counters, stop |

### Resets and clock stops

The settings of bx, core, sclk_l and sclk_r are kept through a reset of their
domain and a loss of the bunch clock, so no recovery writes them again. After a
`reset` of sclk_l or sclk_r, or a `stop_clock` without `quiet`, the harness
reads the frames per tap in the first cycle after the release, then the scan
step and the enable bits of each side that was reset, compares them with the
values written before, and waits for the lanes to train again. After a
`reset core` it writes the seed threshold in the first cycle after the
release, and with `quiet` it reads it and compares it with the value written
before.

A `quiet` clock stop leaves the following steps to run while the clock is
away, and `wait_return` brings the checks back once the clock has returned.
It reads the reset status until the domains are released and the lane status
until every enabled lane is up, and writes nothing, so the lanes train with
the scan settings that they kept. With `scan` it also writes the two scan
registers of each side after the release, with the values that they hold, and
nothing else. `write_guard on` around the stop makes any other write fail.

While `bus ethernet` is in force, every register access of the harness goes to
the board in a UDP request, the polling of `wait_return` and `wait_up` and the
reads of `end` included, so that register traffic runs through a loss. A
`reset` step needs the bus forced.

### Lane stalls

A lane that stops delivering while it is still up looks to the deskew like a
FIFO that runs dry. The `stall` step forces that lane FIFO's `valid` to 0 from
the cycle in which the deskew reads the slot before SLOT, so its words arrive
late, or are dropped once the lane has left the frame. With the deskew
time-out plus 4 cycles or more (16 at the reset value of 6) the lane must be
flagged in error and its towers from SLOT on are expected as zero. With the
time-out less 3 cycles or fewer it must stay in the frame, and in between
either is accepted. The harness prints the schedule figures of every stalled
frame and of the frame after it: column 63 in crossings after the header
left, then `frame_end`, the first and last jet record and the write into the
decision FIFO in core cycles after column 63, and the decision slack.

The engines must not start a round of a frame before its `frame_end`, so the
lane flag never comes from the frame that used the frame slot before. That
wait only matters when `frame_end` comes after the first group of the settled
seed stream, which the specification puts 15 cycles after column 63. With a
one-seed frame this needs a stall after slot 65 and a time-out of 12 cycles.
The harness counts the checked frames with jets whose `frame_end` came later
than that, and `late_frame_ends` fails a run in which the count falls short.
The count is taken from the time of `frame_end` against the specification's
stream timing, because the stream itself is not observed.

### Late decisions

A decision is late when its write into the decision FIFO comes after
*E(k+93)*, that is with a negative slack. Without `expect_late` any such
write fails the run, and so does any late flag of the decision output, from
power-up on. With `expect_late N` the first N checked frames whose write is
late are expected late, and each of them must meet these rules:

- no decision in any crossing is matched to it,
- bits 14 to 0 of the pins are 0 in the crossing where its decision was due
  (bit 15 is busy),
- the decision output raises its late flag once for it, within 4 crossings of
  the later of that crossing and the write.

A further late write, a late flag without a frame that expects it, and fewer
than N late writes or flags at the end each fail the run, and `DEC_LATE` and
bit 0 of `DEC_STATUS` must read N and 1. An expected late frame does not
count towards the smallest slack of the summary, and the harness prints its
slack and its late flag as they come. `short_stall_largest_timeout` runs the
worst case of the schedule at the largest time-out with `expect_late 0`, so that
any late decision fails it, and reads `EVB_STATUS` and `EVB_ERRORS` at the end.
The first build of the clustering made its stalled frame late, and the run
then showed the decision dropped, flagged and counted; the restructured
clustering keeps it on time.

### Accepts and readout

The host and its checks sit behind the steps `transport`, `ip`, `arp`,
`readout` and `accept`, so scenarios without them run as before. The accept
generator draws each driven decision with the chance that gives the set mean
rate and never accepts one driven with busy. It raises the accept pin 2 ns
into crossing *d* + *A* for that crossing, and only accepts checked frames, so
that each accepted event has its expectation. Before the `readout` step the
readout is disabled, accepted events are freed unsent, and no datagram is
expected, but each of them takes an event number. The readout checker takes every
UDP datagram from port 50002 and checks:

- the Ethernet, IPv4 and UDP headers, both checksums (a zero UDP checksum is
  allowed), the addresses and ports,
- the event number, which counts from 0 after a sys reset,
- each header field of the jet packet against the model's packet for the
  frame as delivered on the column stream and the word driven at the pins,
  busy included,
- the stamp, as the board's crossing count of the decision crossing less 96,
  with the offset between the board's count and the harness's learned from
  the first packet after a bx reset that agrees with the model in every
  other field, and the stamps of the packets before it checked once it is known,
- every jet record in sorted order, and every tower of the four map parts of
  each event whose number is a multiple of the divider,
- that every accepted event is read out within 2 ms and in accept order.

The summary then gives the rates of decisions, accepts, jet packets and maps,
the busy fraction at the pins, the events not read out and the Ethernet load.
It also gives the share of the line taken by readout, register replies and ARP
replies, the longest and mean time from the end of a request to the first
byte of its reply with the median, 90 and 99 % points, the transmitter's
debt when each reply began to wait, the frames from the board around the
longest wait, and, for each event whose map part 0 follows its jet
packet with no other frame between them, the idle byte times beyond the
12-byte gap, counted in transmit clock cycles at the pins.
The registers that the host writes are named in the register files of the
new units (`SYS_IP`, `DEC_ACCEPT_LATENCY`, `READOUT_ENABLE`,
`READOUT_HOST_MAC_HIGH`, `READOUT_HOST_MAC_LOW`, `READOUT_HOST_IP`,
`READOUT_HOST_PORT`, `READOUT_MAP_DIVIDER`), and a step whose register is
missing fails. `make sim-host-test` runs the host and the checker on
datagrams built from the model and requires each of 18 planted errors to be
reported.

### Flash commands

The flash steps command the flash controller through its registers, on the bus that is in force, so
with `bus ethernet` every step travels over RGMII in UDP. The address, the CRC length and the
command bit go in one request, and the 64 buffer words of a program or a read in one more. The
harness then reads `FLASH_STATUS` every 2 us until bit 0 clears, for at most 1 ms. A finished
command must leave busy, failed and refused clear, and WIP and WEL clear in the flash status byte.
A refused command must be answered with `reg_err`, leave the refused bit alone set, and must not
select the flash at all, which the harness checks on the model's count of selections before and
after it.

The host keeps its own image of the flash and updates it only for the erases and programs that it
expects to be carried out. `flash_contents` compares all 65,536 pages of the model with that image,
and requires the model to have counted no bus violation, no command ignored while busy, and as many
erases and programs as the image took. The model counts the rise of the chip select from its
simulator start value of 0 at the start of the sys reset as an empty command, so its counters are
taken from the load of `flash_image` on. The flash is not attached on the netlist, because the
netlist hides the USRMCLK instance.

`make sim-flash-mutants` builds the testbench twice with a faulty copy of the controller from
`tb/unit/flash/flash_mutants.py`, one without the region check (`no_region_check`) and one that
refuses the golden region alone (`golden_only`), and requires `short_flash_update` to fail on each.

## Planted checker faults

`make sim-faults` runs each fault on one scenario (`short_back_to_back` unless it needs a guard band, a reset or a clock stop) and passes only when every run fails with the expected message.

| Fault | What it changes | Expected message |
|---|---|---|
| `threshold` | the model uses a seed threshold 1.5 times too high | jets from the engines |
| `jet` | one bit of the first jet of each frame is flipped | jets from the engines |
| `raw` | one sent tower of lane 9 is changed in the expectation | on the column stream |
| `mask` | lane 7 is expected in error | not flagged in error |
| `late` | decisions are seen one crossing late | matches no frame |
| `drop` | every fifth decision is ignored | no decision in crossing |
| `duplicate` | every fifth decision is seen twice | matches no frame |
| `held` | the end of each decision is seen one crossing late | decision held for 2 crossings |
| `slack` | the decision FIFO deadline is taken 40 crossings earlier | too late for its crossing |
| `guard` | the crossing chosen inside the guard band is recorded wrongly | inside the guard band |
| `first_access` | the first access after a reset is expected to fail | answered without the expected error |
| `in_reset` | the access during a reset is taken as wrong | during the reset |
| `pins_reset` | the pins are taken as non-zero at the end of the bx reset | did not show 0x0000 during the bx reset |
| `late_copy` | the last request is sent again instead of the one before it | was not answered stale |
| `schedule` | the schedule limit is taken 60 cycles lower | cycles after column 63 |
| `stall` | the stalled lanes' towers are expected as sent (`short_two_stalls`) | on the column stream |
| `slack_floor` | the slack floor is taken 40 cycles higher (`short_full_tables`) | that every frame needs |
| `accept_count` | one accept more is expected than was driven (`short_accepts`) | the accepts the testbench drove |
| `stall_sum` | the stall time allowed is taken 6 cycles lower (`short_stall_full_tables`) | more than one deskew time-out |
| `loss_pins` | bit 15 of the pins is taken as flipped in the `pins` step (`short_clock_loss`) | decision pins show |
| `loss_guard` | the scan writes after the clock stop are not exempt from the write guard (`short_clock_loss`) | a setting written while the settings must stay |
| `settings` | the seed threshold is expected one higher when read back (`short_settings_reset_core`) | setting SEED_THRESHOLD read back |
| `flash_crc` | the CRC of the programmed region is expected with bit 0 flipped (`short_flash_update`) | FLASH_CRC (0x8204): read |
| `flash_late_erase` | the late copy of the erase request is sent under the next sequence number, so that it executes (`short_flash_update`) | late copy of the erase request: not answered stale |
| `frame_end` | each `frame_end` is taken 30 core cycles later (`short_stall_hold_timeout12`) | before the frame end of its frame slot |
| `late_end` | each `frame_end` is taken 10 core cycles earlier (`short_stall_hold_timeout12`) | had their frame end more than |
| `late_expected_more` | `expect_late` is taken one higher (`short_stall_largest_timeout`) | against the 1 late decisions that the scenario expects |

## Line coverage

`make coverage` builds a second binary with `--coverage-line` in `build/coverage/obj` and runs
every short scenario with it. `tb_coverage.sv` is bound into `tb_top`, and its `final` block
calls `coverage.cpp`, which writes the counts of the scenario to `TB_COVERAGE_DIR` under the
scenario's name. The counts are merged with `verilator_coverage`, and
`scripts/coverage_report.py` tables the lines of every file under `rtl/` and fails below 90 %
(`COV_MIN`), when a scenario wrote no counts, and when a scenario fails. The merged counts are
in `build/coverage/merged.info`, and the sources annotated with them in
`build/coverage/annotated/`.

## Four-state run

`tb_four_state.sv` is a separate, self-checking testbench for Icarus. It holds every clock of
`jet_top` stopped for 1 us, starts the oscillator and then the bunch clock, and sends frames of
zero towers on all 32 lanes from its own serializers. Once the domains are released it reaches
the board over RGMII (ARP, a stale request for the session, one request that shortens the lane
scan and retrains every lane), pulses the accept pin, and waits for all lanes to come up and for
four decisions at the pins after that. The transmit, MDC and flash pins are checked for X and Z
from the release of sys, the decision pins from the release of bx, and 44 handshake and control
signals inside `jet_top` from the release of the last domain. The pins are sampled on every
change and every 4 ns, the inside signals every 4 ns.

`make sim-four-state-planted` shows the run failing on a copy of `jet_top.sv` whose MDC comes
from a register without reset, and on a board whose bunch clock never starts (`+no_bunch_clock`,
time-out at 40 us).

