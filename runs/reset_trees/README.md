# Reset trees for core and the lane sides

On the routed images of `runs/full_pnr_signoff/`, `rst_core` had 4,446 users over tile
columns 2 to 110, and `rst_sclk_l` and `rst_sclk_r` had 1,436 users each. `rst_sclk_l`
reached its latest user 9.09 ns after the clock edge, longer than the sclk period of 8.32 ns.
Commit `227608d` gives both the tree that sys already had (`sys_reset_tree`):

- `jet_top.core_tree`, twelve branches: the lane FIFO read sides of the left side and of the
  right side, the deskew, the calibration, the seed unit, cone engines 0 to 3, the round
  controller, the merge with the core registers and the core side of the decision output, and
  the core side of the event buffer.
- `lane_side.side_tree`, five branches per side: lanes 0 to 3, 4 to 7, 8 to 11 and 12 to 15
  (receivers and FIFO write sides), and the transfer, trainer and registers.
- `sys_top.core_bridge_tree`, `sclk_l_bridge_tree` and `sclk_r_bridge_tree`, one branch each,
  for the target half of each bridge and the domain's released flag.

Every branch asserts with its root and releases two cycles after it.

## Users in the synthesized image

`make synth` on `ba9c1fa` (before) and on `227608d` (after), then `make reset-users`
(`scripts/reset_users.py`). Users are the cell inputs on the net in the Yosys netlist, before
packing, so they are more than the routed counts above.

| Net | Before | After |
|---|---|---|
| `rst_core` | 4,880 | 13 (the first registers of the 12 branches and of the bridge branch) |
| `rst_sclk_l`, `rst_sclk_r` | 1,453 each | 6 each |

Branches after the change, from `build/flow/reset_users.md`:

| Branch | Users | Users by source file |
|---|---|---|
| core 0, 1 (lane FIFO read sides) | 36 each | `sys_sync_bit.sv` 32 (the `lane_up` synchronizers), 4 LUTs into the FIFO reset synchronizers |
| core 2 (deskew) | 2,964 | `deskew.sv` 2,951 |
| core 3 (calibration) | 35 | `tower_calibration.sv` 35 |
| core 4 (seed unit) | 303 | `seed_unit.sv` 166, `seed_tables.sv` 95, the rest in the finder, cap, pre-merge and settle |
| core 5 to 8 (cone engines) | 24 each | `cone_engine.sv` 23, `cone_store.sv` 1 |
| core 9 (round controller) | 224 | `cone_engines.sv` 224 |
| core 10 (merge, registers, decision output) | 997 | `core_registers.sv` 627, `jet_merge.sv` 322, `decision_output.sv` 47 |
| core 11 (event buffer) | 217 | `evb_count_crossing.sv` 157, `evb_publish.sv` 49 |
| side 0 to 3, each side | 275 each | `lane_rx.sv` 274 |
| side 4, each side | 363 | `lane_side.sv` 152, `crossing_transfer.sv` 122, `lane_trainer.sv` 84 |
| bridge branches | 1 each | the OR with the sys reset in front of the bridge half |

The image grows by 173 flip-flops and 17 CCU2C and loses 132 LUT4 (44,915 to 45,088, 9,062
to 9,079 and 50,899 to 50,767). The trees add 50 flip-flops. Synthesis had merged the lane FIFO
reset synchronizers of a side into one write and one read synchronizer for all 16 FIFOs,
because they shared one reset. They now stay one per four lanes (24 flip-flops more). In the
same way the four cone engines had shared one `load_rows` register and one set of six
gather valid flags. With a reset of their own, each engine keeps its own (21 flip-flops more,
and 12 more in the engines' output stage), which is the fix that the sign-off record proposed
for `load_rows`, though nothing but the reset keeps them apart. The other 66 are registers of the merge (48), the
lane receivers (12), the transfers (4) and the seed unit (2), which were not traced.

## Release order

Every branch of a domain releases in the same cycle, so the units of a domain keep their order
out of reset, and the domain as a whole leaves reset two of its cycles later than before. The
bridge halves follow their domain's tree, so the first register access after a reset reaches
logic that is already released. The reset scenarios of `make sim-short` pass on `227608d`
(43 scenarios, 0 unexpected failures), among them `short_reset_core`, `short_reset_sclk_l`,
`short_reset_sclk_r` and `short_reset_bx` with their first access after the reset:

```
tb_top: short_reset_core first access after the core reset answered at 290.924 us
tb_top: short_reset_sclk_l first access after the sclk_l reset answered at 290.932 us
tb_top: short_reset_sclk_r first access after the sclk_r reset answered at 290.932 us
tb_top: short_reset_bx first access after the bx reset answered at 291.004 us
sim: 43 scenarios in 206 s, 0 unexpected failures
```

`tb_lane` drives `sclk_rst` of a side directly and accessed the side's registers in the first
cycle after it, which a side now takes two sclk edges later. The testbench waits for the tree.

## Checks

`make reset-tree-test` runs `tb_reset_tree` in Verilator and Icarus on a tree of every size and
clock used (9 branches at 125 MHz, 12 and 1 at 90.18 MHz, 5 and 1 at 120.24 MHz), with an
assertion between edges and one in the cycle in which only the first register of each branch
has released, and `tb_jet_top` checks every tree where it is built through a soft reset of
core, sclk_l and sclk_r. With the second register's asynchronous set removed, both fail:

```
reset-tree-test: tb_reset_tree on the broken tree
tb_tree_check: FAIL lane side bridge branch 0 is x just after the root was asserted, expected 1 at 1000
reset-tree-test: tb_jet_top on the broken tree
tb_tree_check: FAIL sys branch 0 is 0 while the root is asserted, expected 1 at 12000
```

In the broken `tb_jet_top` run every one of the seven trees reported errors. `make
reset-users` fails on a root with more users than its trees' first registers (it did on the
netlist of `ba9c1fa`, `rst_core has 4880 users, more than 13`), on a missing net and on a
missing branch.

## Not done

- The image was not placed and routed with the trees, so the routed arrival of each branch is
  not known, and nor is the effect on the placement.
- The deskew branch still has 2,964 users inside one unit, the largest core reset net.
- Branch 0 of the sys tree served the network stack, readout, flash and the event buffer's sys
  side, 4,360 users in this netlist, almost as many as `rst_core` had. The tree now has 12
  branches, with the event buffer's sys side, the readout and the flash controller on branches 9
  to 11; their users have not been counted in a record yet.
