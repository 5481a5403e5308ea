# Full-size run 14: the DAC fixes at full size

Four seeds of commit 8a8ab34 with `make seeds` (static placer, router1),
39 to 49 minutes each, side by side with unit runs. Over *Release run 2*
the commit carries the registered ``advance`` of the apply stage with the
gearbox's early ready, the range compares a stage later, the golden-image
table check and the beam-withdrawal fault.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 | 96.1 | 176.1 | 122.3 | 140.8 | 131.4 | 89.2 | 155.4 | 259.5 | FAIL |
| 2 | 103.4 | 174.8 | 123.7 | 141.8 | 142.7 | 93.6 | 159.6 | 245.3 | FAIL |
| 3 | 97.0 | 170.9 | 137.0 | 157.3 | 140.0 | 98.5 | 157.1 | 290.7 | PASS |
| 4 | 104.5 | 166.5 | 122.1 | 151.9 | 131.0 | 78.8 | 171.5 | 240.0 | FAIL |

```
committed seed 1: FAIL; another seed passing: yes
```

dac_sclk is met on every seed (131.0 to 142.7 MHz, 107.1 to 142.1 in
*Release run 2*), so the registered ``advance`` removed the apply stage's
path. No seed has a hold violation, every crossing row passes on every
seed, and the SRAM read capture check passes (0.30 ns setup and 1.07 ns
hold margin with the assumed part figures). Synthesis gives 41,343 LUT4
counting two per CCU2C, 39,847 flip-flops, 145 EBRs and 76 multipliers.

## Causes of the misses

sys_clk misses on seeds 1, 2 and 4 on the path that *Release run 2* named,
the UDP engine's receive ready crossing the die into the receive buffer:

```
routing 1.59  4.28 Net control_unit.engine.stage_valid_LUT4_B_D[2] (31,78) -> (26,59)
routing 2.34  6.80 Net control_unit.rx_pop_ready (26,59) -> (28,19)
setup   0.00  8.18 Source control_unit.rx_engine_stage.out_valid_TRELLIS_FF_Q.DI
```

ifm_sclk misses on seed 4, where the interferometer framer's frame register
enable is a LUT placed at (75,86), far from the receiver in bank 7 and from
its 90-bit load at (17,77):

```
routing 3.29  9.26 Net ...framer.hunt_offset_..._LUT4_D_1_Z[2] (16,71) -> (75,86)
routing 3.25 12.69 Net ...framer.hunt_offset_..._LUT4_D_Z (75,86) -> (17,77)
setup   0.00 12.69 Source ifm_receiver.core.framer.frame_TRELLIS_FF_Q_90.CE
```

Both are being cut at their cause: the engine's receive side through a
buffer with a registered ready, and the framer's enable without the reset
term that makes it a far LUT.

![placement, seed 1](full-14.png)

## Not checked

The placement pictures were drawn after the run, since the machine's Python
lacked Pillow when `make seeds` ran (the make rule failed on it after
routing and the seeds' verdicts were unaffected). Pillow is now listed in
the README.
