# Release run 2

`make release` from a clean clone of commit 1d771c9 into an empty build
folder, 2 h 11 min (7,869 s), on this machine (15 processors, with a `make test` of a clean clone
beside it for its first ten minutes). The target runs every full-size
result through `tools/run_tests.py`, six targets at a time, after
synthesizing the netlist and building the model once. Over the release 1.0
commit it carries the registered handshakes of *Full-size run 12*, the
manager's request head buffers and rework (*Full-size run 13*,
runs/pending-ooc.md), and the fixes that runs 12 and 13 pointed at: the
apply stage's age flags at the last gate, the host requests and the
manager's piece words through head buffers, a reset copy for the flash
updater, and the predictor's accept without its reset term.

## Verdicts

| Target | Verdict | Time s | What it shows |
|---|---|---|---|
| seeds | FAIL | 7,469 | four seeds, see below |
| full-top | FAIL | 125 | the committed seed against every clock and crossing bound |
| release-image | PASS | 13 | bitstream of the committed seed (1,453,605 bytes, `ecppack --compress`) and the 16 MB golden and update flash image, built although the seed misses sys_clk; neither is committed |
| tb-top-coverage | PASS | 514 | 93.8% of the RTL's lines (3,476 of 3,706) from the 27 CI cases |
| tb-top-netlist | PASS | 1,070 | the netlist passes top_interior (109.3 s) and fails on one changed expected word |
| tb-top-x | PASS | 24 | no unknown control output after reset |
| tb-top-full | PASS | 43 | top_full_dense, top_full_mixed, top_flash_update_pages |
| long-runs | PASS | 997 | nominal 16 columns at 95.73 M shots/s, ring fill to 250,000 (model 250,000) and drain at 0.94 SRAM accesses per cycle, one piece over |
| rate-runs | FAIL (listed) | 684 | 102 of 104 cases; dense_4col_15000 misses on both builds (runs/rate-12.md) |
| control-ooc, dispatch-ooc, lane-ooc, links-ooc | PASS | 71 to 194 | each unit a third above its clocks |
| dac-ooc | FAIL (listed) | 219 | dac_sclk 161.34 MHz against 166 on seed 1, seeds 2 to 4 pass |
| pending-ooc | FAIL (listed) | 450 | manager loop_clk 122.37 MHz against 125 and sram_clk 195.85 against 200 on seed 1 |
| control-mutants, dispatch-mutants, dac-mutants | PASS | 69 to 376 | every planted fault caught |

## Seeds

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 |
| 1 | 106.85 | 175.96 | 122.84 | 166.64 | 134.68 | 86.91 | 151.77 | 236.02 |
| 2 | 97.30 | 168.66 | 132.87 | 164.55 | 139.12 | 91.55 | 157.01 | 277.70 |
| 3 | 97.09 | 171.56 | 130.01 | 181.95 | 142.05 | 87.01 | 156.76 | 213.04 |
| 4 | 97.72 | 162.18 | 115.49 | 158.40 | 107.11 | 90.90 | 167.06 | 263.44 |

The committed seed 1 misses sys_clk by 0.14 ns, so the release rule fails
on this commit. Routing took 6,406 s on seed 1 and 2,419 to 3,927 s on the others.

Seeds 2 and 3 meet every clock, and loop_clk is met on every seed. No seed
has a hold violation, and the SRAM read capture check passes on every seed
(0.30 ns setup and 1.07 ns hold margin with the assumed part figures).
Synthesis gives 41,146 LUT4 counting two per CCU2C and 39,701 flip-flops,
with 145 EBRs and 76 multipliers.

The routed crossing check fails on every seed on one path that no row of
the clock plan listed:

```
FAIL unlisted crossing sram_clk -> sys_clk into sram_controller.host_buffer.reset
     (1 paths, worst 2.38 ns from sram_controller.sram_reset_TRELLIS_FF_Q)
```

It runs from the SRAM reset through the asynchronous set of the host port's
reset synchronizer into the head buffer that this commit put in front of the
host request FIFO, the same shape as every FIFO's side reset. The row was
added in commit 311944a, and with it `flow/crossings.py` passes on all
four routed seeds of this run (the netlist does not depend on the table).
Since the commit itself carries the incomplete table, this run does not make
a release.

## Causes of the misses

```
sys_clk  s1 8.14 ns  control_unit.engine.state (34,78) -> rx_pop_ready -> 3.36 ns -> (33,15)
                     rx_engine_stage pop and count -> rx_engine_stage.in_ready DI
dac_sclk s4 9.34 ns  dac_link.gearbox.tx_ready (118,87) -> apply.advance LUT (71,66)
                     -> 4.05 ns -> (46,9) apply.age_7 CE
sys_clk  s4 8.66 ns  control_unit.engine.bus_address (30,88) -> capture_unit register read
                     multiplexer, nine LUTs, at (55..59,79..85)
```

The UDP engine is placed at the bottom beside the SRAM controller, whose
host port it drives, while its receive buffer sits at the top by the RGMII
pins, so its ready crosses the die into the buffer's count. The apply
stage's age chain is placed as a block beside the predictor, and
its enable comes from the gearbox at the far corner. A registered
``advance``, computed a cycle ahead from a ready that the gearbox gives one
cycle early, would cut the second; a register in front of the capture unit's
read multiplexer, which the engine's three-cycle read wait leaves room for,
would cut the third. None is made yet, and the first has no fix chosen.

![placement, seed 2](release-2.png)

## Not checked

The interface budgets were not recomputed from this run's routes. The
flash image was not written to a device.
