# Out-of-context runs of the Full-size run 26 cuts

*Full-size run 26* missed three clocks on paths that each run from a
register placed at one end of the die into logic at the other:

| Clock | Seed 3 | Path |
|---|---|---|
| sys_clk | 123.21 MHz | link state read slot through the 32:1 read multiplexer into `reg_rdata` (6.82 ns of routing) |
| dac_sclk | 123.64 MHz | apply stage's range flag into the blanking gates and the output word (*Release run 9*, seed 4: `soon_7`, 124.10 MHz, 70 rows) |
| loop_clk | 93.08 MHz | dispatcher's header register into the last-column compare (8.09 ns of routing) |

Each path is cut in its unit:

- The link state unit's multiplexer is split into four registered groups,
  one per link (boot confirm, shot link, interferometer, DAC link with the
  stage age), each beside its own counts and with its own slot copy. The
  answer register ORs the groups on the third cycle after the strobe, and
  `control_registers` passes it to the engine without a register of its
  own, so a register read still takes three cycles.
- The apply stage's blanking and hold read kept copies of `range_bad_6`,
  `range_bad_7`, `soon_6`, `soon_7` and `stale_7`, loaded exactly as the
  flags, so the long wire ends in a flop beside the output register. The
  flags themselves are kept too, because synthesis otherwise merged them
  into the copies.
- The dispatcher compares the incoming header's column with `columns - 1`
  in the dispatch cycle, into `last_column_q`. The local copy of
  `columns - 1` passes one more register, so the early compare sees the
  value the checks see in the next cycle.

## Result

Every unit was synthesized alone and placed and routed with nextpnr-ecp5
`--out-of-context`, three seeds at a time, with the make targets of each
unit (`build/control/ooc/*_seed<n>.log`, `build/dac/ooc/seed<n>.log`,
`build/dispatch/ooc/seed<n>.log`). The figures before are from a tree
export of 11e04b4 built the same way, and match *Release run 9* to the
digit where the sources are those of 080d514. All runs pass their targets.

| Unit | Clock | Target | Before (seeds) | After (seeds) |
|---|---|---|---|---|
| link_status | sys_clk | 166.7 | 231.00, 221.98, 225.78 | 227.17, 214.00, 221.09 |
| control | sys_clk | 166.7 | 175.35, 176.15, 179.73 | 183.99, 178.83, 180.05 |
| DAC harness | dac_sclk | 166.0 | 187.37, 191.86, 191.17, 200.52 | 205.72, 206.95, 187.90, 199.92 |
| DAC harness | loop_clk | 125.0 | 139.76, 140.17, 139.12, 143.27 | 148.79, 149.37, 150.97, 149.59 |
| dispatcher | loop_clk | 125.0 | 144.89, 137.78, 148.35 | 145.86, 156.15, 157.68 |

Out of context the link state unit is compact, so its worst path is now
the slot copy into the shot link group's multiplexer (4.67 ns on seed 2,
3.53 ns of it routing), all within the group. Before the cut the worst
dac_sclk path of seed 2 ran from `range_bad_7` through the blanking gates
into `out_word_7` (5.21 ns), and after it the worst apply path (seed 3,
5.32 ns) starts at `valid_7` and runs through the hold into the output
word. The dispatcher's worst paths are the tracker's segment-1 pick and the
fetch's tag compare, as before.

Synthesis, counted as LUT4 and flip-flops:

| Unit | Before | After |
|---|---|---|
| link_status | 1,879, 3,435 | 2,033, 3,537 |
| control | 3,837, 3,536 | 3,824, 3,537 |
| DAC harness | 2,793, 4,035 | 2,820, 4,040 |
| dispatcher | 2,453, 2,660 | 2,524, 2,666 |

## Not checked

These runs time each unit alone, so they show that the cuts cost no
margin, not that the full-size paths close. The cut paths only appear in
the full-size build, which was not run on these changes. Hold is not
reported out of context.
