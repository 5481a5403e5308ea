# Full-size run 15: the sys_clk and interferometer fixes together

Four seeds of commit 3da0082 with `make seeds` (static placer, router1),
side by side with unit runs of other work, so the routing times are long:
about 20 minutes for seed 3, 70 for seeds 1 and 2 and 105 for seed 4. Over
*Full-size run 14* the commit carries the UDP engine's receive head
buffer, one-bit ``tx_room`` and reset copy, the capture unit's registered
read and write access, the interferometer predictor's input register and
the framer's strobes without reset, and the reorder's one-hot turn select.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 | 104.8 | 179.5 | 135.9 | 162.3 | 127.6 | 88.5 | 164.2 | 257.0 | PASS |
| 2 | 99.7 | 171.1 | 140.0 | 170.6 | 158.8 | 93.9 | 178.6 | 237.9 | PASS |
| 3 | 97.7 | 145.7 | 134.6 | 159.0 | 154.4 | 100.9 | 155.8 | 207.4 | FAIL |
| 4 | 98.0 | 189.3 | 135.5 | 158.9 | 150.0 | 100.5 | 173.0 | 245.3 | PASS |

```
seed 3: clock sram_core_clk reaches 145.73 MHz, target 150.0
committed seed 1: PASS; another seed passing: yes
```

The release rule is met: the committed seed 1 and seeds 2 and 4 meet every
clock, hold too. sys_clk is met on every seed (134.6 to 140.0 MHz, against
122.1 to 137.0 in run 14), and so is ifm_sclk (88.5 to 100.9). No seed has
a hold violation, all 57 crossing rows pass on every seed, and the SRAM
read capture check passes with 0.30 ns of setup and 1.07 ns of hold margin
(assumed part figures). Synthesis gives 41,413 LUT4 counting two per
CCU2C, 39,904 flip-flops, 145 EBRs and 76 multipliers.

## Paths read

Seed 3 misses sram_core_clk on the SRAM controller's reset copy. The one
copy drove the I/O-cell registers of the pins in bank 6 (left) and bank 4
(bottom) as well as the grant logic, so the placer put it between them,
and its net into the host FIFO's take logic ran across the corner:

```
clk-to-q 0.40  0.40 Source sram_controller.sram_reset_TRELLIS_FF_Q.Q
routing  2.45  2.84 Net sram_reset_unit[1] (17,66) -> (42,91)
...
setup    0.00  6.86 Source sram_controller.host_request_fifo.rd_valid_TRELLIS_FF_Q.CE
```

The I/O-cell registers now take a copy of their own from ``reset_fanout``
in the same cycle (1ab4252).

Seed 1 meets dac_sclk by only 2.6 MHz, on the end of a reorder turn
through ``next_ready`` into the fetch of the dispatch-order queue, whose
read side sits 45 rows away with its block RAM:

```
routing  3.27  6.26 Net apply.reorder.next_ready (118,75) -> (102,30)
setup    0.00  7.84 Source apply.reorder.order_queue.rd_valid_TRELLIS_FF_Q.CE
```

The next lane now waits in a head buffer by the turn logic (the commit
after 1ab4252). Neither fix has been placed at full size in this run.

![placement, seed 1](full-15.png)
