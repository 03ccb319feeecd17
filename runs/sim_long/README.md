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
