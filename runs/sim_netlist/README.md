# Netlist smoke test

`make sim-netlist` ran on `ee1cfd6`, on a shared machine with at most four jobs. It wrote the
netlist of `make synth` (`build/flow/jet_top.json`, `synth_ecp5 -nowidelut`) with Yosys
`write_verilog -noattr`, with the internal names hidden, and verilated it into the top-level
testbench in its pins-only mode. The ECP5 cell models are Yosys's own, read from
`/usr/local/share/yosys/ecp5` (`common_sim.vh`, `ccu2c_sim.vh`). The clock and I/O primitives
are the models of `sim/primitives`, as in the RTL runs, and the block RAM and multiplier models
are in `tb/netlist`. The netlist keeps the shipping clock-monitor window, settle time and sys-reset
delay, so its domains left reset at 166.6 us.

| Cell | Count | Model |
|---|---|---|
| `LUT4` | 50,899 | Yosys |
| `TRELLIS_FF` | 44,915 | Yosys |
| `CCU2C` | 9,062 | Yosys |
| `TRELLIS_DPR16X4` | 620 | Yosys |
| `DP16KD` | 132 | `tb/netlist/DP16KD.sv` |
| `MULT18X18D` | 37 | `tb/netlist/MULT18X18D.sv` |
| `IDDRX2F`, `DELAYF`, `ODDRX1F`, `IDDRX1F` | 32, 32, 22, 6 | `sim/primitives` |
| `EHXPLLL`, `CLKDIVF`, `ECLKSYNCB`, `DCCA`, `USRMCLK` | 3, 2, 2, 1, 1 | `sim/primitives` |

## Results

| Figure | `short_back_to_back` | `short_readout` |
|---|---|---|
| frames sent | 488 | 508 |
| frames checked against the model | 29 | 25 |
| decisions checked at the pins | 29, all 96 crossings after their frames | 25, all 96 crossings after their frames |
| readout events (jet packets, with maps) | none enabled | 4 accepted, 4 read out, 2 with maps |
| register accesses over RGMII | 2,184 | 2,190 |
| simulated time | 877.6 us | 913.4 us |
| wall time, the two side by side | 126 s | 129 s |
| errors | 0 | 0 |

```
short_back_to_back  488  29  -  29  96 to 96  -  -  126  pass
short_readout       508  25  -  25  96 to 96  -  -  129  pass
sim: 2 scenarios in 129 s, 0 unexpected failures
tb_top: short_readout over 90.6 us: 552.1 kHz of decisions at the pins, 44.2 kHz of accepts, 44.2 kHz of jet packets, 22.08 kHz of maps, 4 events expected in the readout, 4 read out, 2 with maps, 0 not read out
```

The Verilator build took 652 s: 17 s of elaboration, 359 s of conversion on one thread and
257 s of C++ (`-O1`, slow paths `-O0`) on four jobs, with 4.6 GB of memory. The netlist file
is 28.0 MB with the names hidden and 76.0 MB with them. The target therefore stays outside CI.
The netlist simulates about 7 us per second of wall time, four times slower than the RTL in the
same mode (`make sim-netlist-rtl`, 32 s and 34 s). The logs of the two are the same line for
line apart from the wall times, for example the calibration loaded at 793.395 us, the lanes up
at 813.230 us and 347 decisions driven in `short_back_to_back`.

## Failures that the run must show

`make sim-netlist-fault` on `ee1cfd6` verilated a copy of the netlist whose output register of
`decision[9]` has both data inputs tied to 0 (`tb/netlist/plant_fault.py`), and ran
`short_readout` on it. It then ran the good netlist against a model that expects lane 7 in error.
Both runs failed, with 25 and 53 errors.

```
tb_top: ERROR short_readout at 818.894 us: frame 453 (bunch 1780, header crossing 32656, generated 11 0.3): decision pins 0x1cf7, model 0x1ef7
tb_top: ERROR short_readout at 818.894 us: frame 453 (bunch 1780, header crossing 32656, generated 11 0.3): decision pins 0x1ef7, model 0x5ef7
tb_top: ERROR short_readout at 837.756 us: frame 461 (bunch 2356, header crossing 33232, generated 11 0.3): jet packet, lane error mask 0x0, expected 0x80
sim-netlist-fault: passed, both bad inputs fail the run
```

The runner with `--timeout 60` stopped `short_back_to_back` on the netlist and failed it
(`FAIL (time-out)`, exit status 1). A scenario with a step that needs a probe is refused when it
is read, with exit status 2, for example `'reset' needs a probe inside the design and cannot run
on the netlist` for `short_reset_core`.

`make sim-netlist-models` compares the two models of `tb/netlist` with the RTL of
`tests/cases/netlist/model_check.sv` after `synth_ecp5`, which gives the four block RAM settings
of the image (1K x 18 with synchronous and with asynchronous read reset, 512 x 36, 4K x 4) and
three multipliers. It found 0 mismatches in 77,397 compares, and each of its four mutants failed
(67,547, 6, 38,624 and 24,863 mismatches).

## Cause and fix

Yosys's installed `cells_sim.v` declares `DP16KD` as a blackbox and has no `MULT18X18D`. The
first build read `cells_sim.v` and the new `DP16KD` model together, and Verilator warned of a
duplicate module (`MODDUP`), so the blackbox could have been the one used. The build now reads
`common_sim.vh` and `ccu2c_sim.vh` with `NO_INCLUDES`, which hold every other cell of the
netlist, and the two models cover only the settings that Yosys maps to. Any other setting, and
any initial contents, stops the simulation at time 0.

The RTL testbench forces the register file's bus, which the netlist does not keep. In the
pins-only mode every register access travels over RGMII, up to 64 operations per request. The
2,048 calibration writes then take 627 us (from 166.6 to 793.4 us) against about 236 us on the
forced bus, and that is most of the simulated time.

## Not checked

- Timing. The simulation has zero delay in the fabric, and the netlist is the one before
  placement, so no routed delay, hold or clock skew enters it.
- Anything inside the design. The lane error masks, the column stream, the jets into the merge
  (seen only in the readout of accepted events), the decision FIFO schedule and slack, the late
  flag in each cycle (read only from `DEC_STATUS` and `DEC_LATE` at the end), the domain resets
  and the first access after a reset.
- 19 of the 43 short scenarios, whose steps set or watch something inside the design (PLL
  delays, divider phases, eyes, stalls, soft resets, clock stops). Of the 24 that the pins-only
  mode accepts, only the two above were run.
- Unknown values. Verilator simulates two states, and `TRELLIS_FF` starts at its reset value.
- The models themselves beyond the settings of the image. `DP16KD` and `MULT18X18D` are the
  project's models and are checked against the RTL only in the modes that `sim-netlist-models`
  synthesizes, and the clock and I/O primitives are the same models as in the RTL runs.

## After the board address began to apply with its reply

Once a written `SYS_IP_ADDRESS` applied only with the reply to its request, the pins-only
harness still moved the host to the new board address when the request left, so it dropped the
reply from the old address. `make sim-netlist-rtl` on `516bbcd` failed `short_readout` with
`IPv4 packet from 192.168.1.100 to 192.168.1.10, expected 192.168.10.2 to 192.168.1.10`. The
harness now moves both addresses when the reply arrives, and `make sim-netlist-rtl` passes both
scenarios again (29 and 25 frames checked). The netlist run itself was not repeated on the
merged design, because its Verilator build takes 11 minutes.

## On the final merge

`make sim-netlist` ran on `0401b54`, the merge of the kept lane settings, the flash scenario and
the slots of sys, with the netlist that `make synth` writes for it. The Verilator build took
525 s on four threads.

```
sim: short_back_to_back passed in 126 s (29 frames checked, 0 errors)
sim: short_readout passed in 129 s (26 frames checked, 0 errors)
tb_top: short_readout over 88.3 us: 554.6 kHz of decisions at the pins, 45.3 kHz of accepts, 45.3 kHz of jet packets, 22.64 kHz of maps, 4 events expected in the readout, 4 read out, 2 with maps, 0 not read out
tb_top: short_readout 98 register replies began at most 10.15 us and on average 3.89 us after their request, 0 polls answered, 0 ARP requests sent, 1 ARP replies
```

Both scenarios pass on the netlist: 55 frames with every decision 96 crossings after its frame,
4 readout events with 2 maps, and every register reply checked at the pins. The flash model is
not attached in the netlist run, so `short_flash_update` cannot run there.

`make sim-netlist` ran once more on `2780dda`, after the readout's abort path was removed. The
build took 527 s and both scenarios passed again with the same frames, decisions and events
(`short_back_to_back` in 121 s, `short_readout` in 125 s). On `ff8c720`, with the seed unit's
timing changes, they passed again in 119 s and 122 s.

## On the restructured clustering

`make sim-netlist` ran on `4d1c9e3`, whose netlist holds the settled seed stream, the engines'
own seed stores and the merge's per-engine intake (44,339 flip-flops). Both scenarios passed on
the netlist in 166 s: `short_back_to_back` checked 29 decisions and `short_readout` 26, every one
96 crossings after its frame at the pins, and `short_readout` read out all 4 accepted events with
their 2 maps, with every register reply checked at the pins.

## On the bunch counter by majority

`make sim-netlist` ran on `d2b3f40`, whose deskew forms the bunch counter of a frame by majority
(44,407 flip-flops in the synthesized image). The Verilator build took 611 s. Both scenarios
passed on the netlist in 140 s: `short_back_to_back` checked 29 decisions and `short_readout`
26, every one 96 crossings after its frame at the pins. The model check of the netlist primitives
passed and each of its 4 mutants failed.

## On the confirmed bunch counter

`make sim-netlist` ran on `f82ee3d`, whose deskew confirms the bunch counter of a frame against
the stored latencies (RTL of `9c15100`, 44,410 flip-flops in the synthesized image). Synthesis
and the Verilator build took most of the 1,461 s of wall time beside other runs. Both scenarios
passed on the netlist in 207 s: `short_back_to_back` checked 29 decisions and `short_readout`
26, every one 96 crossings after its frame at the pins. The model check of the netlist primitives
passed and each of its 4 mutants failed.

## With the stored latencies replaced after a lasting change

`make sim-netlist` ran on `72c3a1a`, whose deskew replaces the stored latencies at the fourth
unconfirmed frame in a row (RTL of `29ff30f`, 44,412 flip-flops in the synthesized image), in
1,327 s of wall time beside other runs, 689 s of it for the Verilator build. Both scenarios passed
on the netlist in 153 s: `short_back_to_back` checked 29 decisions and `short_readout` 26, every
one 96 crossings after its frame at the pins. The model check of the netlist primitives passed and
each of its 4 mutants failed.
