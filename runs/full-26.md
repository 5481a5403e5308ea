# Full-size run 26: link state read slots without an enable (97b47bf)

`make seeds` on 97b47bf in a worktree with its own build folder, started
at 05:17 beside the end of *Release run 9*. The change lets the link state
unit's read slots load in every cycle, so the engine's window decode ends
in one strobe flop instead of the slots' enables. Only seed 3 had finished
routing when the session had to land, and the run was stopped there. The
watchdog's reset copy (3e9467a) is not in this netlist.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 |
| 3, *Release run 9* | 96.42 | 181.75 | 112.50 | 153.16 | 127.53 | 91.25 | 160.36 | 148.24 |
| 3, this run | 93.08 | 185.98 | 123.21 | 169.38 | 123.64 | 82.12 | 170.04 | 152.44 |

The read strobe is off the worst sys_clk path, which rose from 112.50 to
123.21 MHz but still misses. The new worst path is the link state unit's
own read multiplexer. Its 32 inputs are the unit's count and state
registers, which the placer spreads over the die beside the link logic
they count, so a slot copy at the top runs down through the multiplexer
and back to the answer register:

```
Source link_state.read_slot_TRELLIS_FF_Q_7.Q
routing  2.96  4.00 Net link_state.read_value_..._D[2] (47,17) -> (39,66)
routing  0.82  7.26 Net link_state.read_value_..._D[2] (40,32) -> (40,16)
Sink   link_state.reg_rdata_TRELLIS_FF_Q_25.DI
1.29 ns logic, 6.82 ns routing
```

The other misses of this seed are placement moves of paths that earlier
runs show thin: loop_clk 93.08 MHz on the dispatcher's header register into
its last-column compare (8.09 ns of routing), dac_sclk 123.64 on the apply
stage's range flag into its fault gate, and osc_clk 152.44 on the shot
start-up's counter. The watchdog path of *Release run 9* is not the worst
osc_clk path here.

## Next

The read multiplexer needs a register stage near its sources, for example
one register per group of counts, with the answer a cycle later and the
control registers' link window taking it on the matching cycle. The apply
stage's stale and range flags need a copy beside the output word. Neither
was done in this session.

![Placement of seed 3](full-26.png)
