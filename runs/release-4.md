# Release run 4: release 1.1

`make release` from a clean clone of commit 8d98e73 into an empty build
folder, with HOME set to an empty folder, 1 h 44 min (00:10 to 01:54) on this machine (15
processors, with a clean-clone `make test` and unit runs of other work
beside it). The commit differs from that of *Release run 3* only in
documents and run records, among them the crossing-table row that run 3
lacked; synthesis gives the same netlist (the same SHA-256 of
``fsc_top.json``), and every seed places and routes as in run 3, down to a bitstream identical byte for byte. The commit
is tagged ``release-1.1``.

## Verdicts

| Target | Verdict | Time s | What it shows |
|---|---|---|---|
| seeds | PASS | 5,969 | committed seed 1 and seeds 2 and 3 meet every clock, seed 4 misses dac_sclk |
| full-top | PASS | | the committed seed against every clock and crossing bound |
| release-image | PASS | | bitstream of the committed seed (1,441,340 bytes, `ecppack --compress`) and the 16 MB golden and update flash image; neither is committed |
| tb-top-coverage | PASS | 595 | 94.0% of the RTL's lines (3,629 of 3,861 in 46 files) |
| tb-top-netlist | PASS | 1,020 | the netlist passes top_interior (101.5 s) and fails on one changed expected word |
| tb-top-x | PASS | 18 | no unknown control output after reset |
| tb-top-full | PASS | 32 | top_full_dense, top_full_mixed, top_flash_update_pages |
| long-runs | PASS | 878 | two 16-column stripes at 95.73 M shots/s, ring fill to 250,000 (model 250,000) and drain, one piece over |
| rate-runs | FAIL (listed) | 660 | 102 of 104 cases; dense_4col_15000 at 86.6 and 87.7 M, above the specification's largest size |
| pending-ooc | PASS | 283 | manager loop_clk 130.67, 138.12, 128.97 MHz and sram_clk 235.79, 229.83, 235.74 on seeds 1 to 3; SRAM controller 230.5 to 282.9 |
| dac-ooc | PASS | 245 | dac_sclk 192.60, 196.73, 188.96 and 194.10 MHz against 166 on seeds 1 to 4 |
| lane-ooc | PASS | 59 | 156.59, 161.34 and 160.33 MHz against 125 |
| dispatch-ooc | PASS | 52 | 139.53, 142.39 and 144.32 MHz against 125 |
| links-ooc | PASS | 48 | shot link 176.18 MHz on shot_sclk against 166.7, interferometer receiver 161.68 on ifm_sclk against 106.7 (seed 1) |
| control-ooc | PASS | 155 | control 170.8 to 176.0 MHz on sys_clk on three seeds; capture 176.0 and 171.1, and 165.6 on seed 3 (listed) |
| control-mutants, dispatch-mutants, dac-mutants | PASS | 54 to 625 | every planted fault caught |

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 |
| 1 | 104.85 | 177.97 | 140.59 | 152.21 | 149.99 | 96.84 | 164.61 | 282.73 |
| 2 | 96.45 | 163.03 | 144.30 | 158.23 | 149.34 | 103.42 | 163.80 | 234.63 |
| 3 | 94.83 | 180.38 | 143.62 | 154.80 | 146.07 | 82.62 | 157.41 | 259.40 |
| 4 | 105.98 | 176.58 | 139.12 | 149.93 | 109.83 | 80.50 | 159.21 | 256.48 |

```
committed seed 1: PASS; another seed passing: yes
```

The committed seed 1 and seeds 2 and 3 meet every clock, hold too, which is
the release rule. Every one of the 57 crossing rows is found and within its
bound on every seed, and the SRAM read capture check passes on every seed
(0.30 ns setup and 1.07 ns hold margin with the assumed part figures).
Synthesis gives 41,054 LUT4 counting two per CCU2C, 39,763 flip-flops, 145
EBRs and 76 multipliers. Seed 4 misses dac_sclk at 109.83 MHz on the apply
stage's age flag, read in *Release run 3*; seed 3's loop_clk (94.83 MHz)
and ifm_sclk (82.62 MHz) margins are thin, with the paths read there.

![placement, seed 1](release-4.png)

## Not checked

The interface budgets were not recomputed from this run's routes. The flash
image was not written to a device. The top-level cases of this commit ran
with board models that rounded each clock period to a whole picosecond, so
their clock offsets did not reach the pins; the models were fixed after the
release (*Top-level long runs, run 4*), and every case of this release
passes with them on the release 2.0 line, whose RTL differs only in the
lane and the fetch.
