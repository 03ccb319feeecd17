# Bunch-clock loss

`make sim-loss` ran `tests/cases/top/long_clock_loss.scn` on `d53f5db` in Verilator, one job on
a shared machine, and `make sim-short` ran the four short loss cases and the three cases of
review row p on the same commit, four jobs at a time. `long_clock_loss` fails on one check
only, the readout of events accepted just before the loss (review row y), and is listed as a
known miss. Every other check of the run passed.

## How long the clock stops

The PLL model (`sim/primitives/EHXPLLL.sv`) checks its input once per input period and drops
LOCK when no edge has come for more than 2.5 periods, so both bunch PLLs lose their lock 2.5 to
3.5 periods (62.4 to 87.3 ns) after the last edge. That is before the sys monitor sees its gap
of 15 sys cycles (120 ns), so the sequencer leaves the run state on the lock losses and counts
one on each PLL. The domains were held 92 ns after the last edge in this run. Any stop longer
than 87.3 ns therefore loses both locks, and the sequencer then holds both PLLs in reset until
the clock has been back for a clean monitor window.

The long case stops the clock for 300 us, in the crossing of a decision. That spans more than
two monitor windows of the testbench (2 x 16.4 us, so `SYS_BUNCH_FREQ` reads 0) and four of the
shipping window (65.5 us), and leaves room for register traffic and a 150 us wait for the
readout while the clock is away.

## What the long case checks

After the first two checked frames the register bus is handed to the Ethernet transport, and
from then on every register access of the harness goes to the board in a UDP request, the
polling during the return included. The run made 3,592 register accesses in all, the
configuration and the first training over the forced bus among them. From the stop until
decisions are checked again no register from `0x0100` up is written, and nothing at all after
the return, so the lanes train on the scan settings of their reset.

| Step | Time (us) | Result |
|---|---|---|
| last bunch-clock edge | 359.016 | stop in the crossing of a decision |
| bx, core, sclk_l and sclk_r held | 359.108 | 92 ns after the edge |
| pins read during the loss | 367.5 and 583.6 | `0x0000` both times, no other value while bx was held |
| `SYS_CLOCK_STATUS` in the loss | | clock absent, both PLLs unlocked, sys PLL locked, loss and lock-loss flags set, state lost |
| `SYS_LOSS_COUNT`, `SYS_RESET_STATUS` | | 1, and the four bunch domains in reset |
| core, bx, sclk_l and sclk_r registers | | each refused with an error |
| `SYS_SCRATCH` written and read back | | during the loss and again after it |
| `SYS_BUNCH_FREQ`, `SYS_CORE_FREQ` | about 575 | 0 and 0 |
| `SYS_CLOCK_CLEAR` written | | both flags clear while the clock is still away |
| events accepted before the loss | by 535.7 | **fail**: of 5 events, one sent its jet packet and two of its four map parts, four were never sent |
| clock back | 659.0 | |
| domains released | 693.26 to 693.30 | 34.2 us after the clock returned |
| all 32 lanes up, both transfers done | 3,537.6 | 2,844 us after the release, no write |
| `SYS_CLOCK_STATUS` after | | clock present, both PLLs locked, flags clear, state run |
| counters after | | one loss, one lock loss of each PLL, one reset of each bunch domain |
| settings read back | 3,661.1 | every setting equal to the value written before the loss |
| decisions after the loss | | 80 checked by the check step, 126 in the run, every one 96 crossings after its frame |

```
tb_top: long_clock_loss bunch clock stops for 300.0 us at 359.016 us
tb_top: long_clock_loss bx reset asserted at 359.108 us
tb_top: ERROR long_clock_loss at 535.664 us: 5 of 5 accepted events not read out within 150 us
tb_top: long_clock_loss bx reset released at 693.297 us
tb_top: long_clock_loss lanes up at 3537.597 us
tb_top: RESULT long_clock_loss frames=1908 checked=126 exempt=1607 jets=619 decisions=126 unchecked=133 latency=96..96 slack=119.5 schedule=79 sim_us=3727.0 wall_s=271.0 rate=6.97 accepted=8 events=4 maps=1 unsent=4 errors=6
```

The six errors are the readout check and its consequences: the five events not read out in
the 150 us wait, four of them again when the 2 ms readout limit passed, and the map parts of
the event that was being sent when core was reset. The run took 271 s of wall time.

## Short cases in CI

`short_clock_loss` does the same in 80 us on frames full of idle rotations, with busy forced on
so that the pins must drop bit 15 as well. After the return it writes the two scan registers
of each side to shorten the scan, and nothing else. The lanes were up 94.5 us after the
release, and 73 decisions were checked after the loss.

| Scenario | Case | Wall time | Result |
|---|---|---|---|
| short_clock_loss | 80 us loss, UDP traffic, flags, counters, pins, settings | 35 s | pass |
| short_loss_readout | three events accepted in the 8 us before a 120 us loss | 39 s | known miss, one jet packet without its maps, two events never sent |
| short_settings_clock_stop | 1 us clock stop, settings of row p | 27 s | pass |
| short_settings_reset_core | core reset alone, settings of row p | 23 s | pass |
| short_settings_reset_bx | bx reset alone, settings of row p | 21 s | pass |

With them `make sim-short` ran 48 scenarios in 290 s at four jobs, against 352 s for 43 on
`1f14b0c`, so the long case stays outside CI.

## Settings kept through the resets (row p)

The settings of core and bx were reset with their domain, so after any of these disturbances
buffer 0 (all zeros) was active, the trigger conditions and the accept latency were at their
reset values, and the harness, which no longer writes the settings again, found no jets and
unmatched accepts. The fix takes the reset off those registers and lets configuration set
them. The before column comes from runs of the new cases on the RTL of `ba9c1fa` during the
work, with the harness as it then stood (`short_clock_loss` ran on generated frames then).

| Scenario | Errors before the fix | After, on `d53f5db` |
|---|---|---|
| short_settings_clock_stop | 57 (settings read back at their reset values, jets and decisions) | 0 |
| short_settings_reset_core | 75 | 0 |
| short_settings_reset_bx | 2 (accept latency read back as 1, accepts at 100 unmatched until the time limit) | 0 |
| short_reset_core | 24 | 0 |
| short_clock_return | 24 | 0 |
| short_clock_loss | 200 (stopped at the error limit) | 0 |

```
tb_top: ERROR short_settings_reset_core at 337.036 us: setting SEED_THRESHOLD read back (0x1000): read 0x00000014, expected 0x0000001e under mask 0x0000ffff
tb_top: ERROR short_settings_reset_bx at 342.228 us: setting DEC_ACCEPT_LATENCY read back (0x3005): read 0x00000001, expected 0x00000064 under mask 0x000000ff
```

The three new planted checker faults (`loss_pins`, `loss_guard`, `settings`) were each caught,
and `make sim-faults` caught 22 of 22.

## Not checked

The lane settings still return to their reset values at a loss (row x), so the 2.8 ms scan is
what a board would see too. The device's own PLL may hold its lock longer than the model, and
the initial values of the settings flip-flops after configuration were not checked on a board.
The reset value of the accept latency is still 1. A register request in flight at the instant
the clock stops was sent, but its reply was not compared, since the status it reads may show
either side of the loss.

## Events accepted before the loss, after the fix of review row y

The run above lost the events accepted before the loss, because the loss holds core in reset
and a core reset freed every event buffer slot and aborted the readout. From `5a44562` the
slots that are queued or being read belong to sys, and a core reset frees only the slots that
core holds, so the readout runs on through the loss. `make sim-loss` and the short loss cases
were run again on `5a44562`, one job for the long case and three for the short ones.

| Run | Before (`d53f5db`) | After (`5a44562`) |
|---|---|---|
| `long_clock_loss`, events accepted before the loss | of 5, one sent its jet packet and two map parts, four never sent | all read out by 451.3 us, 92.3 us after the last edge |
| `long_clock_loss`, events in the run | 8 accepted, 4 read out, 6 errors | 8 accepted, 8 read out with 4 maps, 0 errors |
| `long_clock_loss`, wall time | 271 s | 142 s |
| `short_loss_readout` | known miss, one jet packet without its maps, two events never sent | the three events read out with their maps by 381.2 us, 86.8 us after the last edge, 0 errors |
| `short_clock_loss` | pass | pass, 84 frames checked |

```
tb_top: long_clock_loss bunch clock stops for 300.0 us at 359.016 us
tb_top: long_clock_loss core reset asserted at 359.108 us
tb_top: long_clock_loss 1 accepted events read out by 451.333 us
tb_top: long_clock_loss core reset released at 693.266 us
tb_top: long_clock_loss lanes up at 3546.180 us
tb_top: RESULT long_clock_loss frames=1913 checked=126 exempt=1612 jets=616 decisions=126 unchecked=138 latency=96..96 slack=119.5 schedule=79 sim_us=3736.0 wall_s=141.7 rate=13.45 accepted=8 events=8 maps=4 unsent=0 errors=0
```

The `readout_done` step starts after the reads made during the loss, so it found only the last
of the events still waiting. The first run of `short_loss_readout` with the fix failed on the
testbench, not on the design: the readout check learned the offset of the board's crossing count
from the first jet packet after a bx reset, which was now an event from before the loss, and
then found every stamp of the events after the return off (`stamp 0x31, expected 0x3c5` in
the first). It now learns the offset
once for each bx epoch. The retraining after the return (2.85 ms, review row x) is unchanged.

## On the final merge

`make sim-loss` ran on `0401b54`, which adds the lane settings kept through the loss (review
row x) to the slots of sys. The lanes retrain on the scan settings written before the loss, so
the run now ends much sooner:

```
sim:   long_clock_loss domains out of reset at 697.289 us
sim:   long_clock_loss lanes up at 782.518 us
tb_top: long_clock_loss 1 accepted events read out by 451.333 us
tb_top: RESULT long_clock_loss frames=397 checked=133 exempt=74 jets=654 decisions=133 unchecked=134 latency=96..96 slack=120.5 schedule=78 sim_us=1012.8 wall_s=33.6 rate=11.37 accepted=9 events=9 maps=5 unsent=0 errors=0
```

All 9 accepted events were read out with their 5 maps, every decision landed 96 crossings after
its frame, and the lanes were up 85.2 us after the domains left reset, against 2.85 ms on
`5a44562`.

`make sim-loss` ran once more on `2780dda`, after the readout's abort path was removed, and gave
the same result: 133 frames checked, 9 of 9 events read out with their 5 maps, 0 errors, in 35 s.
A run on `ff8c720` gave the same result in 28 s.

## On the restructured clustering

`make sim-loss` ran on `4d1c9e3` (the RTL of `8237f9e`, with the settled seed stream and the
engines' own seed stores) and passed in 45 s of wall time: 133 frames checked with no error,
every decision 96 crossings after its frame, the domains out of reset at 697.289 us and the
lanes up at 782.518 us as on `0401b54`, and all 9 accepted events read out with their 5 maps.

## On the confirmed bunch counter

`make sim-loss` ran on `f82ee3d` (the deskew of `9c15100`, which confirms the bunch counter of a
frame against the stored latencies) and passed in 59 s of wall time beside other runs: 133 frames
checked with no error, every decision 96 crossings after its frame, and the domains out of reset
at 697.289 us and the lanes up at 782.518 us as before. The core and bx resets of the return
clear the stored latencies, so the first frame after them stores its latencies unconfirmed and
the next one confirms them, as the first frame after any reset did before.

## With the stored latencies replaced after a lasting change

`make sim-loss` ran on `72c3a1a` (the deskew of `29ff30f`, which replaces the stored latencies at
the fourth unconfirmed frame in a row) and passed in 37 s of wall time beside other runs: 133
frames checked with no error, every decision 96 crossings after its frame, and the domains out of
reset at 697.289 us and the lanes up at 782.518 us as before.
