# Full-size run 24: link state unit (ec02946)

`make seeds TOP_OTHER_SEEDS=2` on ec02946 in a worktree with its own build
folder, so only the committed seed 1 and seed 2 were placed, side by side.
The netlist is the one that `make synth-check` built in `make test` on the
same commit. The change adds the link state unit (`link_status`, 0x080 to
0x0FF), event outputs of the three links and a fourth read source in the
control registers.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 (committed) | 96.30 | 170.30 | 143.10 | 150.92 | 122.38 | 92.60 | 164.58 | 172.50 | dac_sclk missed |
| 2 | 99.29 | 169.61 | 150.90 | 156.30 | 133.80 | 88.74 | 154.58 | 189.36 | met |

Seed 1 of *Full-size run 23* (b7590d4, the same tree without this change)
met every clock with dac_sclk at 142.78 MHz, and its seed 2 met every clock
with sys_clk at 144.03 MHz. Hold has no violation on either seed, and
`flow/ddr_resets.py --routed` finds all 37 DDR cells on their own start-ups
on both. Seed 2 took 4,498 s to route.

The dac_sclk miss is the path that seed 3 of *Full-size run 23* missed at
116.13 MHz, the reorder unit's fault register into the apply stage, now
placed 46 columns from it:

```
Info:   clk-to-q  0.40  0.40 Source apply.reorder.fault_reorder_TRELLIS_FF_Q.Q
Info:    routing  2.77  3.17 Net apply_fault[23] (119,80) -> (73,87)
Info:    routing  1.83  5.84 Net apply.apply.other_moving (73,87) -> (105,88)
Info:      setup  0.00  8.17 Source apply.apply.out_word_7_TRELLIS_FF_Q_38.DI
Info: 1.29 ns logic, 6.88 ns routing
```

No cell of the link state unit is on it. The unit adds about 2,600 LUT
sites and 3,300 flip-flops, so the placement moved. The worst sys_clk path
is the new read strobe, from the engine's address through the link window
decode to the unit's strobe register at the top of the die (6.99 ns, 2.62
ns of it the `link_read` net from (35,71) to (35,23)), 143.10 MHz against
125.

## Crossings

The routed crossing check first failed on one unlisted path: synthesis had
named the gearbox's beam pattern register after the net it drives, the input
of a link state synchronizer (`link_state.g_pattern_sync[2].sync_pattern.d`),
so its asynchronous clear from the DAC start-up (2.12 ns) matched no row.
The DDR cell reset row now names it, and the check passes on both seeds
with every row found. The new rows on seed 1:

| Signal | From | To | Paths | Worst ns | Skew ns | Bound ns |
|---|---|---|---|---|---|---|
| link event counts | dac_sclk | sys_clk | 32 | 1.31 | 0.53 | 8.00 |
| link event counts | ifm_sclk | sys_clk | 160 | 1.57 | 0.80 | 8.00 |
| link event counts | shot_sclk | sys_clk | 160 | 1.39 | 0.63 | 8.00 |
| link states and domain resets | dac_sclk | sys_clk | 5 | 4.04 | | 8.00 |
| link states and domain resets | ifm_sclk | sys_clk | 3 | 2.50 | | 8.00 |
| link states and domain resets | shot_sclk | sys_clk | 2 | 1.71 | | 8.00 |
| stage age toggle | dac_sclk | sys_clk | 1 | 0.93 | | 8.00 |
| stage age acknowledge | sys_clk | dac_sclk | 1 | 0.92 | | 8.00 |
| stage age snapshot | dac_sclk | sys_clk | 32 | 1.38 | | 8.00 |

The pattern crossing has one path because synthesis merged the two pattern
bits that are always equal and dropped the two that are always zero.

## Area

| Resource | Run 23 netlist (8e06d0d) | This run | Change |
|---|---|---|---|
| LUT4 + 2 x CCU2C | 42,401 | 44,996 | +2,595 |
| TRELLIS_FF | 41,042 | 44,353 | +3,311 |

The synthesis figures of both trees come from a scratch synthesis of each
(8e06d0d in an exported copy). The capture unit and the link state unit
together take 4,266 LUT sites against the 2,000 of the unit table's capture
and counters row.

On seed 2 the worst of these rows is 2.59 ns (DAC link state into
sys_clk), and the largest Gray skew 0.59 ns (shot link counts).

## Not checked

Seeds 3 and 4 were not run. The release rule needs the committed seed, and
seed 1 misses dac_sclk, so this commit does not meet it. The fix belongs to
the reorder fault path, which this change does not touch.

![Placement of seed 1](full-24.png)
