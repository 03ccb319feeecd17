# Timing sign-off flow on the whole image

`make full` now reports setup and hold for every clock, the crossing report with the routed
clock arrivals, the utilization by unit and the nets whose fan-out spans the die, and
`make full-seeds` puts several seeds side by side. This record holds the first full run with
those reports, the sys reset tree and the lane-receiver boxes, and the seed runs on the
image with the reset tree.

## Runs

Every run used the heap placer, router2 with `router2/currCongWeightMult=1.1`, three threads
and the flow scripts of this branch.

| Run | RTL | Floorplan | Result |
|---|---|---|---|
| A, `make full PNR_SEED=3` | `736590c` (before the reset tree) | committed | routed at iteration 83 in 9 min 26 s, records complete |
| B, seed 3 | `e4ef85e` (reset tree) | committed, lane-receiver boxes | placed, routing stopped after 14 min to free the slot |
| C, seed 3 | `e4ef85e` | committed | did not route: best 2,198 overused wires at iteration 22, 3,319 at 36, stopped after 23 min |
| D, `make full PNR_SEED=4` | `e4ef85e` | committed | placed in 13 min 16 s, routed at iteration 106 in 8 min 8 s, records complete |
| seeds 1 and 2 | `e4ef85e` | committed | see Seeds |

Seed 4 is now the committed seed, because the image with the reset tree does not route on
seed 3.

The placement of run A repeats that of `runs/full_pnr_routed/` (the same estimates after
placement). Its routing differs a little from that record's, which routed on four threads
(core 56.64 against 56.73 MHz, sclk_l 100.27 against 96.85).

## Setup and hold

From `build/flow-seed4/summary.md` of run D, the committed seed:

```
timing_summary: 6 clocks in the report, hold section absent (no violation)
| bx ($glbnet$bx_clk) | 40.08 | 40.08 | 65.62 | met | 0 | none printed |
| core ($glbnet$core_clk) | 90.18 | 90.19 | 62.41 | missed by 30.8 % | 0 | none printed |
| rx ($glbnet$rgmii_rxc$TRELLIS_IO_IN) | 125.00 | 125.00 | 203.00 | met | 0 | none printed |
| sclk_l ($glbnet$sclk_l) | 120.24 | 120.25 | 108.32 | missed by 9.9 % | 0 | none printed |
| sclk_r ($glbnet$sclk_r) | 120.24 | 120.25 | 99.60 | missed by 17.2 % | 0 | none printed |
| sys ($glbnet$sys_clk) | 125.00 | 125.00 | 143.68 | met | 0 | none printed |
timing_summary: 3 clock(s) miss setup and 0 hold violation(s)
```

From `summary.md` of run A, seed 3 before the reset tree:

```
timing_summary: 6 clocks in the report, hold section absent (no violation)
| bx ($glbnet$bx_clk) | 40.08 | 40.08 | 65.17 | met | 0 | none printed |
| core ($glbnet$core_clk) | 90.18 | 90.19 | 56.64 | missed by 37.2 % | 0 | none printed |
| rx ($glbnet$rgmii_rxc$TRELLIS_IO_IN) | 125.00 | 125.00 | 197.78 | met | 0 | none printed |
| sclk_l ($glbnet$sclk_l) | 120.24 | 120.25 | 100.27 | missed by 16.6 % | 0 | none printed |
| sclk_r ($glbnet$sclk_r) | 120.24 | 120.25 | 109.19 | missed by 9.2 % | 0 | none printed |
| sys ($glbnet$sys_clk) | 125.00 | 125.00 | 117.90 | missed by 5.7 % | 0 | none printed |
timing_summary: 4 clock(s) miss setup and 0 hold violation(s)
```

In both runs nextpnr's final timing report ran (its critical-path and Max frequency lines
follow the routing) and printed no hold section, which it prints whenever it finds a violation
(`runs/hold_check/`). No clock of either run has a hold violation. The worst hold slack of each
clock is not available, because nextpnr prints hold paths only when they fail. The clock
constraints of both nextpnr runs agree with `constraints/clocks.csv` (`check_clocks: passed`
twice in each run). The worst setup paths are the same kind as before: the core path from a
lane FIFO's read pointer through the deskew to another FIFO's read pointer (17.66 ns with
14.09 of routing in run A, 16.02 ns with 12.23 in run D), and the lane receiver paths of 9.16
to 10.04 ns, three quarters of them routing.

## Crossings with clock arrivals

`flow/clock_arrivals.py` writes the routed arrival of every clock at every clocked pin, measured
from the PLL output, clock divider or input buffer in front of the DCCA. nextpnr's model of
the LFE5U-85F gives the global network no delay of its own, so every pin of a global clock has
the same arrival (0.15 ns, the route from the PLL to its DCCA). The locally routed
`bx_quarter_clk` reaches its one flip-flop 1.77 ns after the PLL output and the edge clocks
reach their IDDRX2F cells after 0.10 ns.

| Clock net | Source | Pins | Arrival (ns) |
|---|---|---|---|
| `$glbnet$core_clk` | `clocks.left_pll.CLKOS2` | 20,967 | 0.15 |
| `$glbnet$sclk_l`, `$glbnet$sclk_r` | `clocks.left_divider`, `clocks.right_divider` | 4,573 each | 0.15 |
| `$glbnet$sys_clk` | `clocks.sys_pll.CLKOP` | 3,138 | 0.15 |
| `$glbnet$bx_clk` | `clocks.left_pll.CLKOS` | 331 | 0.15 |
| `bx_quarter_clk` | `clocks.left_pll.CLKOS3` | 1 | 1.77 |

The figures are those of run A. In run D `bx_quarter_clk` arrives after 1.25 ns and every
other figure is the same.

The crossing report adds them wherever a bound is shorter than the destination period. The
data arrival that nextpnr reports already holds the launch clock's route on its own net, so
the report adds the launch clock's route in front of that net and subtracts the capture
clock's arrival at the capturing cell. The rows with short bounds in run A:

```
| bx | bx_quarter (strobe) | 1 | 1.11 at strobe | 0.15 | 1.77 | -0.51 | 1.50 ns | within |
| bx | sclk_l | 26 | 1.36 at bx_count[2] | 0.15 | 0.15 | skew 0.65 | skew 2.00 ns | within |
| bx | sclk_r | 26 | 1.77 at bx_count[2] | 0.15 | 0.15 | skew 0.91 | skew 2.00 ns | within |
| bx_quarter | sclk_l | 2 | 3.13 at strobe_quarter | 0.00 | 0.15 | skew 0.41 | skew 2.00 ns | within |
| bx_quarter | sclk_r | 2 | 3.33 at strobe_quarter | 0.00 | 0.15 | skew 0.64 | skew 2.00 ns | within |
| sys | sys90 | 1 | 2.00 at rst_sys | 0.15 | 0.15 | 2.00 | 6.00 ns | within |
crossing_report: 23 crossings within their bounds
```

The quarter strobe's capture clock arrives 1.62 ns after its launch clock, which adds to the
2.08 ns of phase between them, so the strobe meets its bound by 2.01 ns. In run D the same
rows read:

```
| bx | bx_quarter (strobe) | 1 | 1.23 at strobe | 0.15 | 1.25 | 0.13 | 1.50 ns | within |
| bx | sclk_l | 26 | 1.98 at bx_count[2] | 0.15 | 0.15 | skew 1.11 | skew 2.00 ns | within |
| bx | sclk_r | 26 | 1.74 at bx_count[9] | 0.15 | 0.15 | skew 0.89 | skew 2.00 ns | within |
crossing_report: 23 crossings within their bounds
```
 `make flow-check`
shows the report failing on a bound below the clock-corrected delay and on arrivals that lack
the capturing cell.

## Utilization by unit

`scripts/unit_utilization.py` on the routed design of run A (run D has 12 more logic cells
and the 18 flip-flops of the reset tree), beside the estimates of the requirements'
units table (the seed unit counted with the cone engines):

| Unit | Logic cells | of which LUT4 | FF | Distributed RAM | DP16KD | MULT18X18D | LUTs (estimate) | RAMs (estimate) | Mults (estimate) |
|---|---|---|---|---|---|---|---|---|---|
| Lane receiver, training, deskew | 14,465 | 10,373 | 11,289 | 344 | 0 | 1 | 9,600 | 0 | 0 |
| Tower calibration | 1,375 | 843 | 2,913 | 11 | 16 | 32 | 3,800 | 16 | 32 |
| Tiled tower store, 1Kx18 banks | 5 | 5 | 1,060 | 0 | 64 | 0 | 4,000 | 64 | 0 |
| Cone engine (with the seed unit) | 34,734 | 20,158 | 11,168 | 44 | 15 | 0 | 22,000 | 16 | 48 |
| Merge, sort, threshold | 2,315 | 1,141 | 1,374 | 40 | 0 | 4 | 3,500 | 2 | 4 |
| Fixed-latency decision output | 498 | 246 | 158 | 7 | 0 | 0 | 1,000 | 0 | 0 |
| Event buffer, 16 events (not built) | 0 | 0 | 0 | 0 | 0 | 0 | 2,500 | 24 | 0 |
| Ethernet readout and registers | 3,337 | 2,347 | 3,203 | 3 | 4 | 0 | 4,000 | 8 | 0 |
| Clocking, link monitors | 634 | 402 | 472 | 0 | 0 | 0 | 2,000 | 4 | 0 |
| Top level, not in a unit | 24 | 2 | 0 | 0 | 0 | 0 | | | |
| Total | 57,387 | 35,517 | 31,637 | 449 | 99 | 37 | 52,400 | 134 | 84 |

Cells are assigned by the instance path in their names. nextpnr renames carry halves and I/O
cells, and 1,536 of those take the unit of a net they drive or use and 4,472 the unit of most
of their neighbours. The tower store's own logic is small because its bank selection is named
after the engine that uses it. The cone engines with the seed unit and the lane side are
above their estimates, and the calibration is below its own.

## Physical fixes

### Sys reset tree

On seed 4 of `b6f3407` the sys clock reached 70.06 MHz because the synchronized sys reset,
one net to every sys register, took 13.59 ns of routing into a register bridge. In run A the
same net has 2,521 users over tile columns 25 to 118 and arrives at its latest user 5.09 ns
after the clock edge. `rtl/sys/sys_reset_tree.sv` now repeats it in nine branches of two
registers each, one for the RGMII pins, the receive FIFO, the transport, the local read
logic, the register file and each of the four bridges, instantiated in `sys_top`. The
registers carry `keep`, because synthesis otherwise merges them back into one. On seed 4 the
sys clock is now met:

| Seed 4 | Before the tree (`b6f3407`) | With the tree (run D, `e4ef85e`) |
|---|---|---|
| sys | 70.06 MHz | 143.68 MHz |
| core | 58.33 MHz | 62.41 MHz |
| sclk_l | 109.25 MHz | 108.32 MHz |
| sclk_r | 96.12 MHz | 99.60 MHz |
| Sys reset net | one net, 13.59 ns of routing on its worst arc | largest branch 1,380 users (the transport), latest arrival 3.49 ns |

The other clocks moved as well, because the 18 registers change the whole placement. The branches
add 18 flip-flops, assert at once and release two sys cycles after the root (`make
reset-tree-test`, which also fails on a tree without asynchronous assertion). `make unit-sys`
and `make sim-short` pass with the tree (32 scenarios, 0 unexpected failures).

### Lane receivers next to their pins

In run A the lane sides spread over the upper half of the die (see the picture below), and
the worst sclk paths stay inside one lane receiver with 6.4 to 7.8 ns of routing. A box per
lane, one pin pitch high, could not be legalised: synthesis shares logic between the lanes
of a side (a LUT of lane 14's receiver feeds a flip-flop of lane 6's) and the packer puts such
pairs into one slice. A box per side, from the edge inwards over the rows of the side's pins,
stalled the placer's legaliser for 12 minutes at 40 percent fill and placed normally at 25
percent (tile columns 1 to 19 and 107 to 125).

| Estimate after placement, seed 3, `e4ef85e` | Committed floorplan (run C) | With the side boxes (run B) |
|---|---|---|
| core | 58.16 MHz | 44.37 MHz |
| sclk_l | 87.37 MHz | 99.68 MHz |
| sclk_r | 102.15 MHz | 107.09 MHz |
| sys | 127.34 MHz | 122.03 MHz |

The boxes raise both sclk clocks but take 24 percent off core, which is the furthest from its
target, so they stay off (`FLOORPLAN_LANE_REGIONS=1` turns them on). The receivers along the
edges push the engines and the deskew into the middle rows:

![Placement of seed 3 with the lane-receiver boxes, e4ef85e](placement_seed3_lane_boxes.png)

### Other nets that span the die

`scripts/wide_nets.py` on run A lists 569 nets with eight or more users whose box spans 60
tiles or more. The worst arrival is nextpnr's latest arrival at a user after the launching
edge (core period 11.09 ns, sclk 8.32 ns):

| Net | Users | Box (columns, rows) | Worst arrival (ns) | Fix |
|---|---|---|---|---|
| `core.engines.load` | 1,183 | 4 to 114, 7 to 91 | 14.38 | a LUT output: register it and keep one copy per engine |
| `core.engines.g_engine[0].u_engine.load_rows` | 840 | 7 to 113, 44 to 90 | 13.32 | synthesis merged the four engines' registers into one (driven from `g_engine[3]`): keep one per engine |
| `core.seeds.finder.new_second…` | 97 | 16 to 92, 66 to 91 | 10.36 | a LUT output: register it |
| `core.calibration.tower_pipe[0]` | 961 | 23 to 97, 41 to 72 | 9.64 | one copy per lane group |
| `rst_sclk_l` | 1,436 | 0 to 62, 2 to 92 | 9.09 | a reset tree per side in `lane_side`, one branch per four lanes, because this arrival is longer than the sclk period |
| `rst_sclk_r` | 1,436 | 51 to 126, 2 to 92 | 6.82 | as `rst_sclk_l` |
| `core.engines.half_high…` | 257 | 26 to 100, 45 to 81 | 8.85 | register and copy per engine |
| `aligner.issue…` | 429 | 29 to 88, 8 to 60 | 8.73 | register the deskew's issue decision before it fans out |
| `core.seeds.settle.load_copy[k]` | 152 to 168 | 23 to 116, 42 to 91 | 8.3 to 9.3 | one copy per engine instead of one per bit group |
| `core.col_valid` | 1,130 | 23 to 100, 31 to 87 | 7.77 | one copy per engine and one for the finder |
| `rst_core` | 4,446 | 2 to 110, 3 to 92 | 6.99 | a core reset tree like the sys one: branches for the two FIFO read sides, the deskew, calibration, seeds, each engine and merge with the decision output |
| `core_addr[k]`, `core_wdata[k]` | up to 138 | 6 to 54, 3 to 63 | 6.95 | a register stage per core register target, which the bridge handshake tolerates |
| `core.engines.phase[k]` | 172 to 174 | 8 to 109, 42 to 91 | 4.19 | one copy per engine |

The `keep` attribute on the copies is needed wherever the copies are equal, as in the reset
tree. These are recommendations for the units' owners and were not built here.

## Seeds

Recorded by `make full` for each seed and summarized by `scripts/seed_summary.py`, the
summary step of `make full-seeds`.

```
| Seed | core (MHz) | sclk_l (MHz) | sclk_r (MHz) | sys (MHz) | rx (MHz) | bx (MHz) | Hold violations | Crossings | nextpnr | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 4 | 62.41 (miss) | 108.32 (miss) | 99.60 (miss) | 143.68 | 203.00 | 65.62 | 0 | within | exit 1 | fails |
| 1 |  |  |  |  |  |  | | | | no timing record (placement or routing failed or timed out) |
| 2 |  |  |  |  |  |  | | | | no timing record (placement or routing failed or timed out) |
| 3 |  |  |  |  |  |  | | | | no timing record (placement or routing failed or timed out) |

seed_summary: FAIL, the committed seed misses its clocks and 0 of 3 others meet theirs
```

| Seed | Placement | Routing |
|---|---|---|
| 4 | 13 min 16 s | routed at iteration 106 in 8 min 8 s |
| 1 | 15 min 13 s | best 1,862 overused wires at iteration 22, 5,301 at iteration 51, stopped by the 35-minute time-out |
| 2 | 13 min 40 s | best 2,683 overused wires at iteration 27, 4,000 at iteration 39, stopped by the 35-minute time-out |
| 3 | see run C | best 2,198 overused wires at iteration 22, 3,319 at iteration 36, stopped by hand after 23 minutes |

Only the committed seed routes, and on it core, sclk_l and sclk_r miss their targets, so the
sign-off fails. On the three seeds that do not route router2 reaches its least overuse after
about 22 iterations and then grows again, as on seeds 1 and 2 of `runs/full_pnr_floorplan/`.

![Placement of the whole image, seed 4, run D](placement_seed4.png)

![Placement of the whole image, seed 3, run A](placement_seed3.png)

The pictures show one square per tile, coloured by the unit with the most cells there: seed
unit green, cone engines dark orange, lane sides light orange, deskew yellow, calibration light
blue, merge and decision output pink, sys dark blue, other cells grey.

## Not checked

- `make full-seeds` as one command with four runs side by side was not run, because no more
  than two full runs could share the machine. The seeds were run by `make full`, two at a
  time, and summarized by its summary script.
- The worst hold slack per clock, which nextpnr does not print when hold is met.
- The skew of the global clock network itself, which nextpnr's device model leaves out, and the
  skew between two outputs of one PLL.
- Run B was not routed, so the lane-receiver boxes are compared by placement estimates only. A
  placement of seed 4 with the boxes was started after the seed runs and stopped unfinished
  for lack of time, its heap iterations taking up to 228 s against about 15 s without them.
- No clock of the image meets its target on any seed, so the sign-off fails.
