# Release run 8: release 2.1 (f9b4e0f)

`make release RELEASE_JOBS=6` from a fresh clone of f9b4e0f into an empty
build folder with an empty HOME, started 18:56 and ended after 2 h 19 min
(8,325 s), beside the stopped *Release run 7* and *Full-size run 23*. 22
targets passed, and the one failure is the listed `rate-runs` miss. The
release rule is met, so f9b4e0f is release 2.1, tagged `release-2.1`, and
its bitstream is the golden image (flow/flash/golden.txt).

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 (committed) | 99.52 | 185.19 | 138.60 | 160.57 | 153.89 | 84.93 | 161.19 | 174.55 | met |
| 2 | 91.47 | 166.97 | 144.72 | 157.43 | 136.24 | 96.87 | 166.47 | 152.65 | loop_clk and osc_clk missed |
| 3 | 102.46 | 166.20 | 131.53 | 160.36 | 146.22 | 113.83 | 161.45 | 178.35 | met |
| 4 | 102.77 | 175.41 | 126.44 | 158.43 | 131.67 | 102.09 | 158.98 | 172.98 | met |

```
committed seed 1: PASS; another seed passing: yes
seed 2: clock loop_clk reaches 91.47 MHz, target 93.75
seed 2: clock osc_clk reaches 152.65 MHz, target 155.0
```

Hold is met on every seed (0 violations). Every one of the 62 crossing rows
is found and within its bound on all four seeds (the DDR cell resets at
worst 3.71 ns into dac_sclk against 8.00 on seed 1), `flow/ddr_resets.py
--routed` finds all 37 DDR cells on their own start-ups' resets (17 on
dac_eclk, 16 on shot_eclk, 4 on ifm_eclk) on every seed, and the SRAM read
capture check passes (0.30 ns setup, 1.07 ns hold margin, assumed part
figures). Synthesis gives 42,331 LUT4 counting two per CCU2C, 40,876
flip-flops, 144 DP16KD and 80 MULT18X18D.

Seed 2 misses two clocks:

```
loop_clk 91.47 MHz: dispatch_unit.fetch.sweep_banks_q (37,59) -> switch_seen -> (62,59) -> (40,63)
  -> (38,25) fetch.head_q LSR, 10.93 ns, 8.81 ns routing
osc_clk 152.65 MHz: clock_reset.dac_gearing.hold_sync (19,50) -> (84,48) -> state_next (87,63)
  -> dac_gearing.ddr_reset DI, 6.55 ns, 5.44 ns routing
```

The loop_clk path is the dispatcher fetch's table-switch logic into the
synchronous clear of its head register, spread over the die. The osc_clk
path starts at the DAC start-up's hold synchronizer, which is placed 65
columns away from the start-up it feeds. Seed 4 of *Release run 7*, built
from the same netlist, gave every clock of seed 4 above to the last digit.

## Other targets

| Target | Result |
|---|---|
| full-top, release-image | PASS; the committed seed's bitstream packs (1,475,426 bytes, SHA-256 07b9c6b9...e54ac80b) |
| flash | PASS; with no golden commit recorded at f9b4e0f, this bitstream fills the golden and both update slots of the 16 MB image, each compared with its source |
| release-record | tool versions and SHA-256 in build/release/release_record.txt, copied to flow/flash/golden.txt |
| tb-top-netlist-production | PASS, 2,822.4 s wall, 16,824.095 µs simulated at 5.96 µs per second, PHY reset released after 2,097,154 sys_clk cycles, links locked by 16,802.115 µs |
| tb-top-netlist | PASS, top_interior 178.9 s and top_trap_corner 131.7 s, and fails on one changed expected word |
| tb-top-coverage | PASS, 94.8% (3,815 of 4,026 lines in 47 files) |
| long-runs | PASS, nominal stripes at 95.67 to 95.73 M shots/s, ring fill 250,000 pieces and the case one over |
| rate-runs | 204 of 208; the four misses are the listed 15,000-shot cases (86.6 to 87.7 M), table in runs/rate-15.md |
| tb-top-full, tb-top-x | PASS (3 cases; no unknown control output after reset) |
| lane-ooc | loop_clk 160.38, 157.48 and 155.47 MHz against 125 on seeds 1 to 3 |
| dispatch-ooc | 144.65, 144.30 and 138.89 MHz against 125 |
| links-ooc | shot_sclk 181.95, 185.53, 187.58 against 166.69; ifm_sclk 172.71, 163.16, 173.07 against 106.68 |
| pending-ooc | loop_clk 125.13, 125.13, 125.23 and sram_clk 216.40, 234.96, 206.65 against 125 and 200 |
| dac-ooc | dac_sclk 190.62, 198.26, 193.39, 184.23 against 166 on seeds 1 to 4 |
| control-ooc | sys_clk 179.6, 181.5, 175.7 against 166.7; capture 184.0, 179.1, 172.6 |
| control, dispatcher, DAC mutants | every mutant caught (7, 15 and every DAC row) |
| equiv-retimed | PASS: apply, shot link parser, capture, control registers, manager (reduced, copies tied), predictor, and the tracker and fetch pairs |
| pins-same | PASS, the pin plan and 256 pin lines match 8d98e73 |

`make test` from a clean clone of f9b4e0f with `.ci/run` and an empty HOME
passed 58 of 58 in 606 s (runs/ci-time.md).

## What was not run

The golden rebuild against the record runs first at the commit after this
one (*Golden rebuild 1*). The loop_clk and osc_clk paths of seed 2 are not
cut in release 2.1.
