# Release run 13: release 2.3 (3d7272f)

`make release RELEASE_JOBS=8` from a fresh clone of 3d7272f into an empty
build folder with an empty HOME, started at 11:49. When this record was
written at 16:41, seed 2 was still routing (17,492 arcs left after 16,245 s
of routing) and every other target but the five that wait for the seeds had
ended. `flow/seeds.py`, the seed reports, the bitstream, the flash image and
the release record were therefore run by hand on the three finished seeds,
with the commands of the release target. `make test` ran beside it twice, on
clean clones of 06ec41b and 8e1a255, and `.ci/run` once.

3d7272f changes one thing in the placed design. The interferometer domain
reset used to reach dac_sclk through a plain two-flop synchronizer, so a
reset that started and ended while dac_sclk was stopped (an `ifm_clk` stop
inside a loss of PLL_LR lock) was never seen, and F_IFM_RESET was neither
latched nor counted. The reset now sets a `reset_sync` on dac_sclk
asynchronously (`ifm_receiver.core.reset_catch`), which is released on the
third dac_sclk edge after the reset ends, and the old synchronizer samples
that catch. VERSION reads 0x00020003. Later commits add the top-level case
`top_reset_faults_ifm_lock`, fix two test faults that `make test` found in
it and the clock plan, and change documents, and none of them touches the
placed RTL, the constraints or the flow.

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 178 | |
| 1 (committed) | 96.05 | 162.76 | 134.61 | 141.88 | 148.81 | 94.74 | 166.44 | 207.81 | all met |
| 2 | | | | | | | | | still routing |
| 3 | 103.51 | 164.31 | 126.17 | 139.72 | 142.43 | 92.24 | 154.46 | 240.85 | all met |
| 4 | 105.86 | 175.22 | 135.87 | 152.25 | 133.05 | 82.21 | 157.48 | 166.94 | osc_clk missed |

`flow/seeds.py` on seeds 1, 3 and 4: "committed seed 1: PASS; another seed
passing: yes", so the release rule is met. Hold has 0 violations on the
three finished seeds, all 78 lines of the crossing check (44 listed
crossings) pass on each, and `flow/ddr_resets.py --routed` (37 cells) and
`flow/clock_controls.py --routed` (3 ECLKSYNCB, 3 CLKDIVF) pass on each. The
SRAM read capture check passes with 0.30 ns of setup and 1.07 ns of hold
margin (assumed part figures). The crossing check ran with the clock plan of
8e1a255, whose interferometer reset row also names the catch's second
synchronizer. That synchronizer samples the catch in dac_sclk and has no
crossing path, so the extra name adds no path. The check was not rerun with
3d7272f's plan. Routing took 9,234, 16,390 and 9,133 s on seeds 1, 3 and 4,
with `make test` and `.ci/run` beside it for part of the time. sys_clk has
0.9% to spare on seed 3, on the link state read slot (1.12 ns logic, 6.81 ns
routing).

The new crossing is in the table as its own row (interferometer reset,
ifm_sclk to dac_sclk, `reset_sync then sync_bit`, period bound). On seed 1
its two routed paths into the catch's set inputs take 5.07 ns against 8 ns,
on seeds 3 and 4 4.33 and 4.00 ns, and the link toggle, which shared a row
with it before, takes 0.96, 1.06 and 1.92 ns.

Seed 4 misses osc_clk on the boot confirm's timer enable, the path that the
README lists under osc_clk at 178 MHz and that limited seed 2 of *Release
run 12*:

```
Source control_unit.boot.timed_out_TRELLIS_FF_Q.Q                           (seed 4)
routing  2.49  2.89 Net control_unit.boot.timed_out (35,27) -> (76,23)
logic    0.18  3.07 Source control_unit.boot.confirmed_osc_LUT4_D.F
routing  1.88  4.95 Net control_unit.boot.confirmed_osc_LUT4_D_Z[1] (76,23) -> (35,23)
logic    0.18  5.13 Source control_unit.boot.at_last_LUT4_C.F
routing  0.86  5.99 Net control_unit.boot.at_last_LUT4_C_Z (35,23) -> (35,27)
Sink   control_unit.boot.timed_out_TRELLIS_FF_Q.CE
0.75 ns logic, 5.24 ns routing
```

On seed 1 the same path limits osc_clk at 4.81 ns. loop_clk has the least to
spare on seed 1 (2.4%), on the dispatcher's header compare into the fetch's
head register (2.63 ns logic, 7.78 ns routing), and ifm_sclk is limited by
the framer's CRC compare from the input cells (1.76 ns logic, 8.80 ns
routing).

## Other targets

| Target | Result |
|---|---|
| golden-image | PASS. f9b4e0f rebuilt with seed 1 matches the record (SHA-256 07b9c6b9...e54ac80b) |
| release-image, flash, release-record | Run by hand, because `make release` waits for seed 2. `ecppack --compress` of seed 1 gives SHA-256 2a2527c6...38409940, `flow/flash/write_image.sh` checks the golden record and writes the update at 0x000000 and 0x800000 and the golden bitstream at 0x400000, and `flow/flash/golden_record.py write` records the tool versions (yosys 0.69+post, nextpnr-0.11.1, ecppack 1.4-12-ge821bcb) |
| tb-top-netlist-production | PASS (3,954.6 s, 16,909.8 us simulated, PHY reset released after 2,097,154 sys_clk cycles); the planted copy fails on word 5 alone |
| tb-top-netlist, tb-top-full, tb-top-x | PASS |
| tb-top-coverage | PASS, 95.4% (4,121 of 4,319 lines in 50 files) |
| long-runs | PASS, nominal stripes at 95.73 M shots/s and the 250,000-piece ring fill |
| rate-runs | 204 of 208, the four listed 15,000-shot misses (86.6 to 87.7 M) |
| equiv-retimed | PASS, the control registers with the new VERSION included |
| osc-ooc | osc_clk 285.8, 293.1, 291.5 MHz against 237.3 |
| control-ooc, dac-ooc, dispatch-ooc, pending-ooc, links-ooc, lane-ooc | PASS |
| control, dispatcher and DAC mutants | every mutant caught |
| tb-golden-registers, planted-golden_register_alias, planted-link_* | PASS |
| pins-same | PASS |

Of the 26 targets that had ended, 25 passed and `rate-runs` failed, a listed
known miss. `seeds`, `full-top`, `release-image`, `flash` and `release-
record` had not run under make when this record was written, and their work
was done by hand as above.

`make test` on a clean clone of 06ec41b passed 71 targets and failed four:
the listed `tb-pending-stale`, `tb-top-x` and its check test, because Icarus
did not take the new case's whole-array copy of the pin fall counts, and
`crossing-list`, because the clock plan's new row did not name the catch's
second synchronizer. 8e1a255 mends both, and `make test` on a clean clone of
it passed 74 targets plus the listed `tb-pending-stale` in 20 min 21 s.
`.ci/run` from a clean clone of 8e1a255 with an empty HOME then passed the
same 74 plus the listed miss in 14 min 20 s, beside seeds 2 and 3.
`tb-top-reset-faults` runs the new case: on the tree before 3d7272f all
four passes fail with FAULT 03e0000 (F_IFM_RESET missing) and FAULT_COUNT5
0, and with 3d7272f all four read FAULT 03e0020 and FAULT_COUNT5 1.

![Placement of seed 1](release-13.png)
