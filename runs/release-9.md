# Release run 9: release 2.2 attempt (080d514)

`make release RELEASE_JOBS=6` from a fresh clone of 080d514 into an empty
build folder with an empty HOME, started at 03:44 beside other work on the
machine. Every target but the seeds passed, and the one other failure is
the listed `rate-runs` miss. The committed seed misses sys_clk, so the
release rule is not met and 080d514 is not release 2.2.

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 (committed) | 99.17 | 177.02 | 115.70 | 150.83 | 127.06 | 100.66 | 163.32 | 170.07 | sys_clk missed |
| 2 | 99.92 | 185.74 | 117.07 | 138.52 | 144.03 | 91.09 | 176.68 | 168.35 | sys_clk missed |
| 3 | 96.42 | 181.75 | 112.50 | 153.16 | 127.53 | 91.25 | 160.36 | 148.24 | sys_clk and osc_clk missed |
| 4 | 101.61 | 172.68 | 113.17 | 167.67 | 124.10 | 91.89 | 164.26 | 153.28 | sys_clk, dac_sclk and osc_clk missed |

```
committed seed 1: FAIL; another seed passing: no
```

Hold is met on every seed (0 violations), and `flow/ddr_resets.py
--routed` finds all 37 DDR cells on their own start-ups on every seed. The
crossing check passes every row on seeds 2 to 4 (74 rows with the link
state and boot confirm rows). The synthesis report gives 45,089 LUT4
counting two per CCU2C, 44,546 flip-flops, 144 DP16KD and 80 MULT18X18D,
and capture with link state takes 4,247 LUT sites against the 2,000 of the
unit table.

## Causes

sys_clk misses on every seed (112.50 to 117.07 MHz) on the same path, the new link
state read strobe. The engine's bus address runs through the window decode
(six LUTs) into `link_read`, which was the enable of the link state unit's
20 read slot flops at the top of the die:

```
Source control_unit.engine.bus_address_TRELLIS_FF_Q_9.Q
routing  1.26  5.34 Net control_unit.registers.link_range (29,80) -> (37,71)
routing  3.12  8.64 Net link_read (37,71) -> (36,13)
Sink   link_state.read_slot_TRELLIS_FF_Q_11.CE
1.48 ns logic, 7.17 ns routing
```

osc_clk misses on seeds 3 and 4 on `osc_reset`, driven by the start-ups
at the left edge of the die, into the watchdog's silence clears in the
control unit at the right edge (5.22 ns of routing on seed 3):

```
Source clock_reset.dac_gearing.reset_TRELLIS_FF_Q.Q
routing  5.22  5.61 Net osc_reset (3,49) -> (119,36)
Sink   control_unit.clock_watchdog.sys_silent_TRELLIS_FF_Q.LSR
```

dac_sclk is thin on every seed and misses on seed 4 (124.10 MHz) on the
apply stage's stale flags `soon_6` and `soon_7`, which are placed next to
the predictor near the top of the die, 70 to 80 rows from the output word
they feed:

```
Source apply.apply.soon_7_TRELLIS_FF_Q.Q
routing  4.87  5.26 Net apply.apply.soon_7 (56,20) -> (87,90)
0.94 ns logic, 7.12 ns routing
```

## Fixes after this run

- 97b47bf: the link state unit's read slots load in every cycle, and only
  its answer register waits for the strobe, so the decode ends in one flop.
  `control-test` and `tb-top-link` pass. It is placed in *Full-size run
  26*.
- 3e9467a: the watchdog takes `osc_reset` through a kept copy of its own.
  `make test` passes (68 and the listed `tb-pending-stale`). Not yet
  placed.
- The apply stage's stale flags are not cut yet.

## Other targets

| Target | Result |
|---|---|
| golden-image | PASS. f9b4e0f rebuilt with seed 1 in build/golden meets every clock, 62 crossing rows and the DDR resets, and its bitstream matches the record of flow/flash/golden.txt (SHA-256 07b9c6b9...e54ac80b) (*Golden rebuild 2*) |
| tb-top-netlist-production | PASS, top_interior on the netlist the release packs, 3,000.1 s wall, 16,909.786 µs simulated, PHY reset released after 2,097,154 sys_clk cycles. The planted copy with bit 0 of expected word 5 inverted fails on word 5 alone, as it must (2,958.9 s) |
| tb-top-netlist | PASS, and fails on one changed expected word |
| tb-top-coverage | PASS, 95.4% (4,063 of 4,261 lines in 50 files) |
| long-runs | PASS, 8 cases, nominal stripes at 95.67 M shots/s and the 250,000-piece ring fill |
| rate-runs | 204 of 208, the four listed 15,000-shot misses (86.6 to 87.7 M) |
| tb-top-full, tb-top-x | PASS |
| equiv-retimed | PASS, the set of 080d514 (before the manager proofs of *Equivalence run 1* and *2* were merged) |
| tb-golden-registers, planted-golden_register_alias | PASS: release 2.1 reads zero and ignores writes at 0x080 to 0x0FC, and the widened decode is caught |
| planted-link_crc_dropped, _base_unloaded, _count_reset, _age_reset | PASS, each caught by its case |
| control-ooc | control sys_clk 180.8, 168.1, 178.7; capture 184.0, 179.1, 172.6; link state 214.9 to 227.9 MHz, against 166.7 |
| dac-ooc | dac_sclk 187.37, 191.86, 191.17, 200.52 against 166 |
| dispatch-ooc | 144.89, 137.78, 148.35 against 125 |
| links-ooc | shot_sclk 168.69, 178.76, 188.71 against 166.69; ifm_sclk 159.46, 153.73, 158.86 against 106.68 |
| pending-ooc | loop_clk 125.13, 125.13, 125.23 and sram_clk 216.40, 234.96, 206.65 against 125 and 200 |
| lane-ooc | PASS |
| control, dispatcher, DAC mutants | every mutant caught |
| pins-same | PASS, the pin plan and 256 pin lines match 8d98e73 |

## What was not run

full-top, flash and release-record wait for the committed seed to meet
every clock, so no release 2.2 bitstream or flash image was made, and no
CI time was taken, since there is no release commit. The routed
crossing check of seed 1 was still running when this record was written.

![Placement of seed 1](release-9.png)
