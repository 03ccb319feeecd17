# Lane settings and accept latency after configuration

The lane settings of sclk_l and sclk_r returned to their reset values with the reset that a
bunch-clock loss holds (review row x). A lane that had been disabled joined the frames again
once it trained, and every lane scanned all 128 taps with 16 frames per tap, which took 2.84 ms
in `long_clock_loss` on `d53f5db`. The fix on `fcf0114` takes the reset off `enable_mask`,
`frames_per_tap` and `scan_step` in `lane_side` and lets configuration set them, as `d53f5db` did
for core and bx. The registered write decode keeps its reset, so a write still in the pipeline
at a reset is dropped. The lane records, counters, up and overflow bits still start from zero.

The accept latency *A* came out of configuration at 1 (row p). A central trigger that registers
the decision and drives the accept from a register cannot answer before crossing *d* + 2. On
`755bcd9` *A* is 46, the largest value at which at most three slots wait for a decision or an
accept, as at *A* = 1. The value is set in the register file, and `make regmap` wrote the
package and the register map from it.

## Runs

The new and changed checks were first run on the RTL of `81a2c6d`, with the testbenches,
harness and scenarios of `755bcd9` and `11e34a1`, in a copy of the checkout. They were then run
on `755bcd9` and on `11e34a1`, which changes only `tb_jet_top`. Verilator 5.046 and Icarus ran on
a shared machine with three jobs.

| Check | RTL of `81a2c6d` | After the fix |
|---|---|---|
| `short_lane_settings_loss` | fail, 9 errors: lanes not up 400 us after the release, enable bits, frames per tap and scan step at their reset values, *A* read as 1 | pass, lanes up 79.4 us after the release, lanes 5 and 22 flagged in every frame |
| the same with a 4 ms wait (not committed) | fail, 86 errors: lanes up 2,834 us after the release, lanes 5 and 22 in the frames without their error bits | not run |
| `short_reset_sclk_l`, `short_reset_sclk_r` | fail, 3 errors each: frames per tap read as 16, scan step as 1, lanes not up within 400 us | pass |
| `short_clock_return` | fail, 4 errors of the same kind | pass |
| `short_clock_loss` | fail, 1 error: *A* read back as 1 | pass |
| `short_readout` | fail: *A* read as 1, none of the five accepts at 46 read out by the time limit | pass, 5 events read out, 3 with maps |
| `unit-lane` (`tb_lane` full run) | fail: frames per tap 16 and scan step 1 after the sclk_r reset, then the time limit | pass, right side up 77.3 us after its reset |
| `unit-core` (`tb_decision_output`) | fail, 4 errors: *A* read as 1 | pass |
| `unit-evb` (`tb_event_buffer`) | fail: *A* read as 1 | pass in Verilator and Icarus |
| `unit-top` (`tb_jet_top`) | fail: frames per tap 16 on both sides after the soft reset | pass |

```
tb_top: ERROR short_lane_settings_loss at 734.356 us: lanes not up after 400 us (up 00000000, wanted ffbfffdf, transfers 1 1)
tb_top: ERROR short_lane_settings_loss at 744.964 us: setting LANE_L_ENABLE read back (0x4000): read 0x0000ffff, expected 0x0000ffdf under mask 0x0000ffff
tb_top: ERROR short_lane_settings_loss at 3175.575 us: frame 1755 (bunch 2860, header crossing 126400, generated 11 0.3): lane 5 not flagged in error
tb_top: ERROR short_readout at 284.564 us: read DEC_ACCEPT_LATENCY (0x3005): read 0x00000001, expected 0x0000002e under mask 0xffffffff
```

`make sim-loss` on `755bcd9` ran `long_clock_loss` in 29 s of wall time, against 271 s on
`d53f5db`. With no write after the 300 us loss, the lanes were up 89.2 us after the release
instead of 2,844 us, the settings read back as written, and 87 decisions were checked after
the loss, each 96 crossings after its frame. The run still fails as the listed known miss of row
y, with 6 errors. The five events accepted before the loss were not read out within 150 us,
and because the run now ends before the 2 ms readout limit, the remaining errors are the jet
packet of a new event ahead of the map parts of an old one and four old events overtaken by new
ones. No error of the run comes from another cause.

```
tb_top: long_clock_loss bx reset released at 693.297 us
tb_top: long_clock_loss lanes up at 782.518 us
tb_top: long_clock_loss settings read back at 919.244 us
tb_top: RESULT long_clock_loss frames=397 checked=133 exempt=74 jets=654 decisions=133 unchecked=134 latency=96..96 slack=120.5 schedule=78 sim_us=1012.8 wall_s=29.0 rate=12.67 accepted=9 events=5 maps=2 unsent=4 errors=6
```

`make test JOBS=3` on `11e34a1` passed all 40 steps in 744 s. In `sim-short` 50 of the 51
scenarios pass and `short_loss_readout` fails as its listed known miss (row y). The packed image
has 74,176 logic cells and 44,948 flip-flops. `make sim-faults` on the same commit caught 22 of
22 planted checker faults, among them `first_access` on `short_reset_core` and `loss_guard` on
the scan writes of `short_clock_loss`.

## Not checked

The initial values of the lane settings after configuration were not checked on a board, as for
the settings of core and bx. *A* = 46 assumes nothing about the cables and the logic of a real
central trigger beyond its two registers, and a system with a longer answer must write *A*.
The change of *A* moves the accept windows of the scenarios that use the default, and their
rates and busy fractions were not compared with the earlier records. Neither coverage nor the
planted design faults (`make faults`) were run again, apart from the rows that CI runs.
