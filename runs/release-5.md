# Release run 5: release 2.0

`make release` from a clean clone of commit 1e1ba43 into an empty build
folder, with HOME set to an empty folder, 2 h 1 min (03:31 to 05:32) on this
machine (15 processors, with unit runs of other work and, from 04:23, four
seeds of another commit beside it). Over release 1.1 the commit carries the
trapezoid terms in the lane and the fetch, the apply stage's early age flags,
the shot link parser's stage-1 decode, and the register copies of the
capture and control units' read muxes. The commit is tagged
``release-2.0``.

## Verdicts

| Target | Verdict | Time s | What it shows |
|---|---|---|---|
| seeds | PASS | 6,977 | committed seed 1 and seed 3 meet every clock, seeds 2 and 4 miss loop_clk |
| full-top | PASS | 119 | the committed seed against every clock and crossing bound |
| pins-same | PASS | 0 | the pin plan and all 256 LOCATE and IOBUF lines match release 1.1 (8d98e73), see below |
| release-image | PASS | 4 | bitstream of the committed seed (1,473,059 bytes, `ecppack --compress`) |
| golden-image | PASS | 4,829 | release 1.1 rebuilt from 8d98e73 with its committed seed in a clone: 1,441,340 bytes, the size that *Release run 4* gave |
| flash | PASS | 97 | the 16 MB image with release 1.1 in the golden region and this release in the update region; each slot unpacked and compared with its bitstream |
| tb-top-coverage | PASS | 553 | 94.6% of the RTL's lines (3,705 of 3,917 in 46 files) |
| tb-top-netlist | PASS | 1,012 | the netlist passes top_interior (149.5 s) and top_trap_corner (125.3 s) and fails on one changed expected word |
| tb-top-x | PASS | 19 | no unknown control output after reset |
| tb-top-full | PASS | 40 | top_full_dense, top_full_mixed, top_flash_update_pages |
| long-runs | PASS | 1,450 | see below |
| rate-runs | FAIL (listed) | 866 | 204 of 208 cases (runs/rate-14.md); the 15,000-shot case and its trapezoid variant at 86.6 to 87.7 M, above the specification's largest size |
| pending-ooc | PASS | 355 | manager loop_clk 130.67, 138.12, 128.97 MHz and sram_clk 235.79, 229.83, 235.74 on seeds 1 to 3; SRAM controller 230.5 to 282.9 |
| dac-ooc | PASS | 135 | dac_sclk 190.73, 200.36, 199.08 and 202.55 MHz against 166 on seeds 1 to 4 |
| lane-ooc | PASS | 57 | 160.38, 157.48 and 155.47 MHz against 125, 19 multipliers and 10 EBRs per lane |
| dispatch-ooc | PASS | 42 | 142.94, 144.03 and 145.26 MHz against 125 |
| links-ooc | PASS | 53 | shot link 181.95 MHz on shot_sclk against 166.7, interferometer receiver 161.68 on ifm_sclk against 106.7 (seed 1) |
| control-ooc | PASS | 92 | control 181.2, 176.9, 177.8 MHz and capture 184.0, 179.1, 172.6 on sys_clk against 166.7 |
| control-mutants, dispatch-mutants, dac-mutants | PASS | 38 to 706 | every planted fault caught, the three new bad-turn rows of the DAC table included |

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 |
| 1 | 98.17 | 172.38 | 128.40 | 159.57 | 143.16 | 95.63 | 173.04 | 254.19 |
| 2 | 93.28 | 183.89 | 144.05 | 149.90 | 135.65 | 83.42 | 163.16 | 238.32 |
| 3 | 95.07 | 195.01 | 135.63 | 145.79 | 143.00 | 93.90 | 170.91 | 271.08 |
| 4 | 89.40 | 183.69 | 140.35 | 140.10 | 137.61 | 93.61 | 149.19 | 255.69 |

```
seed 2: clock loop_clk reaches 93.28 MHz, target 93.75
seed 4: clock loop_clk reaches 89.40 MHz, target 93.75
committed seed 1: PASS; another seed passing: yes
```

The committed seed 1 and seed 3 meet every clock, hold too, which is the
release rule. No seed has a hold violation, all 57 crossing rows are found
and within their bounds on every seed, and the SRAM read capture check
passes on every seed (0.30 ns setup and 1.07 ns hold margin with the assumed
part figures). Synthesis gives 42,082 LUT4 counting two per CCU2C (41,054 in
release 1.1), 40,966 flip-flops, 145 EBRs and 80 multipliers (76). The
routing took 3,083 to 6,251 s per seed.

loop_clk limits seeds 1, 3 and 4 on the same cone in the manager: its
loop reset copy and ``seg1_open`` into the segment-1 request ready, the
request buffer's ``head_free``, each lane's ``seg1_start`` and the
``late_next`` carry logic, with 8.5 to 8.9 ns of routing. Seed 2 misses by
0.48 MHz on the dispatcher fetch, from the table-switch crossing's output
through ``switch_valid`` and ``job_valid_q`` into the tag RAM address, with
a LUT placed at (75,51) between two ends near column 39. Seed 1's sys_clk
path runs from the MDIO start register at (24,78) to the MDIO master at the
top (7.03 ns of routing). The dac_sclk path that failed seed 4 of release
1.1 is gone: dac_sclk is 135.65 to 143.16 MHz on all four seeds.

## Same pinout

```
$ make pins-same
git cat-file -e 8d98e7351487df59ca1bbb8ba8159ce3d4e25fd4^{commit}
git diff --exit-code 8d98e7351487df59ca1bbb8ba8159ce3d4e25fd4 -- pins/pinplan.csv
diff <(git show 8d98e73...:constraints/fsc_top.lpf | grep -E '^(LOCATE|IOBUF)') <(grep -E '^(LOCATE|IOBUF)' constraints/fsc_top.lpf)
pins-same: the pin plan and the 256 pin lines of constraints/fsc_top.lpf match 8d98e7351487df59ca1bbb8ba8159ce3d4e25fd4
```

Both diffs are empty. The check was seen to fail on a copy of the LPF with
``shot_data[0]`` moved from C5 to C6.

## Long runs

| Case | Result | What it shows |
|---|---|---|
| top_long_nominal_16col | PASS | two 16-column stripes, 204,800 shots at 95.71 M shots/s |
| top_long_nominal_16col_trap | PASS | the same with trapezoid tables, 95.69 M shots/s |
| top_long_nominal_16col_trap_motion | PASS | trapezoid tables, drifting link clocks and a moving stage |
| top_long_ring_fill | PASS | the next-stripe ring filled to 250,000 live pieces (model 250,000) and drained |
| top_long_ring_fill_trap | PASS | the same with trapezoid tables |
| top_long_ring_over | PASS | one piece over, F_RING_OVERFLOW latched and the beam blanked |

![placement, seed 1](release-5.png)

## Not checked

The interface budgets were not recomputed from this run's routes. The flash
image was not written to a device, and the device's fallback to the golden
region is not simulated. The equivalence proofs of the retimed units
(``make equiv-retimed``) are not part of ``make release``; they ran on
ebd54f3, whose RTL is that of this commit.
