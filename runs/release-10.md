# Release run 10: the mends of the release 2.2 line placed (970ed68)

`make release RELEASE_JOBS=8` from a fresh clone of 970ed68 into an empty
build folder with an empty HOME, started at 23:47 beside other work on the
machine. 970ed68 holds the job start flush of the shot FIFO, the
supervisor's reset samples, the status LED gating, the self-ending PHY
reset, the DAC training start, the registered start-up controls, osc_clk at
178 MHz with a reset per oscillator group, and the three closure cuts of
*Full-size run 26*. It is not a release: osc_clk misses 178 MHz on every
finished seed.

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 178 | |
| 1 (committed) | 108.17 | 168.95 | 139.20 | 165.56 | 166.28 | 97.51 | 160.31 | 154.01 | osc_clk missed |
| 2 | 100.69 | 186.29 | 143.88 | 170.01 | 127.50 | 91.26 | 169.61 | 174.06 | osc_clk missed |
| 3 | 100.34 | 182.48 | 145.07 | 144.18 | 152.35 | 96.85 | 149.97 | 162.87 | osc_clk missed |
| 4 | | | | | | | | | not finished |

Hold is met on seeds 1 to 3 (0 violations), every one of the 76
crossing rows is within its bound in the routed delays, `flow/ddr_resets.py
--routed` finds all 37 DDR cells on their own start-ups, and
`flow/clock_controls.py --routed` finds every ECLKSYNCB.STOP and
CLKDIVF.RST driven by a flip-flop. These report steps were run by hand on
seeds 1 to 3 with the commands of `TOP_REPORT` in mk/top.mk, because the
seeds target waits for seed 4.

```
FAIL clock osc_clk reaches 154.01 MHz, target 178.0     (seed 1)
crossings: PASS
clock-controls: every ECLKSYNCB.STOP and CLKDIVF.RST comes straight from a flip-flop (3 ECLKSYNCB, 3 CLKDIVF). PASS
```

Every other clock is met on the finished seeds, so the three cuts of the
link state multiplexer, the apply stage's flags and the dispatcher's
last-column compare did what they were made for: sys_clk rose from 123.21
MHz (*Full-size run 26*, seed 3) to 139.20 to 145.07, dac_sclk from 123.64
to 127.50 to 166.28 and loop_clk from 93.08 to 100.34 to 108.17. Seed 2's
dac_sclk has the least to spare (2%).

## osc_clk

Every finished seed misses osc_clk inside a gearing start-up (seed 2 in the interferometer's, like seed 3), on the path
from the state through the sequence logic into the registers that drive
the clock controls. On seed 1 the DAC start-up's ready register was
placed 37 columns from the sequencer, next to the DAC reset synchronizer
that it clears:

```
Source clock_reset.dac_gearing.state_TRELLIS_FF_Q.Q
logic  0.18  3.47 Source clock_reset.dac_gearing.state_next_LUT4_Z.F
routing  2.06  6.20 Net ..dac_gearing.ready_q_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (124,51) -> (87,50)
Sink   clock_reset.dac_gearing.ready_q_TRELLIS_FF_Q.DI
1.65 ns logic, 4.84 ns routing
```

On seed 3 the interferometer start-up's decode of the next state runs
through seven LUTs into its cell reset register:

```
Source clock_reset.ifm_gearing.state_TRELLIS_FF_Q_1.Q
logic  0.18  3.84 Source clock_reset.ifm_gearing.state_next_LUT4_Z_1.F
routing  1.02  6.14 Net clock_reset.ifm_gearing.ddr_reset_TRELLIS_FF_Q_DI (8,48) -> (5,40)
1.65 ns logic, 4.49 ns routing
```

The registers were loaded from the next state so that they change with
the state (the registered start-up controls). That puts the whole sequence
logic and the decode in one osc_clk cycle. *Oscillator logic out of
context, run 1* did not see it, because its windows keep the start-up's
registers together, while the full design pulls the ready register toward
its load.

A variant that loads STOP, the divider reset, the cell reset and ready
from the state one cycle late (cdaa5b2) failed `top_u1_pll_drop_bit3`: the
DAC link did not come back after the drop. With ready kept on the next
state (ccaa79f) the serializer cases passed, but the plants
`serializer_rst_low` and `serializer_feed_kept` no longer showed their
listed symptom at bit 3 of a lock drop, because the stop then comes one
oscillator cycle later. Neither variant was placed, and main went back to
the controls of 970ed68 (4ee0e73). A one-hot state, whose ready and reset
bits are state registers of their own, is the next form to try.

## Other targets

| Target | Result |
|---|---|
| golden-image | PASS. f9b4e0f rebuilt with seed 1 matches the record of flow/flash/golden.txt (SHA-256 07b9c6b9...e54ac80b) |
| tb-top-netlist-production | PASS, top_interior on the netlist the release packs; the planted copy with bit 0 of expected word 5 inverted fails on word 5 alone, as it must (2,944.5 s) |
| tb-top-netlist | PASS, and fails on one changed expected word |
| tb-top-coverage | PASS, 95.4% (4,136 of 4,334 lines in 50 files) |
| long-runs | PASS, 8 cases, nominal stripes at 95.73 M shots/s and the 250,000-piece ring fill |
| rate-runs | 204 of 208, the four listed 15,000-shot misses (86.6 to 87.7 M) |
| tb-top-full, tb-top-x | PASS |
| equiv-retimed | PASS |
| tb-golden-registers, planted-golden_register_alias | PASS |
| planted-link_crc_dropped, _base_unloaded, _count_reset, _age_reset | PASS, each caught by its case |
| control-ooc | control sys_clk 181.9, 173.9, 178.5; capture 184.0, 179.1, 172.6; link state 227.2, 214.0, 221.1 MHz, against 166.7 |
| dac-ooc | dac_sclk 202.76, 190.51, 190.88, 193.09 MHz against 166 |
| dispatch-ooc | 145.86, 156.15, 157.68 against 125 |
| osc-ooc | osc_clk 268.1, 266.5, 248.7 MHz against 237.3 |
| pending-ooc, links-ooc, lane-ooc | PASS |
| control, dispatcher and DAC mutants | every mutant caught |
| pins-same | PASS |

## What was not run

Seed 4 was still routing when this record was written (about 19,000
overused wires after 8,000 s), so the seeds target, full-top, flash and
release-record had not ended, and no release bitstream or flash image was
made. No CI time was taken, since there is no release commit. `make test`
on 970ed68 and on 4ee0e73 (same RTL) passed 74 targets plus the listed
`tb-pending-stale` in 876 and 845 s on this machine beside other runs.

![Placement of seed 1](release-10.png)
