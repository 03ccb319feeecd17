# Flash controller out of context

`sys_flash` was placed and routed alone with

```
make ooc-flash OOC_FLASH_SEED=<seed>
```

which runs `yosys` (`read_slang`, `synth_ecp5 -nowidelut`) and
`nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static` with the
sys clock constrained to 166 MHz, the margin that `ooc-sys` uses for the sys domain. The
earlier runs in the table below were made with the same commands by hand, before the target
existed, and the first one was constrained to 125 MHz.

## Result

On `ba9c1fa`:

| Seed | sys clock |
|---|---|
| 1 | 175.62 MHz |
| 2 | 172.38 MHz |

On `3617292`, whose flash controller is that of `ba9c1fa`, seeds 1 and 2 gave the same figures and
seed 3 gave 179.34 MHz.

| Resource | Used |
|---|---|
| LUT4 (synthesis) | 744 plus 77 CCU2C |
| TRELLIS_FF | 668 |
| DP16KD | 1 |

The worst path of seed 1 (5.69 ns, 1.08 ns of it logic, 15 steps) runs from the command
being launched into the state of the command steps, and that of seed 2 (5.80 ns) from the
command start into the address register of the block RAM. The names that Yosys gives
after ABC are not those of the source:

```
Info: Max frequency for clock 'clk': 175.62 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'clk': 172.38 MHz (PASS at 166.00 MHz)
```

## How it got there

| Run | Commit | sys clock | Critical path | Fix |
|---|---|---|---|---|
| 1 | `a02dc8e` | 124.36 MHz (at 125) | CRC region check (25-bit add and compare) in the command decode, into the refused bit and the command start | check registered a cycle ahead |
| 2 | before `c11fe10` | 165.10 and 163.77 MHz (seeds 1 and 2) | block RAM output (4.1 ns clock-to-output) through the read multiplexer, and the command decode into the wide start of the transfer engine | buffer output registered once more, accepted command started a cycle after its decode |
| 3 | `c11fe10` | 185.19 and 184.06 MHz | none needed | |
| 4 | `0e30f9d` | 166.06 and 181.52 MHz | pulse count compare (28 bits) into the clock enables of the shift registers | last pulse flagged a pulse ahead |
| 5 | `ba9c1fa` | 175.62 and 172.38 MHz | command launch into the step state and the buffer address | none needed |

Run 4 added the copy of the command address and length that keeps an accepted erase from
being moved by a later register write (48 more flip-flops). Its seed 1 lost most of the
margin of run 3 on a path that run 3 did not report. The placement of this small design
varies by several MHz between seeds, as run 5 shows on seed 2.

## Not checked

Hold time is not reported by these runs. The flash pins are not part of an out-of-context
run, so the SPI budget of the interface document is not checked against routed delays. In
the whole image the register port of the controller is tied off until the extension bus
exists, so synthesis removes most of it there.
