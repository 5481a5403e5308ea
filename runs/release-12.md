# Release run 12: release 2.2 (29d526d)

`make release RELEASE_JOBS=8` from a fresh clone of 29d526d into an empty
build folder with an empty HOME, started at 06:20 and ended after 12,130 s,
with `make test` running beside it for the first 29 minutes. The RTL,
constraints and flow of 29d526d are those of 73b52cc: *Release run 11*'s
0272964 with the gearing start-up's ready taken from the RUNNING state flop
itself, and the routed DDR reset check that takes the flop name
`ddr_reset_q` (d9df89f). Later commits change documents only.

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 178 | |
| 1 (committed) | 100.11 | 175.56 | 135.03 | 137.84 | 148.57 | 83.97 | 172.21 | 183.76 | all met |
| 2 | 105.83 | 165.10 | 136.37 | 146.61 | 117.37 | 92.10 | 164.99 | 168.61 | dac_sclk, osc_clk missed |
| 3 | 104.12 | 194.82 | 147.47 | 147.06 | 139.57 | 94.43 | 153.89 | 213.95 | all met |
| 4 | 102.60 | 169.64 | 125.79 | 145.24 | 152.77 | 78.67 | 186.39 | 208.99 | ifm_sclk missed |

`flow/seeds.py`: "committed seed 1: PASS; another seed passing: yes", so the
release rule is met, and `make release` packed the committed seed, wrote the
flash image and the release record. Hold has 0 violations on all four seeds,
all 76 crossing rows are within their bounds on all four, and
`flow/ddr_resets.py --routed` (37 cells) and `flow/clock_controls.py
--routed` (3 ECLKSYNCB, 3 CLKDIVF) pass on all four. The SRAM read capture
check passes with 0.30 ns of setup and 1.07 ns of hold margin (assumed part
figures). Routing took 9,704, 9,622, 5,621 and 3,342 s on seeds 1 to 4.

Release run 11 gave osc_clk 188.32, 173.31 and 172.41 MHz on seeds 1, 2 and
4, and its seeds 2 and 4 missed on the shot start-up's separate ready
register. With ready as the state flop, no gearing start-up limits osc_clk
on any seed. The osc_clk limit is now the boot confirm's timer enable on
seeds 1 and 2:

```
Source control_unit.boot.timed_out_TRELLIS_FF_Q.Q                           (seed 2)
routing  2.52  2.92 Net control_unit.boot.timed_out (37,30) -> (66,19)
logic    0.18  3.10 Source control_unit.boot.confirmed_osc_LUT4_C.F
routing  2.36  5.46 Net control_unit.boot.confirmed_osc_LUT4_C_Z[1] (66,19) -> (37,30)
logic    0.18  5.64 Source control_unit.boot.at_last_LUT4_C.F
routing  0.29  5.93 Net control_unit.boot.at_last_LUT4_C_Z (37,30) -> (37,30)
Sink   control_unit.boot.timed_out_TRELLIS_FF_Q.CE
0.75 ns logic, 5.18 ns routing
```

The enable `!confirmed_osc && !timed_out` of rtl/control/boot_confirm.sv
drives the 37-bit timer as well as the two flags, so its LUT sits with the
timer, 29 columns from the flags, and each flag's own enable goes there and
back. Seed 1 has the same path at 5.44 ns (4.69 ns of routing).

Seed 2 misses dac_sclk on the predictor's accept flop into the synchronous
reset of its phase register, 7.66 ns of routing across the die:

```
Source predictor.accept_TRELLIS_FF_Q.Q
routing  4.69  5.09 Net predictor.accept (94,84) -> (59,21)
logic    0.18  5.26 Source predictor.phase_TRELLIS_FF_Q_LSR_LUT4_Z.F
routing  2.97  8.23 Net predictor.phase_TRELLIS_FF_Q_LSR (59,21) -> (59,78)
Sink   predictor.phase_TRELLIS_FF_Q.LSR
0.86 ns logic, 7.66 ns routing
```

Seed 4 misses ifm_sclk by 1.7% on the framer's CRC compare, which runs from
the interferometer's input cells (column 0) through the offset multiplexer
and the compare into the enable of `sequence_known`, placed 40 to 92
columns away beside the predictor: 1.76 ns of logic, 10.95 ns of routing.
Seed 1 has the same path into the same enable at 11.91 ns (83.97 MHz), 4.77
ns of it on the first hop from the input cell at (0,38) to the framer at
(68,73), 10.15 ns of routing in all. The
limits on the other clocks of seed 1: loop_clk on the dispatcher's job
context (2.45 ns logic, 7.54 ns routing), sys_clk on a link state pattern
synchronizer's reset (6.54 ns routing), dac_sclk on the reorder unit's head
flags into the order head's spare register.

## Other targets

| Target | Result |
|---|---|
| golden-image | PASS. f9b4e0f rebuilt with seed 1 matches the record (SHA-256 07b9c6b9...e54ac80b) |
| release-image, flash, release-record | PASS. Seed 1 bitstream SHA-256 cfbfd833...55e35120; the flash image holds it at 0x000000 and 0x800000 and the golden bitstream at 0x400000 |
| tb-top-netlist-production | PASS (2,967.5 s, 16,909.8 us simulated, PHY reset released after 2,097,154 sys_clk cycles); the planted copy fails on word 5 alone |
| tb-top-netlist, tb-top-full, tb-top-x | PASS |
| tb-top-coverage | PASS, 95.4% (4,121 of 4,319 lines in 50 files) |
| long-runs | PASS, nominal stripes at 95.73 M shots/s and the 250,000-piece ring fill |
| rate-runs | 204 of 208, the four listed 15,000-shot misses (86.6 to 87.7 M) |
| equiv-retimed | PASS, the gddr_sync pair and its planted fault included |
| osc-ooc | osc_clk 285.8, 293.1, 291.5 MHz against 237.3 |
| control-ooc, dac-ooc, dispatch-ooc, pending-ooc, links-ooc, lane-ooc | PASS |
| control, dispatcher and DAC mutants | every mutant caught |
| tb-golden-registers, planted-golden_register_alias, planted-link_* | PASS |
| pins-same | PASS |

30 of 31 targets passed, and the one failure is `rate-runs`, a listed known
miss. `make test` on 29d526d in an empty build folder with an empty HOME
passed 74 targets plus the listed `tb-pending-stale` in 1,739 s beside the
seeds. After the run, `.ci/run` from a clean clone of aa5ffbd (29d526d with
this record and the documents that cite it) with an empty HOME passed the
same 74 plus the listed miss, 810 s for the targets and 13 min 31 s in all,
with nothing else running.

![Placement of seed 1](release-12.png)
