# L1 jet processor

This repository holds the image of a level-1 jet processor for the LFE5U-85F (speed grade 8,
CABGA554). The processor receives one 32 x 64 calorimeter tower map every 72 bunch crossings on
32 LVDS lanes at 480.96 Mb/s, finds seeded-cone jets with four sector engines, and drives a
16-bit decision exactly 96 crossings after each frame's last word. Accepted events are held in a
16-slot event buffer and read out in UDP over RGMII Ethernet, which also carries the register
transport and the flash update.

The specification starts at `doc/index.rst`, and the user guide (`doc/user_guide.rst`) hands the
image over: pins and banks, clocks, resets, floorplan, build and release. The ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the test plan in
`doc/test_plan.rst`.

## Test command

```
make test
```

`.ci/run` installs the Debian packages that the checks use (after `apt-get update`) and runs
this command with six jobs. It expects Yosys (with read_slang), nextpnr-ecp5, ecppack,
Verilator 5 and Icarus 13 on the PATH, and fails at once if one is missing. The steps are the
model and transport unit tests, the document checks, lint and unit tests of every RTL area,
the register-map and pin-plan checks, the top-level testbench (`sim-short`), a four-state
power-up run of the whole image in Icarus (`sim-four-state`), the check of the block RAM and
multiplier models that the netlist run uses (`sim-netlist-models`), synthesis of the whole image, a pack-only nextpnr run with the real pins, and the checks of the flow scripts on
bad inputs (`flow-check`, `reset-tree-test`), the drivers of every synchronizer and asynchronous
input of the synthesized image (`async-inputs`), the check of the generated pin tables of the user
guide (`pin-table-check`), the I/O timing extraction on a routed test design of the image's pins
(`io-timing-check`) and the check of the release target's summary (`release-check`).

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the register transport and of event-buffer slot ownership (rumur) |
| `make transport-faults` | planted faults against the transport tests |
| `make model-efficiency` | clustering efficiency against ideal cones |
| `make sim-long` | long top-level run at the highest occupancy |
| `make sim-loss` | top-level run with a 300 us loss of the bunch clock and no write afterwards |
| `make sim-flash-mutants` | `short_flash_update` on two faulty copies of the flash controller (no region check, golden region alone refused), each of which must fail |
| `make sim-netlist` | the top-level testbench on the synthesized netlist, checking only the pins (`short_readout` and `short_back_to_back`) |
| `make sim-netlist-fault` | the same on a netlist with a stuck decision bit and against a wrong expectation, each of which must fail |
| `make coverage` | line coverage of the RTL over the short scenarios, failing below 90 % |
| `make sim-four-state-planted` | the four-state run on a top level with a register without reset and on a board without a bunch clock, both of which must fail |
| `make full` | full place and route of the whole image on one seed (`PNR_SEED=n`, 4 by default, the committed seed) with the floorplan of `flow/floorplan.py`, placed and routed in two nextpnr runs on `PNR_THREADS` threads (3) with the router settings of `PNR_ROUTE_SETTINGS`. The records go to `build/flow-seed<n>/`: the clocks against `constraints/clocks.csv` with setup and hold (`summary.md`), the crossing report with the clock arrivals (`crossings.md`), the placement picture, the routed timing of every pin, I/O clock and PLL (`io_timing.md`), the utilization by unit beside the requirements' estimates (`utilization.md`), the nets whose fan-out spans the die (`wide_nets.md`) and the bitstream. It fails unless every clock meets setup and hold and every crossing its bound |
| `make full-seeds` | `make full` on the seeds of `SEEDS` (4, 1, 2 and 3), `FULL_JOBS` (4) at a time, with a side-by-side summary in `build/flow-seeds.md`. It passes when the committed seed and at least one other meet every clock, hold too |
| `make hold-check` | a small design with a LUT-delayed clock, which shows that nextpnr's hold analysis runs on this device and that the timing summary fails on a hold violation (part of `make flow-check` in CI) |
| `make faults` | every active row of the planted-fault table (`tests/cases/faults/faults.csv`), each in its own copy of the checkout; CI runs the rows marked for it (`faults-ci`) |
| `make release` | every release check (`test`, `full-seeds`, `sim-long`, `sim-loss`, `sim-netlist`, `coverage`, `faults`, `model`) on a clean clone of HEAD, with each step's result, wall time and commit in `build/release/summary.md`; a failing step fails the target at the end. `RELEASE_DRY=1` runs each step under `make -n` |
| `make ooc-cone`, `ooc-seed`, `ooc-core`, `ooc-lane`, `ooc-deskew`, `ooc-sys`, `ooc-evb`, `ooc-readout`, `ooc-flash` | each unit placed and routed alone |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface document, review table, test plan, unit design notes |
| `rtl/` | synthesizable SystemVerilog |
| `sim/primitives/`, `sim/models/` | simulation models of the ECP5 primitives used, of the SPI flash and of the boot decision |
| `model/` | C++17 bit-exact reference model, ideal cone algorithm, event generator, transport reference |
| `tb/` | unit testbenches, the top-level testbench, and the block RAM and multiplier models of the netlist run |
| `formal/murphi/` | protocol models |
| `constraints/` | generated LPF and pin plan, clock table, crossing bounds |
| `flow/`, `mk/`, `scripts/` | build flow |
| `runs/` | run records with the tools' figures |
| `tests/cases/` | test inputs generated by the project, each with its generator |

## Status

Figures below come from the commits and runs named with them. Every unit of the requirements'
table is in the image and runs in the top-level testbench. The clustering was restructured on
`8237f9e`: the seed unit sends a stream of settled seeds, each engine keeps the survivors that
reach its sector in a seed store of its own, a candidate's ownership context holds at most 14
entries, and each engine starts its rounds on its own (specification, section Clustering). The
short top-level runs, the unit tests and the out-of-context runs of the seed unit and the
engines were made on it or on the commits merged into it, and the long run, the clock-loss run,
coverage, the netlist smoke test and the planted faults on `4d1c9e3`, which has the same RTL.
The queued list copies of the event buffer, the held `frame_done` of the merge, the pulse-register reads and the registered synchronizer and control inputs came in on `6072ece`, where `make test` passed. The deskew's confirmation of the bunch counter came in on `0cc8d5c` to `9c15100`, and the run that replaces the stored latencies after a lasting change on `29ff30f`. The long run, the clock-loss run, the netlist smoke test and coverage were run again on `72c3a1a` and `fa24a81`, which hold all of these changes. The planted faults of `make faults` and the place and route were not run again on them. The four-state run is part of `make test` and passed in the CI run of `642106b`. Its record
(`runs/four_state/`) is of `961069c`. Some run
records name commits of earlier working states that are not in the repository's history (for
example `e4ef85e` in `runs/full_pnr_signoff/`); their figures stand as recorded and are replaced
when the whole image routes. Each record says which commit it ran on.

What is met:

- The reference model passes its 44 unit tests, among them the exhaustive search of the ownership
  context bound over every placement of survivors around a cone: 14 entries with the box test
  and 12 with the shared-tower test, 8 and 7 at an eta edge, and the test fails with a bound of
  13 (`98858ca`, design note Ownership context bound). In the efficiency run (`9fa5e2f`,
  `runs/model_efficiency/`) the adopted clustering equals the sequential algorithm on the
  capped seed list in every frame, at 2 to 50 percent occupancy. Efficiency against ideal cones
  is 0.93 to 0.99.
- Both Murphi models pass `make model` (355 s, no run over 300 s, `runs/murphi/`), and each of
  19 planted faults is caught. The event buffer model includes the refusal of a decision by the
  decision FIFO, and keeps the slots that are queued or read with sys through core and bx resets
  (`make model-event-buffer` on `2610511`, 57 s).
- The whole image runs end to end in the top-level testbench: 32 lanes trained on live traffic,
  deskew, calibration, seeds, the four engines, merge, the decision pins, the event buffer with
  its accept window and busy, the readout in UDP through the RGMII pins, ARP and the register
  transport in UDP. Every frame is compared with the model, every decision's latency is
  measured pin to pin, and every jet packet and map packet is checked field by field against the
  model and the frames sent. `.ci/run` on a clean clone of `642106b` with an empty HOME passed
  in 2,152 s: all 76 short scenarios pass with no known misses (486 s), and the whole of
  `make test` passed. The commits after it change only
  documents, comments and run records.
- The 20 ms long run (`make sim-long` on `0401b54`, `2780dda`, `ff8c720`, with the restructured
  clustering on `4d1c9e3`, with the confirmed bunch counter on `9c15100`, and with the latencies
  replaced after a lasting change on `72c3a1a`, `runs/sim_long/`)
  checked 11,208
  back-to-back frames at the generator's highest occupancy against the model with no error,
  with accepts at 102.7 kHz and maps at 10.31 kHz while a host polled 64 reads back to back
  (1,106 polls answered, each reply at most 26.62 us after its request). All 2,071 accepted
  events were read out at the RGMII pins and checked field by field, busy was set in 0.14 % of
  crossings, and the board's Ethernet load was 79.8 %, of which register replies took 26.2 %.
  The run took 820 s of wall time on `ff8c720`. At an accept latency of 1 the same run gives busy
  in 0.03 % of crossings and the longest reply wait at 20.14 us (`80492b2`), so the accept latency
  of 46 causes both changes since `0aaf982`. The longest wait is a poll reply behind the transmit
  debt of the reply before it, within the transmit rules (`runs/sim_long/`).
- Every synchronizer samples a flip-flop of its source clock, and every asynchronous reset and
  every reset or clock-control input of the PLL, ECLKSYNCB, CLKDIVF, DCCA, DELAYF and DDR cells
  is driven from a flip-flop or tied (specification, section Clocks). `async-inputs` in CI checks
  this on the synthesized image: 16,734 inputs pass on `5100378`, where the netlist of `ffe50af`
  failed on 724 of 16,776, among them the sequencer's decoded PLL reset and edge-clock controls,
  the `lane_up` synchronizers and the busy synchronizer into bx. Out of context on seed 1 after
  the change, sys meets 166 MHz at 174.40 MHz and the lane side 160 MHz at 170.10 MHz.
- Defects found after the restructure are mended, each with a test that failed before its fix
  (`runs/sim_short/`): a jet list that came while the list before was still copied into the
  event buffer cut that copy short, so a 56-jet frame was read out with 1 record and an older
  frame's stamp (`short_heavy_after_light`, 109 errors before `24ca755`; lists now queue one
  request per frame slot). The merge merged a frame without records that finished two cycles
  after the frame before into one decision (`tb_jet_merge`, fixed on `b330538`). Reads of the
  pulse registers `SEED_CLEAR`, `CAL_SWITCH`, `CORE_CLEAR` and `DEC_CLEAR` answered with a bus
  error (`short_pulse_register_reads`, every W1P register of the map, fixed on `892b02d`).
  `lint-top` waives open pins of the top level only for `transfer_done`, `frame_end` and `late`
  (`8becd99`).
- A bunch-clock loss keeps Ethernet and the registers up: in `long_clock_loss` (`make sim-loss`
  on `d53f5db`, `0401b54`, `2780dda`, `ff8c720`, with the restructured clustering on `4d1c9e3`,
  with the confirmed bunch counter on `f82ee3d`, and with the latencies replaced after a lasting
  change on `72c3a1a`, `runs/sim_loss/`) the clock stops for 300 us in the crossing of a decision, both
  bunch PLLs lose lock, the decision pins read `0x0000`, the loss is flagged and counted, and
  register traffic in UDP runs through the loss. On return the domains are released after 34.2 us,
  all 32 lanes retrain with no register write, every setting of core and bx reads back as written,
  and every decision lands 96 crossings after its frame. Since `5a44562` the events accepted
  before the loss are read out while the clock is away: all 9 accepted events of
  `long_clock_loss` on `0401b54` were read out with their 5 maps, and the three of
  `short_loss_readout` within 86.8 us of the last edge (review row y, `runs/sim_loss/`).
- The lane settings are kept through a loss and a reset of their side as well (review row x,
  closed on `fcf0114`): a lane disabled before a 20 us loss stays out of the frames afterwards
  with no write (`short_lane_settings_loss`), and in `long_clock_loss` on `755bcd9` the lanes were
  up 89.2 us after the release on the scan written before the loss, against 2.84 ms on the reset
  scan. The link monitors of a side start again from zero after its reset. The accept latency is
  46 crossings after configuration (review row p, closed on `755bcd9`), which leaves a registered
  central trigger 44 crossings for cables and logic (`runs/lane_settings/`).
- Every decision lands exactly 96 crossings after its stamp in every scenario, including a lane
  that stalls for the deskew time-out late in a 56-seed frame with the latest lane in the guard
  band (smallest slack 21.5 core cycles on `8237f9e`) and a frame whose lanes stall at its end
  and again before column 63 of the next (`short_stall_after_stall`, 18.2). The schedule after
  column 63 is bounded at 180 core cycles for the worst case of review row 10a, and the latency
  budget closes at the bound of the deskew's stall cap with 2.7 core cycles for an exact stamp and
  2.05 in the guard band at the reset time-out of 6 cycles (specification, sections Schedule and
  Latency budget). The top-level testbench measured that worst case at 174 cycles, 24 frames of
  it back to back with none lost. A frame that follows a stalled one now keeps the pace of the
  frame before (rule 5 of Deskew), so its stalls and the carried delay add up to one time-out
  (`short_stall_after_stall`, which failed before the rule).
- A wrong bunch counter no longer moves a decision when the only lane of a frame, or every lane
  that agrees, carries it (review row ab). The deskew confirms the counter of a frame only when a
  lane that carries it measures a latency within half a crossing of its stored one, leaves any
  other frame unstamped, and gives a counter outside the orbit no majority (specification,
  Frame stamp, step 6). The five `short_bunch_confirm_*` scenarios failed on the deskew before
  the change, with decisions 5 and 1 crossings late, stamps on unconfirmed frames and late
  decisions, and pass now. `tb_lane` checks the rule on every frame and failed 41 and 4 checks
  on the two deskews before it, and `make mutant-deskew-confirm` catches six planted faults
  (`runs/sim_short/`, design note Lane).
- A lasting change of every lane's latency, of the front ends' counter offset, or of the lanes
  that carry the frames no longer stops every decision until `DESKEW_LATENCY_CLEAR` is written
  (review row ac). The fourth unconfirmed frame in a row replaces the stored latencies, and the
  next frame is confirmed and stamped with no register written (specification, Frame stamp,
  step 6). The five `short_bunch_relearn_*` scenarios and the changed `short_bunch_confirm_moved`
  failed on the deskew before the change with 4 to 67 errors and pass now (`runs/sim_short/`).
  `tb_lane` checks the run in seven runs of wrong counters and failed 346 checks on the deskew
  before the change, and `make mutant-deskew-confirm` catches twelve planted faults, six of them
  in the run (design note Lane).
- A lane that joins a frame without a stored latency, or whose latency that frame replaces, now
  sets that frame's stamp with its own arrival (review row 11c): in `short_lane_join_late` lane
  31 joins 4 and 7 crossings after the others and every decision leaves 96 crossings after the
  true last word, where the old rule left them 3 to 7 crossings early (`a7eea20`).
- The lane FIFOs never overflow within the specification's limits: the deskew time-out register
  takes 1 to 12 cycles with 1 to 6 as the operating range, in which a late stall at the skew limit
  fills 15 of 16 words (specification, FIFO depths; `short_skew_late_stall`, which overflowed every
  lane FIFO at a time-out of 12 before).
- The reviews of the clustering restructure (rows 10a to 10e) and of its specification (rows 11a
  to 11g) are entered, and all but row 10c are closed by their tests on `8237f9e`.
- The review of the clustering change (review rows 9a to 9f) is entered: the lane flag formed
  before the frame's lane error mask (9a), the schedule after a stalled frame (9c), the
  pre-merge lead (9d), the stale figures (9e) and the column-0 rule (9f) are closed by their
  tests. Review rows n and o (stalls with full tables, two stalls in one frame) are closed.
- A reading of the event buffer, readout and network stack against the requirements and the
  specification is entered as review rows p to w (`doc/design_review.rst`). Rows q, u and w are
  closed on `0aaf982`: replies and ARP take at most an eighth of the line while readout waits
  (12.7 % of a saturated line in `tb_sys_top` against 25.9 % before), a third readout buffer
  removes the idle gap before a map part in a backlog (12 cycles against 297), ARP and
  transport replies leave in arrival order (a register read among ARP requests every 4 us
  started after 2,259 cycles, against 16,794 before), and a written board address applies with
  the reply to its request. Rows r, s, t and v are closed by their tests: a bx reset swept across a decision write and a full decision FIFO
  in `unit-evb` (r), two windows that end in one crossing (t), and a reset of each bunch domain in
  every cycle of a register access in `unit-sys` (v). Rows r and v each found a fault that is
  now fixed: a decision written in the cycle in which a bx reset starts was not counted in
  `DECISION_LOST`, and a read whose answer crossed into sys just before its target's reset was
  answered with 0 and no error.
- CI plants three faults drawn from the RTL and the constraints (`tests/cases/faults/faults.csv`)
  and fails unless each is caught. The eight active rows, three of which followed their lines into
  rewritten code, were each caught on `ba9c1fa`, `cb2fb96`, `2780dda`, `ff8c720` and, with the
  restructured clustering, `4d1c9e3` (`make faults`, `runs/faults/`).
- The crossing-count transfer holds over a whole sclk period of right-PLL phase in 100 ps
  steps, with the capture at least 4.055 ns from the strobe transition (`unit-lane-transfer`
  on `ba9c1fa`).
- Out of context, the four restructured engines meet 120 MHz at 126.53 and 122.32 MHz on placer
  seeds 1 and 2 (`efd2206`, `runs/ooc_cone/`), and the deskew with its lane FIFOs, with the
  bunch counter formed by majority and confirmed by the stored latencies and the run that
  replaces them, at core 131.42, 131.80 and 128.77 MHz on seeds 1 to 3 (`29ff30f`,
  `runs/ooc_deskew/`, where `82f40c4` missed at
  115.83 MHz on seed 1 before the majority). On
  `ba9c1fa` the deskew reached sclk 164.42 to 191.09 MHz, and tower calibration (136.39 MHz), the
  merge (154.23 MHz, 127.42 after the sorter changes of `51f71ae`), the readout (166.53 MHz) and the flash controller (175.62 and 172.38 MHz)
  meet their targets (`runs/ooc_*`). The lane side meets 160 MHz at 177.24 MHz after its
  logic cut (`81e8d05`, `runs/ooc_lane/`).
- Every sys unit meets 166 MHz out of context on each of placer seeds 1 to 3. With the ready
  flag of the readout buffers registered, `make ooc-sys` reaches 178.32, 174.92 and 174.61 MHz
  on `f39797c` (150.56 MHz on seed 2 before, `runs/ooc_sys/`). With a register at each map bank
  output, the event buffer's sys side reaches 168.63, 194.36 and 193.24 MHz on `0401b54`, which
  also holds the slots of sys (163.69 MHz for sys on seed 3 before), and with one-hot slot marks
  its core side reaches 149.45, 152.35 and 140.73 MHz on `b979bc7`, against 124.88, 132.42 and
  124.47 MHz before (`runs/ooc_evb/`). The readout, which now meets map words
  three cycles after their address, 171.59, 171.06 and 175.59 MHz, and 182.12, 186.08 and
  183.08 MHz on `6f9bb1f` without its abort (`runs/ooc_readout/`), and
  the flash controller 175.62, 172.38 and 179.34 MHz (`runs/ooc_flash/`). Every other clock of
  these runs passes.
- The 76 short scenarios cover 5,494 of the RTL's 5,730 lines, 95.9 %, against the 90 % of the
  release (`make coverage` on `fa24a81`, `runs/coverage/`).
- From power-up with stopped clocks and unknown registers, Icarus shows no X or Z on any output
  pin after its domain's reset, nor on 44 handshakes inside, while all 32 lanes train and
  decisions leave the pins (`sim-four-state` on `961069c`, `runs/four_state/`).
- The synthesized netlist passes the top-level smoke test, also with the restructured clustering
  (`4d1c9e3`: 29 and 26 decisions and 4 events at the pins), with the confirmed bunch counter
  (`f82ee3d`: 29 and 26 decisions) and with the latencies replaced after a lasting change
  (`72c3a1a`: 29 and 26 decisions). `make sim-netlist` on `ff8c720` ran
  `short_readout` and `short_back_to_back` on the netlist of `make synth` with Yosys's ECP5 cell
  models, and checked 55 frames, every decision 96 crossings after its frame, 4 readout events
  and every register reply at the pins (`runs/sim_netlist/`). It is not a timing simulation.
- Every port has its pin and I/O standard, generated from the Trellis database, and the pack
  step checks every pin, standard and termination in the packed design.
- nextpnr's hold analysis is shown to run on this device (`make hold-check`, `runs/hold_check/`),
  and neither the routed seed 3 image of `736590c` nor the routed seed 4 image of `e4ef85e` has
  a hold violation on any clock (`runs/full_pnr_signoff/`). With the sys reset tree the sys
  clock was met on seed 4 of `e4ef85e` (143.68 MHz).
- The flash controller erases, programs, reads back and checks a CRC of the primary region
  over the register bus, refuses the golden region and the jump table, and an update cut at
  any step boots the golden image in the boot model (`unit-flash`). At the top level,
  `short_flash_update` erases, programs, reads back and checks the CRC over UDP through the RGMII
  pins while decisions are checked and events read out. Its erases and programs of the golden
  region and the jump table are refused without the flash being selected, and a late copy of the
  erase request is answered stale (`61efed2`, `runs/sim_short/`). `make full` builds the
  dual-boot flash image with ecpmulti.

What is open (the known issues):

| Item | State |
|---|---|
| Timing closure | no clock of the whole image is closed, and the target is open. The restructured clustering (`8237f9e`) is the first attempt that changes what the earlier runs named as the cause. Placed on `65fcfbb` and `4d1c9e3` with the static placer on four seeds, it gives core 57.15 to 68.09 MHz after placement against 90.19, sclk_l 101.56 to 119.65 and sclk_r 106.95 to 131.54 against 120.25, sys 76.48 to 83.07 against 125, rx and bx met, and none of the four routed: router2's overuse bottomed at 12,543 wires without the sys box and about 27,000 with it (`runs/full_pnr_restructure/`). On the first build of the clustering the best was 36,388 (`runs/full_pnr_integrated/`, where three placements of that netlist are recorded that did not change the cause). The last routed image, `e4ef85e` (not in this history) without the event buffer, readout, network stack and flash controller, reached core 62.41 MHz, sclk_l 108.32 and sclk_r 99.60 on seed 4 with sys, rx and bx met and no hold violation (`runs/full_pnr_signoff/`). What limits closure now: the image is 5,698 cells over the plan's budget of 60,000 and the seed unit with the engines 5,180 over theirs of 28,000, the core clock's estimate is far below its target on every seed, and no path report of a routed design names the core and sys paths yet. The four-seed sign-off (`make full-seeds`) therefore fails |
| Logic use | the image packs into 65,698 of the device's 83,640 logic cells (78.5 %) on `8237f9e`, 44,339 flip-flops, 134 block RAMs and 37 multipliers, against the plan's budget of 60,000 cells (73,985 on `ff8c720` with the first build of the clustering). The seed unit takes 18,126 cells and the four engines 15,366 out of context, 33,492 against the budget of 28,000, so review row 10c stays open: one engine takes 3,600 cells against about 2,300, of which the row tests of its 14 context entries take about 540, the compaction of up to seven hits per cycle 430 and the column adders 410 (`runs/ooc_cone/`). The settle lost 2,917 cells with its bank of 56 entries (`runs/ooc_seed/`). nextpnr adds a feed-in and a feed-out cell to each carry chain |
| Routing | no placement of the image has routed. With the restructured clustering (`65fcfbb`, `4d1c9e3`) the low points were 12,543 overused wires on seed 3 without the sys box and 26,970, 28,212 and 27,020 on seeds 1, 4 and 2 with it, each stopped once the overuse rose again or the time was up (`runs/full_pnr_restructure/`). With the first build, `ba9c1fa` at 95.0 % reached 80,371 at best, `26e575d` at 88.8 % 54,155, and the same netlist with the static placer 36,388 (`runs/full_pnr_integrated/`) |
| Wide nets | `rst_core`, `rst_sclk_l` and `rst_sclk_r` reach their users through reset trees (`runs/reset_trees/`), and the engines' load, load rows, phase and column valid, the settle's load, the finder's enable and the calibration's tower pipe have one copy per user group (`runs/ooc_cone/`, `runs/ooc_seed/`, `runs/ooc_core/`). The deskew's core branch still has 2,964 users. Branch 0 of the sys tree had 4,360, and the event buffer's sys side, the readout and the flash controller now have branches of their own. None of this has been placed and routed in the whole image |
| Crossing report | every crossing was within its bound on the routed images of `e4ef85e`, with the routed clock arrivals added where the bound is shorter than a period. nextpnr's device model gives the global clock network no skew, and the skew between two outputs of one PLL is not measured |
| Release 1.0 | not made. `make release` runs every release check on a clean clone, with the four-seed place and route in a clone of its own beside the other steps, and was checked with `RELEASE_DRY=1` and by `release-check` in CI. The release run is made on the commit that closes timing, or on the final commit once that target is recorded as missed under the three-attempts rule; neither holds yet. The interface document's rows of the whole image's routed I/O figures wait for the same routed image, and its routed figures come from the I/O test design (`runs/io_timing/`) |
| RGMII receive margins | a DELAYF on each receive input at tap 62 gives setup and hold margins of 0.13 and 0.14 ns over the assumed PHY delay and `rx` tree, but the delay of a tap (taken as 20 to 30 ps) and of the cell at tap 0 are in no report of the installed tools, so the margins rest on assumed figures until the datasheet's replace them. `SYS_RX_DELAY` moves the tap on a board (`runs/io_timing/`) |
| Seed unit | the restructured unit takes 18,126 logic cells out of context (limit 18,600 in the plan's budget) and reaches 106.03, 98.78, 99.99 and 109.37 MHz on placer seeds 1 to 4 against 120 MHz (`54ab5af`, run record Seed unit out of context). The paths left are the pick's compares into their count copies (10.12 ns on seed 2), the sector 3 bank step, the column cap's rank into its key copy and the tables' compare stage, with about four fifths of each path in routing. Review row 9b stays open |
| Review findings p to y | rows p to y are closed (`doc/design_review.rst`) |
| Deskew pace bound | with a short stall at slot 58 or 60 and a stall of the whole time-out at slot 65, the deskew reads column 63 one core cycle later than rule 4 of Deskew allows (a time-out and 4 cycles after a clean frame), from a time-out of 7 cycles on (13.0 cycles at 8, 17.0 at 12, 10.0 at 6; the deskew's pace count stood 3.25 cycles ahead in the clean frame and 1.75 cycles more than the time-out behind at the stalled slot, against 3 and 1 in the rule). `short_stall_largest_timeout` failed on it up to `a27b02d`; its decision keeps 7.2 core cycles of slack with the restructured clustering. Within the operating range of 1 to 6 cycles the rule holds. Since the synchronizer inputs were registered (`5624f5b`), `short_stall_largest_timeout` passes and is no longer listed as a known miss. The deskew did not change, so the likely cause is that the scenario's timing moved and its stalls no longer fall where they meet column 63 at the bound of the pace. This was not confirmed. The pace rule at time-outs of 7 and more is therefore no longer exercised by any scenario |
| Bunch counter confirmation | a frame's counter is confirmed only by a lane that carries it and has a stored latency within half a crossing of the one it measures (specification, Frame stamp, step 6). After a lasting change of every latency, of the counter offset or of the lanes that carry the frames, the first four frames with a majority are left unstamped, the fourth replacing the stored latencies, with only `DEC_UNSTAMPED` and its sticky bit to show it. Four or more wrong counters in a row replace the stored latencies as well, so the first right frame after them is left unstamped too, and a lane with a stored latency that is absent from the replacing frame loses it. A wrong counter on every lane that confirms, in the same frame as a real move of their latency by half a crossing or more, would be confirmed and move the decision. No scenario reaches a latency move near the 96-sixteenth limit, and the top-level testbench cannot judge that boundary from true times. No top-level scenario checks a frame whose read is under way at a clear or a bx reset, which keeps nothing and leaves the run as it is. `tb_lane` checks it for a clear only |
| MAC address change | `SYS_MAC_HIGH` and `SYS_MAC_LOW` apply separately, so a readout packet formed between the two writes leaves with half of each address (specification, section Register transport) |
| Merge margin | the merge meets 120 MHz out of context at 127.08, 120.11 and 123.69 MHz on seeds 1 to 3 after the held `frame_done` (`b330538`, `runs/ooc_core/`), and its hazard (a frame without records done two cycles after a frame whose records are still pending) is shown only in `tb_jet_merge`; no top-level scenario reaches it |
| Seed unit coverage | the settle's schedule hazards are checked by the testbench, not interlocked |
| Test harness | the top-level host can still send raw EtherType frames, which no scenario uses |
| Netlist smoke test | runs outside CI, because its Verilator build takes 11 minutes. It sees only the pins, so the lane error masks, column stream, jets into the merge and decision FIFO schedule are checked on the RTL alone, and the 19 scenarios that set or watch something inside the design (PLL delays, divider phases, eyes, stalls, resets, clock stops) do not run on it. The block RAM and multiplier models are the project's own, checked against the RTL in the modes the image uses. The flash model is not attached in the netlist run (`runs/sim_netlist/`) |
| Counter RAM rule | the event and domain counters of sys share one incrementer over distributed RAM, and a source that fires again before its pending count is taken would lose an event. No source of this design fires that often, and the unit test drives within the rule only (design note Sys) |
| Deskew slot words | `slot_word` is no longer reset and holds stale data between slots and after a core reset; the core reads it only with `slot_valid`, which is still reset (design note Lane) |
| Coverage gaps | 8 of the RTL files stay below 90 % of their lines on `fa24a81`, among them the seed unit's top (72.4 %) and the two engine files (82.3 and 81.8 %) (`runs/coverage/`). The flash controller's failed ends (WEL not set, WIP past its limit) run only in `unit-flash` |
