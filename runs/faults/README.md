# Planted faults, first draw

The table `tests/cases/faults/faults.csv` was drawn by `scripts/plant_faults.py draw` with seed
20261222 (rows 1 to 8) and committed in `b6e4a44` before any row was planted. Rows 2 and 9 did not
build, so they left the CI set and stay listed as removed; rows 9 and 10 were drawn afterwards
with seeds 20261223 and 20261224, each committed before its run. Every active row was then
planted in its own copy of the checkout on `e650c66` with `scripts/plant_faults.py run`.

| Row | Operator | Line | Check | Outcome | First failure seen |
|---|---|---|---|---|---|
| 1 (CI) | negate-if | `rtl/lane/lane_rx.sv`, the slot tracker reload | unit-lane | caught | `tb_lane full FAILED` |
| 2 | constant-plus-one | `rtl/sys/sys_reset_sync.sv`, chain width | unit-sys | does not build | lint-sys WIDTHTRUNC |
| 3 | eq-ne | `rtl/sys/sys_rgmii_rx.sv`, preamble match | unit-sys | caught | `discovery answered with a stale reply` |
| 4 | negate-if | `rtl/sys/sys_rgmii_tx.sv`, FCS region | unit-sys | caught | `discovery answered with a stale reply` |
| 5 | and-or | `rtl/cone/cone_engines.sv`, settle hand-over | unit-cone | caught | `icarus directed.vec FAILED` |
| 6 | plus-minus | `rtl/sys/sys_clock_monitor.sv`, core counter | unit-sys | caught | `core count 2760 in 183 to 186` |
| 7 (CI) | drop-line | `constraints/jet_top.lpf`, `rgmii_txd[2]` standard | pinout-check, pack-check | caught | `jet_top.lpf differs from the generator output` |
| 8 | drop-line | `constraints/jet_top.lpf`, `rgmii_rxc` frequency | pinout-check, pack-check | caught | `jet_top.lpf differs from the generator output` |
| 9 | constant-plus-one | `rtl/core/decision_output.sv`, FIFO entry width | unit-core | does not build | lint-core WIDTHEXPAND |
| 10 (CI) | lt-ge | `rtl/core/jet_merge.sv`, sector loop | unit-core | caught | `tb_jet_merge: FAIL ... decision 2001, expected 2401` |

The CI rows (1, 7 and 10) took 3 min 39 s for rows 1, 2 and 7 together and 2 min 26 s for row
10 with three jobs on a loaded machine.

The two constraint rows were caught by the generated-file check first, because the LPF is written
by `scripts/pinout.py`. The pack check (`scripts/check_pack.py`) was seen to fail on its own on a
packed design with `accept` changed to LVCMOS25 and on a log with the bunch clock constrained to
20.04 MHz. It was not run on rows 7 and 8 separately, since make stopped at the first check.

The network stack replaced `rtl/sys/sys_rgmii_tx.sv`, and the fix of review row 9a rewrote the
overrun count of the cone engines, so rows 4 and 5 followed their lines
(`rtl/sys/sys_net_tx.sv`, `else if (field < fcs_end) region = REGION_FCS;`, and
`if (settle_done && (busy || settle_held))`) with the same faults. Planted again on `b1f76d3`,
row 4 was caught by unit-sys and row 5 by unit-cone.

Not done: no row plants a fault in the synthesis script yet, and the top-level scenarios are not
among the checks of any row, because a planted run of `sim-short` takes about ten minutes.
