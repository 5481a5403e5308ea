# Full-size run 16: the first full-size run of the release 2.0 line

Seeds 1 and 2 of the release 2.0 line with the apply stage's early age flags
(de0935c), `make seeds` with the static placer and router1. The netlist is
the one that release 1.1 would give with the trapezoid lane and fetch added
and the soon flags loaded from early flags. Seeds 3 and 4 were stopped after
40 minutes of routing, because the shot link, capture and control changes of
the next commit made this netlist obsolete and *Release run 5* needed the
processors.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 | 95.79 | 168.66 | 142.82 | 163.88 | 135.70 | 92.17 | 166.69 | 245.22 | PASS |
| 2 | 92.09 | 183.45 | 141.98 | 175.28 | 138.91 | 73.67 | 167.87 | 240.91 | FAIL |
| 3, 4 | stopped | | | | | | | | |

```
seed 2: clock loop_clk reaches 92.09 MHz, target 93.75
seed 2: clock ifm_sclk reaches 73.67 MHz, target 80.0
committed seed 1: PASS; another seed passing: no
```

Both finished seeds have no hold violation, all 57 crossing rows pass, and
the SRAM read capture check passes with 0.30 ns of setup and 1.07 ns of hold
margin. Synthesis gives 42,075 LUT4 counting two per CCU2C (41,054 in
release 1.1), 40,790 flip-flops, 145 EBRs and 80 multipliers, the four more
being the lanes' trapezoid products. Each lane takes 2,772 to 2,805 LUT
sites, 10 EBRs and 19 multipliers.

## Paths read

Seed 2 misses ifm_sclk in the framer. The path starts at an input cell of
the interferometer data, runs through the sync compare and the hunt offset,
and ends on the synchronous reset of the frame register. Synthesis turned
the zero fill of the frame's first beat into that reset and shared its
logic with the strobes, whose registers sit beside the sample crossing at
the far side of the die:

```
clk-to-q 0.50  0.50 Source ifm_data[2]$tr_io$IOL.RXDATA0
routing  2.56  7.32 Net ...framer.hunt_offset_LUT4_Z_D[0] (22,66) -> (73,72)
routing  2.19  9.70 Net ...framer.frame_valid_..._LUT4_C_D[1] (73,72) -> (95,87)
routing  3.41 13.29 Net ...framer.frame_valid_..._LUT4_D_Z (95,87) -> (21,75)
setup    0.29 13.57 Source ifm_receiver.core.framer.frame_TRELLIS_FF_Q_46.LSR
1.69 ns logic, 11.89 ns routing
```

Seed 1 meets ifm_sclk on the same start point with 9.16 ns of routing, so
the framer is marginal on every placement. Seed 2 misses loop_clk on a
manager reset copy placed at (43,79), whose net runs 3.01 ns to the
segment-1 open logic at (69,41) and then through six LUTs into the bank
switch and ``row_bank_mine`` enables. Seed 1's worst loop_clk path is the
same ``seg1_open`` cone, started from its own register (2.13 ns of
routing).

The dac_sclk path that failed seed 4 of release 1.1 (the ``soon_7`` flag)
is gone from both seeds' worst paths, which now sit at 135.70 and
138.91 MHz.

## Not checked

Seeds 3 and 4 were not finished. The placement picture is seed 2's.
