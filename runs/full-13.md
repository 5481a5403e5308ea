# Full-size run 13: the release rule met

Four seeds of commit 5aef8eb with `make seeds` (static placer, router1) in a
worktree with an empty build folder, 1 h 56 min, beside Full-size run 12
and testbench runs. Over run 12 the commit turns the manager's request
buffers into head buffers (a11f978), so the request fields come straight
from a register, and changes the top-level testbench's DAC receiver rules
(5aef8eb), which does not touch the netlist.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 | 102.1 | 162.1 | 136.1 | 169.6 | 141.0 | 96.1 | 168.8 | 246.2 | PASS |
| 2 | 99.0 | 151.5 | 127.1 | 157.3 | 128.5 | 89.5 | 164.2 | 238.0 | PASS |
| 3 | 99.4 | 168.4 | 139.8 | 157.4 | 117.8 | 86.1 | 170.6 | 261.9 | FAIL |
| 4 | 105.2 | 147.6 | 126.2 | 170.4 | 138.3 | 95.0 | 165.5 | 235.0 | FAIL |

```
committed seed 1: PASS; another seed passing: yes
```

The committed seed 1 and seed 2 meet every clock, so this commit meets the
release rule for the first time. No seed has a hold violation, all 56
crossing rows pass on every seed, and the SRAM read capture check passes
on every seed (0.30 ns setup and 1.07 ns hold margin with the assumed part
figures).

## Causes of the misses

```
dac_sclk      s3 8.49 ns  predictor reset copy (70,52) -> predictor.accept LUT at (111,87)
                          -> (111,17) predictor.older_age DI (7.62 ns routing)
sram_core_clk s4 6.77 ns  manager.word_write -> sram_controller.piece_ok -> manager.next_piece
                          -> manager.word_addr CE (5.48 ns routing)
```

The predictor's accept LUT, a two-input AND with the reset, was placed at
the opposite corner from the predictor. The reset has priority wherever
accept is used, so the term was dropped (92daa56). The SRAM path is the one
of run 12, cut by a head buffer on the manager's piece words (1f463af).
Both fixes came after this run.

## Not checked

The rate runs, long runs and netlist smoke test were not run on this commit.

![placement, seed 1](full-13.png)
