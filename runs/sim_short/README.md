# Short top-level simulation

`make test JOBS=10` ran `make sim-short` on `26e575d`: the 50 scenarios of `tests/cases/top/` on
`jet_top`, four at a time, in 199 s of wall time. 49 pass and `short_loss_readout` fails as a
listed known miss (review row y). Every scenario trains all 32 lanes on live traffic with the scan shortened through
its registers, loads the registers and all 2,048 calibration entries over the register bus, and then
checks every frame against the reference model.

`make test JOBS=3 TB_JOBS=3` ran the same 50 scenarios on `a1b133a`, after the fix of review row y,
three at a time in 254 s. All 50 pass, `short_loss_readout` among them, and no scenario is listed
as a known miss any more. Every figure of the scenarios it shared with the earlier run came out the same, and
the whole of `make test` passed in 696 s.

`make test JOBS=6` ran the 52 scenarios on `cb2fb96`, which adds `short_flash_update` and
`short_lane_settings_loss`, six at a time in 227 s. All 52 pass and none is a known miss. The
table below is that run's.

`make test JOBS=6` ran the 62 scenarios on `8237f9e`, the first commit with the restructured
clustering (the settled seed stream, per-engine seed stores, contexts of 14 entries and rounds
started per engine), in 327 s. 61 pass and `short_stall_largest_timeout` fails as a listed known
miss: at a time-out of 12 the deskew reads column 63 one cycle past rule 4 of Deskew, while the
decision keeps 7.2 core cycles of slack. The eleven scenarios that failed the 180-cycle schedule
on the first build pass, and every jet of every frame equals the model's. The table below is that
run's; the earlier table of `cb2fb96` is in this file's history.

Four scenarios were added on `7560c77` for faults found in the event buffer, the deskew and
the register decoders, each first run on the RTL before its fix (66 scenarios, 0 unexpected
failures with the four listed as known misses, `make test JOBS=4`):

| Scenario | Before the fix (`7560c77`) | After |
|---|---|---|
| `short_heavy_after_light` | 109 errors: a 56-jet frame followed by a one-jet frame read out with 1 record and stamp `0xb15` where `0xc35` was expected (`jet count 0x1, expected 0x38`) | passes on `a27b02d`, after the list copies queue (`24ca755`) |
| `short_pulse_register_reads` | `read SEED_CLEAR: operation status 1`, and the same for `CAL_SWITCH`, `CORE_CLEAR` and `DEC_CLEAR` | passes on `a27b02d`, after `892b02d` |
| `short_bunch_mismatch_lowest` | lanes 1 to 31 flagged, `decision 0x4203 in crossing 11802 matches no frame` (k + 101) | passes on `e114098`, after the bunch counter is formed by majority (`f293d8e`) |
| `short_bunch_mismatch_lowest_disabled` | the same with lane 1, decision `0x4001` in k + 101 | passes on `e114098` |

A first change of the deskew to a two-candidate majority rule for the frame's bunch counter
made both bunch-counter scenarios pass, but its extra cycles before slot 1 is given raised a
lane FIFO to 16 of 16 entries in the stall run of `unit-lane` (14 of 16 before), so it was not
taken. The rule that was taken sets each bit of the counter when more than half of the lanes
have it set and keeps the slot timing, and the stall run stays at 14 of 16 with or without a
wrong counter on lane 0. With it, `make test JOBS=4` on `f75cdfb` ran the 66 scenarios with 0
unexpected failures and no known misses.

### Bunch counter confirmed by the stored latencies

A lane alone in a frame is its own majority, so a wrong counter on it became the frame's
counter, and the stored latencies of the lanes that did not deliver moved the decision by the
error. The deskew now confirms the counter against the stored latency of a lane that carries it
(`0cc8d5c`, specification, Frame stamp, step 6). The top-level testbench models the rule, and four
scenarios were added, and a fifth below. Each was first run on the deskew of `e950970` with the testbench of
`0f189cf`, in a copy of the tree that took only `rtl/lane/deskew.sv` from `e950970`.

| Scenario | Deskew of `e950970` | After |
|---|---|---|
| `short_bunch_confirm_alone` | 6 errors: lane 26 alone with a counter 5 crossings ahead, `stamp valid, where no lane confirms its bunch counter` twice, and `decision 0x4001 in crossing 12018 matches no frame` (k + 101) | passes on `0f189cf` |
| `short_bunch_confirm_bit` | 13 errors over 4 frames with one bit of the counter flipped (and a CRC error): decisions 1 crossing late for bit 0, and for bit 11 a decision that stayed at the head of the output FIFO, so two later decisions were missing | passes on `0f189cf` |
| `short_bunch_confirm_all` | 6 errors: every lane 5 crossings ahead once established, and the first frame on the right counter after a clear, both stamped | passes on `0f189cf` |
| `short_bunch_confirm_moved` | 12 errors: every lane retrained a crossing later, and 4 frames stamped that no stored latency confirms | passes on `0f189cf` |

A counter of 3564 or more gave latencies outside the orbit, which the circular compares of the
keep rule and the confirmation misjudged for some arrivals. Such a frame now has no majority
(`9c15100`). The reasoning behind that commit named a bit-11 flip on a counter between 1517 and
2047 as a case, which is wrong: that flip moves the counter 2,048 crossings ahead, and the
wrapped difference (655,360 sixteenths) misses the range. Only counters less than about 1,900
crossings ahead of the right one, arriving early in the orbit, pass the old compares.
`short_bunch_confirm_orbit` sends 3564 once and 4095 in 50 frames from lane 26 alone, so that
the arrivals cover the orbit. On the deskew of `6ccdbfe`, with the testbench of `cd392cc`, it
failed with 22 errors: seven frames (bunch 2716 to 3148) were stamped, one decision `0x4001` in
crossing 13752 matched no frame, the decision output counted 3 late decisions, and
`DEC_UNSTAMPED` read 31 against 45. It passes on `cd392cc`, where the 71 short scenarios ran with
0 unexpected failures (679 s, three at a time).

`make sim-short` ran the 70 scenarios with 0 unexpected failures on `0f189cf` (596 s, three at a
time) and on `a44aab2` (570 s, four at a time), which also leaves a frame unstamped when
`DESKEW_LATENCY_CLEAR` is written during its read. The harness's own planted faults
(`make sim-faults`) were all caught on `0f189cf` (27 of 27).

### Stored latencies relearnt after a lasting change

Once the stored latencies were established, the deskew of `9d43db5` kept nothing in a frame that
they did not confirm. A lasting change (every latency moved by half a crossing or more, a new
counter offset of the front ends, or frames carried only by lanes without stored latencies) then
left every frame unstamped until `DESKEW_LATENCY_CLEAR` was written. The deskew now counts the
unconfirmed frames with a majority in a run, and the fourth frame of a run replaces the stored
latencies (`29ff30f`, specification, Frame stamp, step 6). The top-level testbench models the
run (`8936231`), and five scenarios were added and `short_bunch_confirm_moved` changed
(`dd62d36`). Each was run with the testbench of `dd62d36` on the deskew of `9d43db5`, built in
its own folder with only `rtl/lane/deskew.sv` taken from `9d43db5`, and on two copies of the
current deskew, one that replaces at the third frame of a run and one in which a frame without a
majority ends the run.

| Scenario | Deskew of `9d43db5` | Third frame replaces | No majority ends the run | Current deskew |
|---|---|---|---|---|
| `short_bunch_relearn_offset` | 61 errors, every frame after the move `stamp not valid` | 4 errors | passes | passes |
| `short_bunch_relearn_jump` | 67 errors, the same after the retrain | 4 errors | passes | passes |
| `short_bunch_relearn_lanes` | 64 errors, the same once lanes 16 to 31 carry the frames | 4 errors | passes | passes |
| `short_bunch_relearn_clear` | 55 errors, every frame on the right counter unstamped | 4 errors | passes | passes |
| `short_bunch_relearn_three` | 4 errors, the right frame after the fourth wrong one stamped, 11 invalid stamps written against 12 | 16 errors | 4 errors | passes |
| `short_bunch_confirm_moved` | 22 errors, 11 invalid stamps written after the move against 4 | 4 errors | passes | passes |

`make sim-short TB_JOBS=3` ran the 76 scenarios with 0 unexpected failures on the tree of
`dd62d36` (532 s, three at a time). A frame whose read is under way at a clear or a bx reset is
modelled as keeping nothing and leaving the run alone, but no scenario checks such a frame,
because the frames around a clear or a reset are not checked.

## Results

| Scenario | Frames sent | Checked | Jets | Decisions | Latency (crossings) | Slack (core cycles) | Column 63 to FIFO (cycles) | Result |
|---|---|---|---|---|---|---|---|---|
| short_accept_window | 183 | 17 | 338 | 17 | 96 | 78.2 | 121 | pass |
| short_accepts | 183 | 24 | 479 | 24 | 96 | 78.2 | 121 | pass |
| short_back_to_back | 187 | 28 | 562 | 28 | 96 | 78.2 | 121 | pass |
| short_bunch_mismatch | 169 | 10 | 209 | 10 | 96 | 78.2 | 121 | pass |
| short_burst_early_sectors | 167 | 8 | 448 | 8 | 96 | 28.2 | 171 | pass |
| short_calibration_switch | 308 | 144 | 2,925 | 144 | 96 | 76.2 | 123 | pass |
| short_clock_loss | 331 | 91 | 2,896 | 91 | 96 | 60.0 | 139 | pass |
| short_clock_return | 232 | 10 | 245 | 10 | 96 | 86.5 | 112 | pass |
| short_context_wrap | 168 | 9 | 117 | 9 | 96 | 94.2 | 105 | pass |
| short_crc_errors | 173 | 14 | 286 | 14 | 96 | 78.2 | 121 | pass |
| short_cross_sector | 167 | 8 | 18 | 8 | 96 | 150.2 | 49 | pass |
| short_drift | 189 | 30 | 597 | 30 | 96 | 78.2 | 121 | pass |
| short_ethernet_registers | 183 | 24 | 479 | 24 | 96 | 78.2 | 121 | pass |
| short_flash_update | 811 | 652 | 13,260 | 652 | 96 | 58.2 | 141 | pass |
| short_full_tables | 167 | 8 | 448 | 8 | 96 | 28.2 | 171 | pass |
| short_guard_band | 343 | 183 | 3,587 | 183 | 96 | 78.5 | 123 | pass |
| short_idle_rotations | 215 | 12 | 268 | 12 | 96 | 87.2 | 112 | pass |
| short_isolated_seeds | 171 | 12 | 160 | 12 | 96 | 42.2 | 157 | pass |
| short_lane_disable | 218 | 59 | 1,161 | 59 | 96 | 78.2 | 121 | pass |
| short_lane_join_late | 294 | 117 | 2,384 | 117 | 96 | 84.2 | 115 | pass |
| short_lane_lost | 208 | 49 | 989 | 49 | 96 | 78.2 | 121 | pass |
| short_lane_phases | 176 | 16 | 376 | 16 | 96 | 86.0 | 112 | pass |
| short_lane_settings_loss | 235 | 14 | 309 | 14 | 96 | 86.5 | 112 | pass |
| short_latest_lane_lost | 213 | 53 | 1,064 | 53 | 96 | 92.0 | 112 | pass |
| short_loss_readout | 271 | 16 | 334 | 16 | 96 | 84.2 | 114 | pass |
| short_max_occupancy | 179 | 20 | 470 | 20 | 96 | 76.2 | 123 | pass |
| short_pll_sweep_a | 169 | 10 | 213 | 10 | 96 | 76.2 | 123 | pass |
| short_pll_sweep_b | 170 | 10 | 216 | 10 | 96 | 75.2 | 123 | pass |
| short_pll_sweep_c | 169 | 10 | 191 | 10 | 96 | 95.1 | 103 | pass |
| short_pll_sweep_d | 169 | 10 | 191 | 10 | 96 | 95.8 | 103 | pass |
| short_readout | 223 | 23 | 459 | 23 | 96 | 78.2 | 121 | pass |
| short_readout_arp | 246 | 62 | 3,472 | 62 | 96 | 28.2 | 171 | pass |
| short_readout_full | 342 | 46 | 2,576 | 46 | 96 | 28.2 | 171 | pass |
| short_readout_polling | 395 | 218 | 12,208 | 218 | 96 | 28.2 | 171 | pass |
| short_reset_bx | 176 | 11 | 231 | 11 | 96 | 96.2 | 103 | pass |
| short_reset_core | 176 | 11 | 231 | 11 | 96 | 96.2 | 103 | pass |
| short_reset_sclk_l | 217 | 58 | 765 | 58 | 96 | 93.2 | 106 | pass |
| short_reset_sclk_r | 217 | 58 | 731 | 58 | 96 | 93.2 | 106 | pass |
| short_reset_sys_rx | 177 | 18 | 357 | 18 | 96 | 78.2 | 121 | pass |
| short_right_pll_steps | 307 | 148 | 1,681 | 148 | 96 | 86.2 | 112 | pass |
| short_seed_caps | 173 | 9 | 52 | 9 | 96 | 114.2 | 85 | pass |
| short_settings_clock_stop | 268 | 41 | 210 | 41 | 96 | 131.7 | 67 | pass |
| short_settings_reset_bx | 206 | 41 | 203 | 41 | 96 | 132.2 | 67 | pass |
| short_settings_reset_core | 206 | 41 | 203 | 41 | 96 | 132.2 | 67 | pass |
| short_settle_late_burst | 183 | 24 | 1,344 | 24 | 96 | 25.2 | 174 | pass |
| short_settle_late_sector | 163 | 6 | 336 | 6 | 96 | 25.2 | 174 | pass |
| short_skew_beyond | 170 | 12 | 243 | 12 | 96 | 76.5 | 121 | pass |
| short_skew_late_stall | 168 | 8 | 165 | 8 | 96 | 75.2 | 121 | pass |
| short_skew_limit | 224 | 64 | 1,227 | 64 | 96 | 65.2 | 134 | pass |
| short_skew_overlap | 176 | 16 | 30 | 16 | 96 | 141.2 | 58 | pass |
| short_stall_after_stall | 170 | 11 | 615 | 11 | 96 | 18.2 | 171 | pass |
| short_stall_full_tables | 180 | 21 | 1,176 | 21 | 96 | 23.2 | 171 | pass |
| short_stall_guard_band | 218 | 58 | 3,248 | 58 | 96 | 21.5 | 171 | pass |
| short_stall_hold_timeout12 | 185 | 26 | 16 | 26 | 96 | 159.2 | 40 | pass |
| short_stall_lane_flag | 177 | 18 | 18 | 18 | 96 | 159.2 | 40 | pass |
| short_stall_largest_timeout | 166 | 9 | 504 | 9 | 96 | 7.2 | 174 | known miss |
| short_stall_stale_flag | 183 | 24 | 24 | 24 | 96 | 159.2 | 40 | pass |
| short_stall_stale_timeout12 | 183 | 24 | 24 | 24 | 96 | 159.2 | 40 | pass |
| short_stall_then_full | 177 | 18 | 1,008 | 18 | 96 | 19.2 | 174 | pass |
| short_two_stalls | 174 | 15 | 393 | 15 | 96 | 22.2 | 171 | pass |
| short_two_windows | 338 | 178 | 3,488 | 178 | 96 | 78.5 | 123 | pass |
| short_udp_registers | 182 | 23 | 459 | 23 | 96 | 78.2 | 121 | pass |

Every checked decision left the pins in the crossing that the true arrival times and the
stored-latency rule give. The worst case of the schedule (`short_settle_late_sector`,
`short_settle_late_burst`, `short_stall_then_full`) enters its decision 174 cycles after column
63, against 182 on the first build and the bound of 180.

## Readout through the pins

The readout scenarios run the event buffer, the readout and the network stack as built. The
host on the RGMII pins answers ARP, sets the readout registers over UDP, and the accept generator
drives the accept pin with the accept latency of each scenario. Every datagram from port 50002 is
checked field by field against the model's packets for that frame and the frames sent.

| Scenario | Accepted | Events read out | Events with maps | Unsent |
|---|---|---|---|---|
| short_readout | 4 | 4 | 2 | 0 |
| short_readout_full | 10 | 10 | 10 | 0 |
| short_accept_window | 4 | 4 | 1 | 0 |

Two harness faults were found on the way and fixed before this run: the end of a scenario
waited only 100 crossings for accepted events to leave, and the host addressed the board at
192.168.10.2 where its reset address is 192.168.1.100.

## Lane stalls

The stall scenarios hide one lane FIFO from the deskew, its head valid flag and its occupancy
flag, from a chosen slot of one frame, which is how a lane that stops delivering while it is
still up looks to the registered deskew. With the deskew time-out of 6 cycles, a stall of 16 or
10 cycles makes the lane leave the frame.

| Scenario | Case | Smallest slack, `cb2fb96` / `8237f9e` (core cycles) | Worst column 63 to FIFO, `cb2fb96` / `8237f9e` (cycles) |
|---|---|---|---|
| short_stall_lane_flag | one seed, lane 22 stalled after slot 65 and 66 (review row 9a) | 157.2 / 159.2 | 40 / 40 |
| short_stall_stale_flag | a lane error four frames earlier in the same frame slot (row 9a) | 157.2 / 159.2 | 40 / 40 |
| short_stall_full_tables | 56 seeds, a stall at slot 60 in single frames and three in a row (row 9c) | 13.2 / 23.2 | 185 / 171 |
| short_stall_guard_band | 56 seeds, a stall at slot 60, the latest lane in the guard band (row n) | 11.5 / 21.5 | 185 / 171 |
| short_two_stalls | two lanes stalling at slots 30 and 50, and 40 and 58 with 56 seeds (row o) | 12.2 / 22.2 | 186 / 171 |

On the first build (`cb2fb96`), frames that waited for the engines of a stalled frame entered the
decision FIFO up to 186 cycles after their column 63. With the restructured clustering (`8237f9e`)
no frame waits: the stall scenarios enter every decision at most 171 cycles after its own column
63 (smallest slacks 23.2, 21.5 and 22.2 core cycles).

## Not run

The 20 ms long run, the clock-loss run, the netlist smoke test and the planted faults were not
run on `8237f9e`; their last runs are on `ff8c720` with the first build of the clustering (see
their records).

## Flash controller over UDP

`short_flash_update` was run alone on `61efed2` with the runner of `make sim-short`, and passed
in 53 s of wall time for 1,455 us of simulated time. The host on the RGMII pins starts accepts at
100 kHz with readout and then commands the flash controller over UDP while frames keep arriving,
against the project's flash model on the flash pins loaded with `tests/cases/flash/flash_initial.pages`.
651 frames and 651 decisions were checked, every decision 96 crossings after its frame, and all
119 accepted events were read out, 12 of them with maps.

| Step | Finished at (us) | Result |
|---|---|---|
| status read | 292.6 | done |
| erase of `0x000000` | 322.0 | done |
| programs of `0x000300`, `0x000200` and `0x000100` | 430.0, 525.3, 622.0 | done |
| the erase request sent again | 629.7 | answered stale |
| reads of `0x000100`, `0x000200` and `0x000300` | 702.0, 798.4, 886.4 | every word equal to the image |
| CRC of 1,024 bytes from `0x000000` | 1,176.5 | equal to the host's CRC-32 |
| erase of `0x400000`, program of `0x400100` | 1,183.6, 1,207.4 | refused, flash not selected |
| erase of `0xFF0000`, program of `0xFFFF00` | 1,212.2, 1,251.0 | refused, flash not selected |
| CRC of 257 bytes from `0xFFFF00` | 1,263.0 | refused, flash not selected |
| reads of `0x400100` and `0xFFFF00` | 1,337.3, 1,426.2 | every word equal to the image |

```
tb_top: short_flash_update flash contents equal the host's image, 44 written pages
tb_top: short_flash_update flash selected 87 times, 1 erases, 3 programs, 0 violations
tb_top: short_flash_update 204 register replies began at most 13.10 us and on average 2.40 us after their request
```

A page program or read takes 90 to 110 us from the command to an idle status, of which 66.6 us
are on the wire, and the CRC of 1 KB takes 290 us. The scenario found no fault in the controller.

In `make test JOBS=3 TB_JOBS=2` on `e689700`, from an empty build folder, the 51 short scenarios
ran two at a time in 418 s. 50 passed, `short_flash_update` among them in 56 s, and
`short_loss_readout` failed as its listed known miss. The whole of `make test` passed in 868 s.

The checks were seen to fail on bad inputs. In `make sim-faults` on `a7bf135` all 24 planted
checker faults were caught, among them `flash_crc` (the CRC expected with bit 0 flipped) and
`flash_late_erase` (the copy of the erase sent under the next sequence number, which executes and
wipes the three pages). A first run on `61efed2` reported `flash_crc` as not caught because the
runner looked for a message that the check does not print, although the run had failed on the
CRC. `make sim-flash-mutants` on `61efed2` built the testbench with two faulty controllers, and
the scenario failed on each:

| Controller | Errors | First error |
|---|---|---|
| `no_region_check` | 146 | erase of `0x400000`, command (`0x8200`): answered without the expected error |
| `golden_only` | 72 | erase of `0xff0000`, command (`0x8200`): answered without the expected error |

In both runs the erase that must be refused selected the flash 35 times, and the golden page or
the jump table page read back changed.

Not checked at the top level: a sys reset during an erase or program, the busy and WEL faults of
the flash, and power loss, which `unit-flash` covers, and the netlist, to which the flash model is
not attached. The model counts one empty command when the chip select rises from its simulator
start value of 0 at the start of the sys reset, so the harness takes the model's counters from the
load of the flash image on. What the pin does between configuration and the sys reset is not
simulated.

## Register traffic beside readout

`make test JOBS=4` ran `make sim-short` on `64ddfba`: 45 scenarios, all pass, none listed as a
known miss, in 225 s of wall time. Two scenarios are new, for review rows q and w. Both were
also run on the transmitter and readout buffers of `8133e34` with the same harness, by hand.

| Scenario | Frames sent | Checked | Jets | Decisions | Slack (core cycles) | Column 63 to FIFO (cycles) | Result |
|---|---|---|---|---|---|---|---|
| short_readout_polling | 394 | 218 | 12,208 | 218 | 18.2 | 181 | pass |
| short_readout_arp | 246 | 67 | 3,752 | 67 | 18.2 | 181 | pass |

`short_readout_polling` polls 64 reads of `SYS_ID` back to back beside 56 jets in every frame,
accepts at 100 kHz and a map for every tenth event, the load for which the specification
derives 70.5 % of the line.

| Figure | `64ddfba` | `8133e34` |
|---|---|---|
| accepts, events read out | 109.6 kHz, 46 of 46 | 95.5 kHz, 41 of 41 |
| busy | 0.48 % of crossings, 3 decisions | 4.10 % of crossings, 27 decisions |
| line: readout, replies | 79.9 %, 17.1 % | 73.1 %, 23.4 % |
| polls answered, reply after its request | 15, at most 29.84 us | 21, at most 9.13 us |
| map part 0 behind its jet frame | 5 events, no idle time in 4, 26.4 byte times on average | 3 events, no idle time in 1, 139.0 on average, and 2 with a reply between |

`short_readout_arp` accepts every decision without busy, so readout always waits, sends an
ARP request every 4 us and one register read among them, whose reply must begin within 40 us
of its request. On `64ddfba` the reply began 18.45 us after its request, and 13 of 23 ARP
requests were answered. On `8133e34`, where ARP replies went first, no reply came within
60 us and the reply began 103.82 us after its request, once the ARP requests had stopped, so
the scenario fails there with two errors.

```
tb_top: short_readout_arp 3 register replies began at most 18.45 us and on average 6.53 us after their request, 0 polls answered, 23 ARP requests sent, 13 ARP replies
tb_top: ERROR short_readout_arp at 396.915 us: eth_read SYS_ID: no reply over Ethernet   (8133e34)
```

The figures of the polling scenario come from one short window of about 420 us and depend on
when the accepts fall. The budget itself is checked to the byte time in `tb_sys_top`.
