# Release run 3

`make release` from a clean clone of commit 108897d into an empty build
folder, with HOME set to an empty folder, 1 h 36 min (22:29 to 00:05 on
this machine, 15 processors, with other simulations beside it). Over
*Full-size run 15* the commit carries the SRAM controller's pad reset copy,
the head buffer of the reorder's dispatch order, and the manager's
out-of-context rework (runs/pending-ooc.md, run 1).

## Verdicts

| Target | Verdict | Time s | What it shows |
|---|---|---|---|
| seeds | FAIL | about 5,600 | every clock met on seeds 1, 2 and 3, dac_sclk missed on seed 4; the crossing check fails on every seed (below) |
| full-top | FAIL | | the committed seed's crossing check, the same row |
| release-image | PASS | | bitstream of the committed seed (1,441,340 bytes) and the 16 MB flash image, not committed |
| tb-top-coverage | PASS | 417 | 94.0% of the RTL's lines (3,629 of 3,861 in 46 files) |
| tb-top-netlist | PASS | 833 | the netlist passes top_interior (86.3 s) and fails on one changed expected word |
| tb-top-x | PASS | 15 | no unknown control output after reset |
| tb-top-full | PASS | 29 | top_full_dense, top_full_mixed, top_flash_update_pages |
| long-runs | PASS | 690 | two 16-column stripes at 95.73 M shots/s, ring fill to 250,000 (model 250,000), one piece over |
| rate-runs | FAIL (listed) | 480 | 102 of 104 cases; dense_4col_15000 misses at 86.6 and 87.7 M, as listed |
| pending-ooc | PASS | 280 | manager loop_clk 130.67, 138.12 and 128.97 MHz, sram_clk 235.79, 229.83 and 235.74 on seeds 1 to 3 |
| dac-ooc | PASS | 167 | dac_sclk 188.96 to 196.73 MHz against 166 on all four seeds |
| control-ooc, dispatch-ooc, lane-ooc, links-ooc | PASS | 45 to 150 | each unit a third above its clocks on its committed seed |
| control-mutants, dispatch-mutants, dac-mutants | PASS | 36 to 565 | every planted fault caught |

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Routing s |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 | 104.85 | 177.97 | 140.59 | 152.21 | 149.99 | 96.84 | 164.61 | 282.73 | 2,746 |
| 2 | 96.5 | 163.0 | 144.3 | 158.2 | 149.3 | 103.4 | 163.8 | 234.6 | 4,790 |
| 3 | 94.83 | 180.38 | 143.62 | 154.80 | 146.07 | 82.62 | 157.41 | 259.40 | 1,893 |
| 4 | 105.98 | 176.58 | 139.12 | 149.93 | 109.83 | 80.50 | 159.21 | 256.48 | 2,518 |

Every clock is met, hold too, on the committed seed 1 and on seeds 2 and
3, and the SRAM read capture check passes on every seed (0.30 ns setup and
1.07 ns hold margin with the assumed part figures). Synthesis gives 41,054
LUT4 counting two per CCU2C, 39,763 flip-flops, 145 EBRs and 76
multipliers.

The routed crossing check fails on all four seeds on one path:

```
FAIL unlisted crossing loop_clk -> dac_sclk into apply.reorder.order_head.reset_LUT4_Z_D
     (1 paths, worst 3.77 ns from apply.job_start_TRELLIS_FF_Q)
```

The endpoint is the last flop of the reorder's ``loop_reset_to_dac``
synchronizer, which synthesis named after the head buffer it now resets
(``apply.reorder.order_head.reset_LUT4_Z_D_TRELLIS_FF_Q``, its M input from
``loop_reset_to_dac.stages[1]`` and its LSR from ``loop_reset_to_dac.arst``).
The path is the synchronizer's asynchronous set, which the reorder resets
row of the clock plan lists under the synchronizer's own name. Commit
8d98e73 adds the pattern to that row, and ``flow/crossings.py`` then
passes 57 of 57 rows on all four routed seeds of this run. Since the commit
carries the incomplete table, this run does not make a release, as for
*Release run 2*. The netlist does not depend on the table.

## Paths read

Seed 4 misses dac_sclk on the apply stage's age flag, placed by the
predictor at the top of the die and loaded by the output word at the DAC
bank:

```
clk-to-q 0.40  0.40 Source apply.apply.soon_7_TRELLIS_FF_Q.Q
routing  5.86  6.25 Net apply.apply.soon_7 (62,9) -> (119,85)
setup    0.00  9.10 Source apply.apply.out_word_7_TRELLIS_FF_Q_6.DI
```

Seed 3 meets loop_clk by 1.1 MHz on the dispatcher's fetch, from its
loop_reset copy through a LUT with ``job_start`` at (35,32) into the tag
RAM address (8.71 ns of 10.55 routing), and ifm_sclk by 2.6 MHz on the
framer's hunt: from the input cells through the sync compare at (21,64),
(63,73) and (91,73) back to the frame register enable at (27,66).

![placement, seed 1](release-3.png)

## Not checked

The interface budgets were not recomputed from this run's routes. The
flash image was not written to a device.
