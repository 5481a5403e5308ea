# Full-size run 12: registered handshakes between the loop units

Four seeds of commit 5732c4b with `make seeds` (static placer, router1) in a
worktree with an empty build folder, 2 h 5 min on this machine with a second
four-seed run and testbench runs beside it. Over the release (commit
8f19d14) the commit adds the cuts that Release run 1 pointed at: two-entry
buffers on the dispatcher's segment requests into the manager, head buffers
between the manager's segment outputs and the lanes, a local copy of the
configuration in the dispatcher, no flush term in the lane's head take and
output counts, and the second receive buffer in the control unit (28c10fb).

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 |
| 1 | 104.73 | 146.37 | 120.08 | 140.69 | 123.50 | 96.99 | 167.79 | 254.52 |
| 2 | 97.95 | 155.67 | 128.01 | 149.41 | 132.56 | 92.94 | 163.59 | 241.25 |
| 3 | 101.80 | 140.35 | 115.46 | 150.60 | 117.25 | 91.73 | 172.35 | 255.89 |
| 4 | 95.76 | 155.69 | 114.61 | 159.52 | 98.26 | 92.79 | 153.40 | 257.93 |

loop_clk is met on every seed, where the release reached 80.46 to 92.51
MHz. Seed 2 meets every clock, with no hold violation, all crossing rows
within their bounds and the SRAM read capture check passing (0.30 / 1.07 ns).
The committed seed 1 misses three clocks, so the release rule fails on this
commit. Synthesis gives 41,044 LUT4 counting two per CCU2C, 39,527
flip-flops, 145 EBRs and 76 multipliers.

On the routed netlist of seed 1 the worst loop_clk endpoints are now 9.65
ns (the manager's read-ahead count from a segment buffer's spare flag) and
9.62 ns (the reorder unit's write pointer into a lane's word count), both
inside their units or one register hop from them.

## Causes of the other misses

```
sram_core_clk s1 6.83 ns  manager.word_valid -> sram_controller.piece_ok -> manager.word_done
                          -> next_piece -> manager.word_addr CE (5.54 ns routing)
sys_clk       s1 8.33 ns  control_unit.tx_level -> tx_open (56,27) -> (33,77) host request FIFO
                          full flag -> control_unit.engine.state CE
sys_clk       s4 8.73 ns  control unit reset copy (59,19) -> (43,93) flash updater state logic
dac_sclk      s4 10.18 ns apply.soon_6 (43,12) -> (74,81), then five LUTs to apply.out_word_7
```

Every miss is a path across the die with logic on its far side. The age
chain of the apply stage (age_1 to age_7 and the soon flags) is placed as a
block beside the predictor, 70 rows from the output register it feeds. The
fixes that followed, each in its own commit: the age flags enter the
blanking one gate before the output multiplexers (614e403), the host
requests reach the SRAM controller through a head buffer in sys_clk
(364d16a), the flash updater gets its own reset copy (b8a454d), and the
manager's piece words reach the controller through a head buffer
(1f463af).

## Rates

The first version of this change put skid buffers on the manager's segment
outputs. That added a cycle to every segment and the loop-level rate runs on
commit 538b8d9 fell below 90 M shots/s at the smallest sizes: 89.2 at 4
columns of 22 shots, 88.9 at 3 of 30 and 89.5 at 2 of 66 (pending build).
Head buffers keep the output register as the port and add no cycle; on
5732c4b the same cases give 90.9, 90.4 and 90.5 M (run_loop.py on the
small cases), about 1 M below the release's figures at those sizes. The
request buffers add a cycle when a segment-1 request is the last thing a
subfield waits for, which we take to be the cause of that 1 M; it was not
measured apart.

## Not checked

The rate runs of the other mixes, the long runs and the netlist smoke test
were not run on this commit. The four-seed run of the next commit is
Full-size run 13.

![placement, seed 2](full-12.png)
