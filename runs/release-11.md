# Release run 11: the one-hot gearing start-up (0272964)

`make release RELEASE_JOBS=8` from a fresh clone of 0272964 into an empty
build folder with an empty HOME, started at 02:51 beside other work on the
machine. 0272964 is 970ed68 (*Release run 10*) with the gearing start-up
recoded one-hot: each control register is loaded with the same next value
as the state flop it follows, so the sequence takes two or three LUTs per
osc_clk cycle instead of the whole binary sequence and its decode. The
start-up is proven equal at all four outputs to the one of 970ed68.

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 178 | |
| 1 (committed) | 100.29 | 185.80 | 126.49 | 146.99 | 158.05 | 90.37 | 149.03 | 188.32 | all met |
| 2 | 93.14 | 169.35 | 122.12 | 170.97 | 149.61 | 86.23 | 156.03 | 173.31 | loop_clk, sys_clk, osc_clk missed |
| 3 | | | | | | | | | not finished |
| 4 | 95.06 | 178.09 | 137.42 | 162.81 | 145.39 | 86.00 | 178.00 | 172.41 | osc_clk missed |

Release run 10 gave osc_clk 154.01, 174.06 and 162.87 MHz on seeds 1 to 3.
The committed seed now meets every clock, osc_clk with 6% to spare, and
hold is met on seeds 1, 2 and 4. Every one of the 76 crossing rows is within
its bound on seeds 1, 2 and 4, and `flow/clock_controls.py --routed` passes
on all three. The report steps were run by hand with the commands of
`TOP_REPORT` in mk/top.mk, because the seeds target waits for seed 3.

On seeds 2 and 4 osc_clk misses on one path, into the shot link start-up's
ready register. That register was a copy of the RUNNING flop, loaded with
the same next value, and its only load is the shot domain's reset
synchronizer. The placer put it 70 columns from the sequence:

```
Source clock_reset.shot_gearing.running_TRELLIS_FF_Q.Q                      (seed 4)
logic  0.18  2.60 Source clock_reset.shot_gearing.run_next_LUT4_Z.F
routing  3.20  5.80 Net clock_reset.shot_gearing.run_next (2,49) -> (72,47)
Sink   clock_reset.shot_gearing.ready_q_TRELLIS_FF_Q.M
0.94 ns logic, 4.86 ns routing
```

A flop between one driver and one far load costs the same wire anywhere on
the line between them, so nothing held it near the sequence. Seed 1 has the
same register 46 columns out (5.31 ns, still met). 73b52cc makes ready the
RUNNING flop itself, whose other loads are in the sequence (placed in *Release run
12*).

Seed 2 also misses sys_clk on the MDIO master's frame register enable,
spread over the die (2.80 and 2.75 ns hops), and loop_clk by 0.7% on the
dispatcher's fetch. Seed 1's sys_clk path is the capture unit's Gray to
binary decode of a word count (nine LUTs, 7.91 ns).

`flow/ddr_resets.py --routed` failed all 37 cells on seeds 1, 2 and 4 on
the name alone: nextpnr keeps one name per net, and the start-up's cell
reset flop is now `ddr_reset_q`. Every cell took RST from the right
start-up's flop. d9df89f lets the routed check take that name, and with it
all three seeds pass.

## Other targets

| Target | Result |
|---|---|
| golden-image | PASS. f9b4e0f rebuilt with seed 1 matches the record (SHA-256 07b9c6b9...e54ac80b) |
| tb-top-netlist-production | PASS (2,914.3 s, PHY reset released after 2,097,154 sys_clk cycles); the planted copy fails on word 5 alone |
| tb-top-netlist, tb-top-full, tb-top-x | PASS |
| tb-top-coverage | PASS, 95.4% (4,124 of 4,322 lines in 50 files) |
| long-runs | PASS, nominal stripes at 95.73 M shots/s and the 250,000-piece ring fill |
| rate-runs | 204 of 208, the four listed 15,000-shot misses (86.6 to 87.7 M) |
| equiv-retimed | PASS, with the new gddr_sync pair (5 s) and its planted fault caught |
| osc-ooc | osc_clk 293.5, 294.1, 279.7 MHz against 237.3 (Release run 10: 268.1, 266.5, 248.7) |
| control-ooc, dac-ooc, dispatch-ooc, pending-ooc, links-ooc, lane-ooc | PASS |
| control, dispatcher and DAC mutants | every mutant caught |
| tb-golden-registers, planted-golden_register_alias, planted-link_* | PASS |
| pins-same | PASS |

## What was not run

Seed 3 was still routing when this record was written (about 44,000
overused wires after 8,100 s), so the seeds target, full-top, flash and
release-record had not ended, and no release bitstream or flash image was
made. `make test` on 0272964 passed 74 targets plus the listed
`tb-pending-stale` in about 900 s beside the seeds.

![Placement of seed 1](release-11.png)
