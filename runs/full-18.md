# Full-size run 18: the manager's own segment-1 reset and job start copies

Commit 461ac6d, `make seeds` with the static placer and router1, beside
*Full-size run 17*. Over the framer change of run 17 it gives the manager a
tenth loop reset copy and an eighth job start copy from ``reset_fanout``,
used only in the segment-1 request ready. In *Release run 5* the LUT that
combines that ready with the reset and job start was placed beside the
manager's main reset register and its output crossed the die, which limited
loop_clk on three of four seeds. The later commit 0e092e1 moves the copies'
simulation check to module level, and the netlist it gives differs from this
run's only in the source-line attributes (the two JSON files compared with
every ``src`` attribute removed are identical).

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 2 | 106.46 | 187.79 | 142.11 | 151.47 | 138.01 | 90.15 | 170.24 | 254.26 | PASS |
| 1, 3, 4 | still routing | | | | | | | | |

Seed 2 meets every clock, hold too, with loop_clk at 106.46 MHz (93.28 on
the same seed of the release, where the dispatcher's table-switch term
limited it, and 97.66 in run 17). Its worst loop_clk path no longer passes
through the segment-1 ready: it runs from the dispatcher's job context
register into the manager's ``closed_ack_valid`` logic (7.20 ns of routing),
and neither the reset copy nor the ``seg1_open`` LUT is on it. Synthesis
gives 42,112 LUT4 counting two per CCU2C and 40,841 flip-flops.

The crossing check failed on seed 2 on one unlisted path, from the sys_clk
reset copy into ``control_unit.drop_sync.src_reset``, which is the RGMII
reset synchronizer's last stage named after the pulse synchronizer it
resets. The domain resets row of the crossing table now lists that name,
and with it all 57 rows pass on seed 2 (the row finds three paths, worst
4.44 ns against 8.00). The SRAM read capture check passes with 0.30 ns of
setup and 1.07 ns of hold margin.

## Not checked

Seeds 1, 3 and 4 were still routing when this record was written, so the run gives no release verdict yet. The report steps of `make seeds` were run by hand on each
finished seed. The placement picture is seed 2's.
