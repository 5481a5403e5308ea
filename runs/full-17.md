# Full-size run 17: the framer's registered sync search

The release 2.0 commit with the interferometer framer change (5203d6f),
`make seeds` with the static placer and router1, started beside the end of
*Release run 5* and *Full-size run 18*. The framer registers the sync
compares of three symbol offsets and the top nibble of the fourth with the
beat, so only a 4-bit compare sits behind the input cells, and the frame's
first beat shifts in without the zero fill that synthesis had turned into
a synchronous reset shared with the strobes at the crossing (*Full-size
run 16*). Everything else is release 2.0.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 | 102.40 | 177.30 | 138.14 | 163.40 | 144.63 | 94.96 | 163.27 | 226.24 | PASS |
| 2 | 97.66 | 186.85 | 137.63 | 167.95 | 125.09 | 100.18 | 163.21 | 265.75 | PASS |
| 3 | 93.45 | 162.52 | 135.14 | 154.04 | 131.13 | 104.13 | 159.16 | 239.98 | FAIL |
| 4 | 97.82 | 182.42 | 141.96 | 140.04 | 131.56 | 94.22 | 183.59 | 247.77 | PASS |

The committed seed 1 and seeds 2 and 4 meet every clock, hold too, which is
the release rule. No seed has a hold violation, all 57 crossing rows pass on
every seed, and the SRAM read capture check passes with 0.30 ns of setup and
1.07 ns of hold margin. The report steps of `make seeds` were run by hand on
each seed as it finished, because the target judges only after the last
one, so its own verdict line was not printed.

ifm_sclk is 94.22 to 104.13 MHz on all four seeds, against 83.42
to 95.63 in *Release run 5* and 73.67 and 92.17 in *Full-size run 16*. The
framer's worst path still starts at an input cell, now with 8.76 ns of
routing on seed 2 into the hunt decode.

Seed 3 misses loop_clk by 0.30 MHz on the manager's segment-1 cone, the
same path as seeds 1, 3 and 4 of *Release run 5*: the loop reset copy at
(47,72), the LUT that combines it with ``seg1_open`` at (62,63), then
(62,26) and (78,26) (9.05 ns of routing). Seed 2 meets dac_sclk by
0.09 MHz, on the reorder's fault flag at (119,81) into the apply stage's
hold logic at (60,84) and back to the output register at (111,86).

## Not checked

Seed 1 took 11,540 s to route. The placement picture is seed 2's.
