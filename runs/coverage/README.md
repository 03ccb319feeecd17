# Line coverage

`make coverage` verilates the top-level testbench with `--coverage-line` (Verilator 5.046) into
`build/coverage/obj`, runs the 43 short scenarios of `tests/cases/top` four at a time with the
runner of `make sim-short`, merges the 43 files of counts with `verilator_coverage` and tables the
lines of every file under `rtl/`. A line is one `DA` record of the merged lcov output, and it is
covered when its count is not zero. A line inside a module or generate block with several
instances counts once and is covered when any instance covers it. The primitive models of `sim/`
and the testbench are left out.

The run below was made on `cbb21cb`, whose RTL is that of `ba9c1fa`. All 43 scenarios passed,
none of them a known miss. The runs took 232 s of wall time on four jobs of a loaded machine
(165 s on an earlier run of the same binary), and the build takes about 60 s, so the target
stays outside CI.

A later run on `a1b133a`, after the fix of review row y, passed all 50 short scenarios three at
a time in 258 s and covered 4,873 of 5,254 lines (92.7 %), with 10 of 49 files below 90 %. The
event buffer files are as below except `evb_core.sv` (191 of 195) and `event_buffer.sv` (3 of 3),
and `sys_readout.sv` stays at 235 of 271, because no scenario aborted a readout before the image
tied the abort low either. The tables below are those of `cbb21cb`.

```
sim: 43 scenarios in 232 s, 0 unexpected failures
coverage: merging 43 files of counts
coverage: 47 RTL files with line points, 11 below 90 %
coverage: passed, 92.3 % of 5,096 RTL lines covered
```

## Run on ff8c720

`make coverage` ran on `ff8c720`, which adds the seed unit's timing changes. All 52 short
scenarios passed, and the 8 files below 90 % have the figures of `2780dda`.

```
coverage: 49 RTL files with line points, 8 below 90 %
coverage: passed, 95.3 % of 5,280 RTL lines covered
```

## Run on 2780dda

`make coverage` ran again on `2780dda`, which removes the readout's abort path. All 52 short
scenarios passed. `sys_readout.sv` lost the lines of its stop sequence and is no longer below
90 %; every other file of the table below has the figures it had on `0401b54`.

```
coverage: 49 RTL files with line points, 8 below 90 %
coverage: passed, 95.3 % of 5,227 RTL lines covered
```

## Run on 0401b54

`make coverage` ran on `0401b54`, the merge of the flash scenario, the kept lane settings and
the slots of sys, with 52 short scenarios. All passed, none of them a known miss.

```
coverage: merging 52 files of counts
coverage: 49 RTL files with line points, 9 below 90 %
coverage: passed, 94.8 % of 5,264 RTL lines covered
```

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/evb/evb_sys.sv` | 59 | 38 | 64.4 |
| `rtl/seed/seed_unit.sv` | 58 | 41 | 70.7 |
| `rtl/evb/evb_memory.sv` | 29 | 21 | 72.4 |
| `rtl/core/core_registers.sv` | 124 | 91 | 73.4 |
| `rtl/cone/cone_engine.sv` | 178 | 138 | 77.5 |
| `rtl/cone/cone_engines.sv` | 155 | 132 | 85.2 |
| `rtl/sys/sys_readout.sv` | 274 | 237 | 86.5 |
| `rtl/sys/sys_reg_bridge.sv` | 77 | 67 | 87.0 |
| `rtl/sys/sys_rgmii_rx.sv` | 46 | 41 | 89.1 |
| total | 5,264 | 4,991 | 94.8 |

`sys_readout.sv` falls below 90 % because the image ties its abort input low, so its stop
sequence runs only in the readout's unit testbench.

## Run on a7bf135

`make coverage TB_JOBS=3` ran again on `a7bf135`, which adds `short_flash_update` to the short
scenarios and whose RTL is that of `81a2c6d`. The 51 scenarios ran three at a time in 325 s, all
passed but `short_loss_readout`, a listed known miss, and the whole target took 6 min 29 s with
the build.

```
sim: 51 scenarios in 325 s, 0 unexpected failures
coverage: merging 51 files of counts
coverage: 48 RTL files with line points, 8 below 90 %
coverage: passed, 95.2 % of 5,255 RTL lines covered
```

The flash controller went from 136 to 245 of its 254 lines. The 9 lines left are the two ends of
a command with the failed bit (the wait for WIP past its limit before the command, and WEL not
set after the write enable) and two `default` items. `unit-flash` drives the first two. The RTL changed between the two runs,
so the rest of the difference is not the new scenario's.

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/sys/sys_flash.sv` | 254 | 245 | 96.5 |
| `rtl/evb/evb_sys.sv` | 59 | 38 | 64.4 |
| `rtl/evb/evb_memory.sv` | 26 | 18 | 69.2 |
| `rtl/seed/seed_unit.sv` | 58 | 41 | 70.7 |
| `rtl/core/core_registers.sv` | 124 | 91 | 73.4 |
| `rtl/cone/cone_engine.sv` | 178 | 138 | 77.5 |
| `rtl/cone/cone_engines.sv` | 155 | 132 | 85.2 |
| `rtl/sys/sys_reg_bridge.sv` | 77 | 67 | 87.0 |
| `rtl/sys/sys_rgmii_rx.sv` | 46 | 41 | 89.1 |
| total | 5,255 | 5,001 | 95.2 |

The hold in `cone_engines` that keeps a settled frame until its lane error mask is in (review row
9a, lines 101 to 103 of the annotated file) still never ran. The report's failing inputs were not
run again on this commit.

The sections below are the record of the run on `cbb21cb`.

## Result

The testbench covers 4,705 of 5,096 RTL lines, 92.3 %, which meets the 90 % of the release.

| File | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/cone/cone_bank.sv` | 4 | 4 | 100.0 |
| `rtl/cone/cone_engine.sv` | 176 | 136 | 77.3 |
| `rtl/cone/cone_engines.sv` | 147 | 124 | 84.4 |
| `rtl/cone/cone_store.sv` | 7 | 7 | 100.0 |
| `rtl/core/core_registers.sv` | 122 | 86 | 70.5 |
| `rtl/core/core_top.sv` | 9 | 9 | 100.0 |
| `rtl/core/decision_output.sv` | 138 | 127 | 92.0 |
| `rtl/core/jet_merge.sv` | 195 | 195 | 100.0 |
| `rtl/core/tower_calibration.sv` | 134 | 134 | 100.0 |
| `rtl/evb/evb_bx.sv` | 69 | 67 | 97.1 |
| `rtl/evb/evb_core.sv` | 199 | 195 | 98.0 |
| `rtl/evb/evb_count_crossing.sv` | 7 | 7 | 100.0 |
| `rtl/evb/evb_memory.sv` | 26 | 18 | 69.2 |
| `rtl/evb/evb_publish.sv` | 18 | 18 | 100.0 |
| `rtl/evb/evb_reset_hold.sv` | 3 | 3 | 100.0 |
| `rtl/evb/evb_sys.sv` | 59 | 38 | 64.4 |
| `rtl/lane/bx_counter.sv` | 10 | 10 | 100.0 |
| `rtl/lane/crossing_transfer.sv` | 114 | 113 | 99.1 |
| `rtl/lane/deskew.sv` | 388 | 383 | 98.7 |
| `rtl/lane/lane_fifo.sv` | 36 | 36 | 100.0 |
| `rtl/lane/lane_rx.sv` | 139 | 134 | 96.4 |
| `rtl/lane/lane_side.sv` | 79 | 69 | 87.3 |
| `rtl/lane/lane_trainer.sv` | 139 | 137 | 98.6 |
| `rtl/seed/seed_column_cap.sv` | 112 | 112 | 100.0 |
| `rtl/seed/seed_finder.sv` | 154 | 147 | 95.5 |
| `rtl/seed/seed_premerge.sv` | 100 | 100 | 100.0 |
| `rtl/seed/seed_settle.sv` | 475 | 472 | 99.4 |
| `rtl/seed/seed_tables.sv` | 125 | 123 | 98.4 |
| `rtl/seed/seed_unit.sv` | 58 | 41 | 70.7 |
| `rtl/sys/sys_async_fifo.sv` | 18 | 18 | 100.0 |
| `rtl/sys/sys_clock_monitor.sv` | 66 | 66 | 100.0 |
| `rtl/sys/sys_flash.sv` | 254 | 136 | 53.5 |
| `rtl/sys/sys_net.sv` | 23 | 22 | 95.7 |
| `rtl/sys/sys_net_readout.sv` | 66 | 66 | 100.0 |
| `rtl/sys/sys_net_rx.sv` | 224 | 222 | 99.1 |
| `rtl/sys/sys_net_tx.sv` | 235 | 235 | 100.0 |
| `rtl/sys/sys_readout.sv` | 271 | 235 | 86.7 |
| `rtl/sys/sys_reg_bridge.sv` | 80 | 67 | 83.8 |
| `rtl/sys/sys_regfile.sv` | 104 | 104 | 100.0 |
| `rtl/sys/sys_reset_control.sv` | 70 | 67 | 95.7 |
| `rtl/sys/sys_reset_sync.sv` | 3 | 3 | 100.0 |
| `rtl/sys/sys_reset_tree.sv` | 6 | 6 | 100.0 |
| `rtl/sys/sys_rgmii_rx.sv` | 46 | 41 | 89.1 |
| `rtl/sys/sys_sync_bit.sv` | 7 | 7 | 100.0 |
| `rtl/sys/sys_top.sv` | 107 | 107 | 100.0 |
| `rtl/sys/sys_transport.sv` | 267 | 251 | 94.0 |
| `rtl/top/jet_top.sv` | 7 | 7 | 100.0 |
| total | 5,096 | 4,705 | 92.3 |

Six files have no line point, because they hold only declarations, instances and continuous
assignments, or package constants and functions: `rtl/evb/event_buffer.sv`,
`rtl/pkg/jet_pkg.sv`, `rtl/pkg/regmap_pkg.sv`, `rtl/sys/jet_clocks.sv`, `rtl/sys/sys_pkg.sv`
and `rtl/sys/sys_rgmii_io.sv`. Verilator places no line point on a continuous assignment, so
those lines are counted nowhere.

## Files under 90 %

| File | Percent | Lines not reached |
|---|---:|---|
| `rtl/sys/sys_flash.sv` | 53.5 | every flash command. No scenario writes the flash registers, so the transfers, status polling and CRC run only in the unit testbench `tb_flash` |
| `rtl/evb/evb_sys.sv` | 64.4 | the event buffer's sys registers (status, busy threshold, slots and the crossing counters), which no scenario reads or writes |
| `rtl/evb/evb_memory.sv` | 69.2 | all 8 are the bodies of `bank_of` and `phase_of`, which are called only from continuous assignments |
| `rtl/core/core_registers.sv` | 70.5 | reads of the frame, decision, overflow and error counters and of the last frame and decision, the busy control bit, the clear register and the merge overrun flag |
| `rtl/seed/seed_unit.sv` | 70.7 | the status, frame and overflow registers, their clear, and the lost-frame count |
| `rtl/cone/cone_engine.sv` | 77.3 | all 40 are function bodies: the cone and window tables built at elaboration and the case items of functions inlined into expressions |
| `rtl/cone/cone_engines.sv` | 84.4 | the status and counter registers at 0x1100 to 0x1107, the overrun counters, and the hold of a settled frame whose lane mask is still missing |
| `rtl/sys/sys_reg_bridge.sv` | 83.8 | the error answers of a bridge whose target enters reset during an access or does not answer in time, and the drain of its late answer |
| `rtl/sys/sys_readout.sv` | 86.7 | reads of the readout counters, refused register writes, events aborted by a reset during readout, and the bodies of `first_pair` and `first_byte` |
| `rtl/lane/lane_side.sv` | 87.3 | reads of the per-lane monitor words (0x50 to 0x8F) and of unknown lane addresses |
| `rtl/sys/sys_rgmii_rx.sv` | 89.1 | a frame end that waits for room in the receive FIFO, the preamble cut short, and the end of a discarded frame |

Most of these lines are register reads and error answers that the unit testbenches reach and
the top-level scenarios do not. Unit testbenches are not counted here.

Two of the gaps matter beyond the figure. The hold in `cone_engines` that keeps a settled frame
until its lane error mask is in (review row 9a) never ran, although `short_stall_lane_flag` and
`short_stall_stale_flag` were written for that case, so their frame ends still arrive before the
engines look for them. The flash controller is not reached through the top level at all.

Of the 391 lines not covered, 86 lie inside function bodies (40 in `cone_engine.sv`, 9 in
`sys_transport.sv`, 8 in `evb_memory.sv`, 7 each in `seed_finder.sv` and `sys_readout.sv`, 5 each
in `lane_rx.sv` and `sys_flash.sv`, 3 in `seed_settle.sv` and 2 in `seed_tables.sv`). Verilator
5.046 places line points there, but a function that runs only at elaboration never counts, and
the items of a `case` inside a function stay at zero even when the function runs. The module
`tests/cases/coverage/function_case.sv` shows the second point: its function is called every
cycle with every index, from an `always_ff` block and from a continuous assignment, and the lcov
output gives 22 for the lines before the `case` and 0 for each of its three items. It was built
from a copy of its two files:

```
verilator --cc --exe --build --coverage-line -Wno-fatal function_case.sv function_case.cpp -o function_case
obj_dir/function_case && verilator_coverage --write-info function_case.info function_case.dat
```

These lines are counted as not covered. Without them the figure would be 93.9 %, which is not
the figure of record.

## Failing inputs

The same report fails on the counts of this run with the minimum raised to 95 %
(`make coverage-report COV_MIN=95`), and with the counts of `short_readout` taken away:

```
coverage: FAIL 92.3 % of 5,096 RTL lines covered, below 95 %
coverage: FAIL scenario short_readout wrote no coverage data
```

A line of the lcov output that the script does not parse also fails it.

## Not measured

Toggle, branch and expression coverage were not measured, and the unit testbenches and the long
run were not run with coverage.

## On the restructured clustering

`make coverage` ran on `4d1c9e3` (the RTL of `8237f9e`) over the 62 short scenarios: 5,408 of
5,653 lines, 95.7 %, against the 90 % of the release, and 9 of 52 files with line points stay
below 90 %:

| File | Lines | Covered | Percent |
|---|---|---|---|
| `rtl/seed/seed_unit.sv` | 58 | 41 | 70.7 |
| `rtl/evb/evb_memory.sv` | 29 | 21 | 72.4 |
| `rtl/core/core_registers.sv` | 124 | 91 | 73.4 |
| `rtl/cone/cone_engines.sv` | 113 | 91 | 80.5 |
| `rtl/cone/cone_engine.sv` | 181 | 148 | 81.8 |
| `rtl/evb/evb_sys.sv` | 59 | 49 | 83.1 |
| `rtl/sys/sys_regfile.sv` | 122 | 106 | 86.9 |
| `rtl/sys/sys_reg_bridge.sv` | 77 | 67 | 87.0 |
| `rtl/sys/sys_rgmii_rx.sv` | 46 | 41 | 89.1 |

The uncovered lines of the new engines were not read one by one in this run.

## With the stored latencies replaced after a lasting change

`make coverage TB_JOBS=6` ran on `fa24a81` (the deskew of `29ff30f`) over the 76 short scenarios,
all passing with no known miss, in 372 s of scenario time: 5,494 of 5,730 lines, 95.9 %, and the
same 8 files below 90 % as on `4d1c9e3` less `evb_sys.sv` (54 of 59 now). `deskew.sv` has 460 of
461 lines covered. Its one line missed is the write of `DESKEW_TAP_STEP`, which no scenario
makes. Every line of the run of unconfirmed frames is covered, the count (`unconfirmed_run`)
stepping 31 times and the replacement taken 100 times, most of them before the latencies were
established.

```
coverage: counts merged from 76 scenarios
coverage: passed, 95.9 % of 5,730 RTL lines covered
```
