# Oscillator logic out of context, run 1: osc_clk at the fastest oscillator

osc_clk was constrained and reported at its nominal 155 MHz, while OSCG
can run at 178 MHz. With the target moved to 178 MHz (952afcf), the full
design's osc_clk figures of the earlier runs no longer pass: *Release run
8* reached 174.55, 152.65, 178.35 and 172.98 MHz on seeds 1 to 4, *Release
run 9* 148.24 to 170.07, and seed 3 of *Full-size run 26* 152.44. The worst
paths were `osc_reset` from the link start-ups at the left edge into the
watchdog at the right edge, the DAC start-up's hold synchronizer placed 65
columns from it, and the shot start-up's step counter.

`make osc-ooc` places and routes every unit on osc_clk together, wired as
in `fsc_clocking` and the control unit (`rtl/top/ooc/osc_ooc_top.sv`), on
seeds 1 to 3, with osc_clk at 237.3 MHz (a third above 178). The start-ups'
flip-flops are held in windows beside the clock cells they drive, (1,40) to
(6,53) for the two link start-ups and (120,40) to (125,53) for the DAC
start-up, and the watchdog's at (112,30) to (125,42), where *Release run 9*
placed it. The holds, synchronizers and the boot confirm are placed freely.
Each run takes about 15 s.

```
make osc-ooc
```

## Causes

On the commit that moved the target, the harness misses 237.3 MHz on
every seed. Seeds 1 and 2 are limited inside the link start-ups, where the
count runs through both 7-bit step compares, the state decode and the
increment (five LUT levels), and seed 3 by the shared power-up hold, which
crosses the die:

```
Source resets.power_started_TRELLIS_FF_Q.Q
routing  2.12  2.52 Net resets.power_started (49,41) -> (6,41)
routing  1.80  4.49 Net board_hold (6,41) -> (42,41)
Sink   clock_watchdog.osc_reset_TRELLIS_FF_Q.LSR
0.86 ns logic, 3.92 ns routing
```

## Fixes

- 303e3e7: every group of osc_clk logic (each start-up and the watchdog)
  has its own power-up hold and reset synchronizer, so no osc_clk path
  runs between the edges. The copies are kept in synthesis, and a
  simulation check compares their holds in every cycle.
- f158b6c: the start-ups read registered step-end flags instead of
  comparing their count in the sequence. A simulation check compares each
  flag with its compare in every cycle, and was seen to fail with the flag
  off by one.

## Result

osc_clk, MHz, against 237.3:

| Commit | seed 1 | seed 2 | seed 3 | Check |
|---|---|---|---|---|
| 952afcf, target at 178 MHz | 206.44 | 211.91 | 209.16 | FAIL |
| 303e3e7, holds per group | 230.31 | 239.81 | 220.36 | FAIL |
| f158b6c, step-end flags | 265.25 | 268.24 | 260.62 | PASS |

Every other clock of the harness passes with a wide margin. With both
fixes the worst paths stay inside one group: the boot time-out's compare
on seed 1 (3.77 ns, four LUT levels) and the start-ups' cell reset
register on seeds 2 and 3 (3.73 and 3.84 ns). In a scratch run of
`boot_confirm` alone with the same clocks, osc_clk reached 280.98, 353.11
and 286.37 MHz on seeds 1 to 3, limited by the time-out compare and not
the 37-bit carry chain, so the timer is not split.

## Not checked

The windows stand in for the pads and clock cells, which an
out-of-context run does not have, so the placement at full size can
differ. No full-size run has placed these changes.
