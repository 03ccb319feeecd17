# Long top-level simulation

`make sim-long` ran `tests/cases/top/long_max_occupancy.scn` on `ba9c1fa` in Verilator, one job
on a shared machine: 11,373 back-to-back frames on all 32 lanes from the model's generator at its
highest occupancy setting (source `generated 99 0.5`), accepts at a mean of 100 kHz with a map for
every tenth event, and the readout through the RGMII pins to a host that checks every datagram.

| Figure | Value |
|---|---|
| simulated time | 20,147.8 us |
| frames checked against the model | 11,201, 0 errors |
| jets checked | 304,468 |
| decisions | 11,201, every one exactly 96 crossings after its frame (96 to 96) |
| decisions at the pins | 556.7 kHz |
| smallest decision slack | 43.2 core cycles |
| column 63 to the decision FIFO, worst | 156 core cycles |
| accepts at the pin | 103.0 kHz |
| jet packets received | 103.0 kHz, each checked field by field |
| map events received | 10.32 kHz (208 events, four map packets each) |
| events accepted / read out / not read out | 2,075 / 2,075 / 0 |
| busy | 0.01 % of crossings, 5 decisions driven with busy |
| Ethernet load from the board | 53.7 % of 1 Gb/s |
| wall time | 849 s (13.40 frames per second after training) |

```
sim: long_max_occupancy over 20147.8 us: 556.7 kHz of decisions at the pins, 103.0 kHz of accepts, 103.0 kHz of jet packets, 10.32 kHz of maps, 2075 events expected in the readout, 2075 read out, 208 with maps, 0 not read out
sim: long_max_occupancy busy in 0.01 % of crossings, 5 decisions driven with busy, Ethernet load from the board 53.7 % of 1 Gb/s (the specification derives 70.5 % for 56 jets)
```

The Ethernet load is below the specification's 70.5 % because the generator's frames carry
fewer than 56 jets on average, and the specification derives its figure for 56 jets in every
event. The run had no register traffic while data was taken, so review row q (register replies
taking the line from readout) is not exercised here. Line coverage was not measured.

## With a polling host

Review row q asked for the long run with a host that polls 64-operation reads back to back.
The scenario now hands the register bus to the transport after the readout registers are
written, and the harness host sends a request of 64 reads of `SYS_ID` as soon as the reply to
the one before has come, checking every read. `make sim-long` ran it on `0aaf982`, which has
the reply budget, the arrival order of ARP and transport replies and the third readout buffer.
The readout buffer memory was made 8 KB deep afterwards (`ba50ff6`), which does not change its
behaviour.

```
sim: long_max_occupancy over 20158.4 us: 556.7 kHz of decisions at the pins, 102.7 kHz of accepts, 102.7 kHz of jet packets, 10.32 kHz of maps, 2071 events expected in the readout, 2071 read out, 208 with maps, 0 not read out
sim: long_max_occupancy busy in 0.03 % of crossings, 17 decisions driven with busy, Ethernet load from the board 79.8 % of 1 Gb/s (the specification derives 70.5 % for 56 jets)
tb_top: long_max_occupancy line from the board: readout 53.6 %, register replies 26.2 %, ARP replies 0.0 %
tb_top: long_max_occupancy 1107 register replies began at most 20.14 us and on average 8.81 us after their request, 1105 polls answered, 0 ARP requests sent, 1 ARP replies
tb_top: long_max_occupancy map part 0 right behind its jet packet in 107 events, idle beyond the gap 285.5 byte times on average and 551 at most, none in 15; another frame between them in 101 events
```

The same scenario was also run by hand on the transmitter and readout buffers of `8133e34`,
with the harness of `0aaf982`, in the binary directly rather than through `make sim-long`.

| Figure | `ba9c1fa`, no register traffic | `8133e34`, polling host | `0aaf982`, polling host |
|---|---|---|---|
| frames checked against the model | 11,201, 0 errors | 11,204, 0 errors | 11,204, 0 errors |
| decisions 96 crossings after their frame | all | all | all |
| smallest decision slack | 43.2 core cycles | 43.2 core cycles | 43.2 core cycles |
| accepts at the pin | 103.0 kHz | 102.6 kHz | 102.7 kHz |
| map events | 10.32 kHz | 10.29 kHz | 10.32 kHz |
| events accepted / read out | 2,075 / 2,075 | 2,064 / 2,064 | 2,071 / 2,071 |
| busy | 0.01 % of crossings, 5 decisions | 0.14 % of crossings, 67 decisions | 0.03 % of crossings, 17 decisions |
| line from the board | 53.7 % | 81.4 %: readout 53.4 %, replies 28.0 % | 79.8 %: readout 53.6 %, replies 26.2 % |
| polls of 64 reads answered | | 1,176, reply at most 12.84 us after its request | 1,105, reply at most 20.14 us after its request |
| map part 0 right behind its jet frame | | 90 events, none idle in 13, 288.8 byte times on average | 107 events, none idle in 15, 285.5 on average |
| wall time | 849 s | 886 s | 1,085 s |

Replies take 26.2 % of the line here, more than the eighth that the budget allows, because
the budget holds only while readout packets wait, and at this occupancy the readout queue is
mostly empty. Busy was set in a quarter of the crossings that it took with the transmitter of
`8133e34`, and the accept rate is that of the run without register traffic. Each poll waits
longer for its reply while readout waits, so the host got 6 % fewer polls through.

Map part 0 followed its jet packet with no other frame between them in 107 of the 208 map
events, and in 15 of these with no idle time beyond the gap. In the other 101 a poll reply
went between them. The idle time is that of a map event that finds the readout idle: the
part fills at the line rate once the jet packet has filled, and the generator's jet packets
carry about 27 jets on average (from the readout share of the line), so the gap is about 705 - 8 *n* byte times for *n* jets
(specification, section Ethernet load). On `8133e34` the figure is much the same, because
at this occupancy the idle time comes from map events that find the readout idle, which the
third buffer does not change. Line coverage was not measured.

## On the final merge

`make sim-long` ran again on `0401b54`, which keeps the slots queued for readout with sys
(review row y), keeps the lane settings through a loss and sets the accept latency to 46
crossings after configuration (review rows x and p), with the polling host of `0aaf982`.

```
sim: long_max_occupancy over 20166.3 us: 556.7 kHz of decisions at the pins, 102.7 kHz of accepts, 102.7 kHz of jet packets, 10.31 kHz of maps, 2071 events expected in the readout, 2071 read out, 208 with maps, 0 not read out
sim: long_max_occupancy busy in 0.14 % of crossings, 21 decisions driven with busy, Ethernet load from the board 79.8 % of 1 Gb/s (the specification derives 70.5 % for 56 jets)
tb_top: long_max_occupancy line from the board: readout 53.5 %, register replies 26.2 %, ARP replies 0.0 %
tb_top: long_max_occupancy 1108 register replies began at most 26.62 us and on average 8.80 us after their request, 1106 polls answered, 0 ARP requests sent, 1 ARP replies
```

| Figure | `0aaf982` | `0401b54` |
|---|---|---|
| frames checked against the model | 11,204, 0 errors | 11,208, 0 errors |
| smallest decision slack | 43.2 core cycles | 43.2 core cycles |
| accepts at the pin, maps | 102.7 kHz, 10.32 kHz | 102.7 kHz, 10.31 kHz |
| events accepted / read out | 2,071 / 2,071 | 2,071 / 2,071 |
| busy | 0.03 % of crossings, 17 decisions | 0.14 % of crossings, 21 decisions |
| line from the board | 79.8 % | 79.8 % |
| longest wait for a register reply | 20.14 us | 26.62 us |
| wall time | 1,085 s | 832 s |

Busy is set more often. A slot now waits 46 crossings for its accept instead of 1, so more
slots are held at once, which is the likely cause; no run at a latency of 1 on `0401b54` was
made to confirm it. The longest reply wait stays inside the 71.1 us that the specification
derives (section Transmit rules), and the cause of its rise was not traced.

`make sim-long` ran once more on `2780dda`, after the readout's abort path was removed, and
gave the same figures as on `0401b54` in 835 s of wall time, and so did a run on `ff8c720`,
with the seed unit's timing changes, in 820 s.

## Accept latency and the longest reply wait

The two changes since `0aaf982` were traced on `80492b2`, which has the RTL of `d149a70` and a
bench that reports each transport reply's wait. At the moment a reply begins to wait, the bench
reads the transmitter's debt (`sys_net_tx`), notes whether the reply then went ahead of waiting
readout, and lists the frames from the board around the longest wait. `make sim-long` ran the
committed scenario at the accept latency of configuration (46 crossings), and
`make sim-long TB_LONG_ACCEPT_LATENCY=1` ran it with 1 written to `DEC_ACCEPT_LATENCY` before the
accepts start. The two runs went side by side, one job each.

| Figure | `0aaf982`, A = 1 | `80492b2`, A = 46 | `80492b2`, A = 1 |
|---|---|---|---|
| frames checked against the model | 11,204, 0 errors | 11,208, 0 errors | 11,204, 0 errors |
| accepts, maps | 102.7 kHz, 10.32 kHz | 102.7 kHz, 10.31 kHz | 102.7 kHz, 10.32 kHz |
| events accepted / read out | 2,071 / 2,071 | 2,071 / 2,071 | 2,071 / 2,071 |
| busy | 0.03 % of crossings, 17 decisions | 0.14 % of crossings, 21 decisions | 0.03 % of crossings, 17 decisions |
| line from the board | 79.8 % | 79.8 % | 79.8 % |
| register replies, polls answered | 1,107, 1,105 | 1,108, 1,106 | 1,107, 1,105 |
| reply wait, median / 90 % / 99 % | | 7.17 / 15.99 / 17.55 us | 7.29 / 15.99 / 17.70 us |
| longest reply wait | 20.14 us | 26.62 us | 20.14 us |
| replies ahead of waiting readout | | 188 | 189 |
| mean debt when a reply began to wait | | 469 byte times | 469 byte times |
| wall time | 1,085 s | 797 s | 796 s |

At an accept latency of 1 the run gives the figures of `0aaf982` again, busy and the longest
reply wait included, so the accept latency of 46 is the cause of both changes. Busy is set while
fewer slots are free than the threshold (6). Each frame now holds its slot 45 crossings longer
before its window ends, 0.63 of a slot more on average at one frame every 72 crossings, so the
buffer reaches the threshold more often while accepted events wait for readout. That share is
the arithmetic of the window, and the slot occupancy itself was not logged.

The trace of the longest wait at A = 46, in byte times after the last byte of the request
(R reply, J jet packet, M map part, each with its bytes on the wire and its start):

```
tb_top: long_max_occupancy reply waits: median 7.17 us, 90 % 15.99 us, 99 % 17.55 us; 188 replies went ahead of waiting readout, 306 became ready with a debt left, mean debt at ready 469 byte times
tb_top: long_max_occupancy longest reply wait, frames from the board in byte times after the request: request 776 waited 26.62 us, its reply was ready 662 byte times after it with a debt of 2160 and went with no waiting readout; R 598 at -1172 M 858 at -574 J 330 at 284 J 290 at 614 J 298 at 904 J 290 at 1202 J 314 at 1492 J 274 at 1806 J 322 at 2080 J 314 at 2402 J 298 at 2716 J 314 at 3014 R at 3328
```

and at A = 1:

```
tb_top: long_max_occupancy longest reply wait, frames from the board in byte times after the request: request 914 waited 20.14 us, its reply was ready 662 byte times after it with a debt of 2160 and went with no waiting readout; R 598 at -1172 J 322 at -574 J 290 at -252 J 274 at 38 J 314 at 312 J 330 at 626 J 290 at 956 J 322 at 1246 J 322 at 1568 J 330 at 1890 J 298 at 2220 R at 2518
```

In both runs the longest wait belongs to a poll whose previous reply went ahead of waiting
readout. Its own reply was ready 662 byte times after the request with 2,160 byte times of that
debt left, and readout had a run of jet packets queued. The debt is paid 2,822 byte times after
the request. At A = 1 the queue emptied first, at 2,518, and the reply went at the next choice. At
A = 46 the queue still held jet packets when the debt was paid, and the reply went at the first
choice after that, behind the packet on the line, at 3,328. Both waits follow the transmit rules
of the specification (section Transmit rules): the reply waited 2,666 byte times from ready,
against *D* + 3\ *L* = 4,734, and the bound for this host is 49.4 us. The median, the 90 and
99 % points, the number of replies ahead of readout and the mean debt are the same in both runs.
The accept latency moves every accept, and with it the readout traffic, 45 crossings against the
poll cycle, and the longest of 1,108 waits depends on where one run of jet packets falls. No
defect was found, and nothing was changed in the design.

The committed scenario keeps the accept latency of configuration, so the figures of the status
are those at A = 46.

`make sim-long` ran again on `e1c98cb`, which adds the one-hot slot masks of the event buffer's
core side (run record Event buffer out of context), the shared PLL tie-offs and the shared bench
set-up. It gave the figures and the trace of `80492b2` at A = 46 unchanged: 11,208 frames with no
error, busy in 0.14 % of crossings with 21 decisions, 2,071 events read out, and a longest reply
wait of 26.62 us for request 776, in 901 s of wall time with other jobs on the machine.

## On the restructured clustering

`make sim-long` ran on `4d1c9e3`, whose RTL is that of `8237f9e` with the settled seed stream,
the per-engine seed stores and the contexts of 14 entries, in 1,099 s of wall time on a machine
that also placed and routed four seeds. It checked 11,208 frames against the model with no
error, 304,643 jets, and 11,208 decisions each exactly 96 crossings after its frame. The
smallest decision slack was 55.2 core cycles and the worst column 63 to the decision FIFO 144
cycles (43.2 and 156 on `ba9c1fa`). Accepts ran at 102.7 kHz, jet packets at 102.7 kHz and maps at
10.31 kHz, all 2,071 accepted events were read out, busy was set in 0.14 % of crossings (21
decisions) and the board's Ethernet load was 79.8 %. The 1,109 register replies began at most
26.62 us after their request (median 7.18 us, 99 % 17.43 us), the same longest wait as on
`80492b2`, behind the same debt of the reply before it.

## On the bunch counter by majority

`make sim-long` ran on `cddac1c`, whose deskew forms the bunch counter of a frame by majority
(RTL of `e114098`), in 1,336 s of wall time beside other runs. It checked 11,208 frames
against the model with no error, 304,643 jets, and 11,208 decisions each exactly 96 crossings
after its frame. The smallest decision slack was 55.0 core cycles and the worst column 63 to
the decision FIFO 144 cycles (55.2 and 144 on `4d1c9e3`). Accepts and jet packets ran at
102.7 kHz and maps at 10.31 kHz, all 2,071 accepted events were read out, busy was set in
0.13 % of crossings (21 decisions) and the board's Ethernet load was 79.8 %. `make sim-loss`
passed on the same commit (133 frames checked, 0 errors).

## On the confirmed bunch counter

`make sim-long` ran on `9c15100`, whose deskew also confirms the bunch counter against the stored
latencies, in 1,394 s of wall time beside other runs. It checked 11,208 frames against the model
with no error, 304,643 jets, and 11,208 decisions each exactly 96 crossings after its frame, so
no frame of the run was left unstamped by the confirmation. The smallest decision slack was 55.0
core cycles and the worst column 63 to the decision FIFO 144 cycles, as on `cddac1c`. Accepts
and jet packets ran at 102.7 kHz and maps at 10.31 kHz, all 2,071 accepted events were read out,
busy was set in 0.13 % of crossings (21 decisions) and the board's Ethernet load was 79.8 %.

```
sim: long_max_occupancy passed in 1394 s (11208 frames checked, 0 errors)
long_max_occupancy  11385   11208    304643  11208      96 to 96  55.0   144       1394    pass
sim: long_max_occupancy busy in 0.13 % of crossings, 21 decisions driven with busy, Ethernet load from the board 79.8 % of 1 Gb/s (the specification derives 70.5 % for 56 jets)
```

## With the stored latencies replaced after a lasting change

`make sim-long` ran on `72c3a1a`, whose deskew replaces the stored latencies at the fourth
unconfirmed frame in a row and whose testbench models that run, in 1,170 s of wall time beside
other runs. The figures are those of `9c15100`: 11,208 frames checked with no error, 304,643
jets, 11,208 decisions each exactly 96 crossings after its frame, the smallest slack 55.0 core
cycles, all 2,071 accepted events read out and busy in 0.13 % of crossings. `make sim-loss`
passed on the same tree (133 frames checked, 0 errors, `runs/sim_loss/`).

```
long_max_occupancy  11385   11208    304643  11208      96 to 96  55.0   144       1170    pass
sim: long_max_occupancy over 20166.4 us: 556.7 kHz of decisions at the pins, 102.7 kHz of accepts, 102.7 kHz of jet packets, 10.31 kHz of maps, 2071 events expected in the readout, 2071 read out, 208 with maps, 0 not read out
```
