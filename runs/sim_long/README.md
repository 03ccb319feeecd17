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
