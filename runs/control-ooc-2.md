# Control and capture out of context, run 2: the UDP engine and flash updater cuts

`make control-ooc` on this line, whose control and capture sources
are those of b7590d4: the UDP engine with one-hot state and a registered
ARP byte, and the flash updater with `byte_done`, the last data byte and the
byte to verify registered from the cycle before. The worktree held
uncommitted changes to the dispatcher fetch, the reorder unit's fault path
and the gearing start-ups at the time, none of them in a file that this
target reads. The build is the one described in *Control and capture,
out-of-context timing*: each unit synthesized alone, placed and routed on
seeds 1, 2 and 3 side by side, every clock a third above nominal.

## Result

The check passes. Seed 1 and both other seeds of each unit meet every
clock.

```
ok   control: committed seed 1 meets every target, 2 of 2 other seeds meet every target
ok   capture: committed seed 1 meets every target, 2 of 2 other seeds meet every target
```

Control unit, MHz:

| Clock | target | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| sys_clk | 166.7 | 176.9 | 180.3 | 181.3 |
| rgmii_rxc | 166.7 | 232.8 | 220.2 | 229.9 |
| dac_sclk | 166.7 | 234.9 | 242.6 | 213.8 |
| osc_clk | 206.7 | 305.0 | 285.4 | 294.8 |
| sram_clk | 200.0 | 205.3 | 225.7 | 228.8 |
| loop_clk | 125.0 | 229.3 | 208.6 | 209.5 |
| shot_sclk | 166.7 | 246.7 | 285.7 | 244.2 |

Capture unit, MHz: sys_clk 184.0, 179.1 and 172.6, dac_sclk 231.4, 233.2
and 267.2 on seeds 1 to 3, the figures of *Release run 8* to the digit, as
its sources did not change.

sys_clk of the control unit before and after the cuts, MHz:

| Seed | *Release run 8* (f9b4e0f) | this run |
|---|---|---|
| 1 | 179.6 | 176.9 |
| 2 | 181.5 | 180.3 |
| 3 | 175.7 | 181.3 |

The unit synthesizes to 3,872 LUT4, 389 CCU2C, 3,475 flip-flops and 5
DP16KD. Counting two LUTs per CCU2C that is 4,650, above the 4,500 of the
unit table. Run 11 of the earlier record counted 4,086 this way, and the
unit had 3,779 LUT4 after the register read slot copies. We have not split
the growth between the later changes. Capture is 1,750 LUT4,
353 CCU2C, 1,652 flip-flops and 8 DP16KD.

## Worst paths

None of the worst sys_clk paths passes through the engine's state or ARP
byte, and none through the updater's byte index:

| Seed | Path | Delay |
|---|---|---|
| 1 | `registers.read_slot` through the register read mux into `registers.read_q` | 5.65 ns, 4.05 ns routing |
| 2 | the updater's page buffer output (`updater.buffer` DOB5, 4.26 ns clock to output) into `updater.buffer_word` | 5.55 ns, 1.10 ns routing |
| 3 | `transmitter.length` through the engine's queued-frame compare (a carry chain) into `transmitter.state` | 5.51 ns, 3.08 ns routing |

The smallest margin of the run is sram_clk on seed 1, 205.3 MHz against
200.0 (4.87 ns), on the source side of the SRAM fault crossing:
`fault_supervisor.cross_sram.hold` through four LUTs into the LSR of the
same register, with 3.29 ns of routing. This is the path that missed at
193.8 MHz on seed 3 of 585fbf9 (*Control and capture, out-of-context
timing*, section MDIO start register).

## Not checked

Hold and cross-domain paths are not constrained in this build, the DDR
cells are fabric models, and the TXC and receive delays are left out, as in
the earlier runs. Seeds 4 to 6 were not placed.
