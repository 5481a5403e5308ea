# Top-level long runs, run 3

The long set on the release 2.0 line, with three new cases: the nominal
16-column mix with trapezoid tables and a stationary stage term, the same
with a moving stage, and the ring fill with trapezoid tables, each with the
link and reference clocks drifting. The questions were whether the release
1.1 cases still pass unchanged, and whether the nominal mix holds 90 M shots
per second word for word with terms, drift and a moving stage.

The testbench gained two things for this (`tests/tb/top/tb_top.sv`). The
`stage_motion` directive replaces the interferometer frames with a moving
stage and judges every word against the model's word moved by the term that
the apply stage took with it, and every term against the samples sent
(*Verification plan*, section Moving stage). With `+rates`, `rates.txt` now
also gives the period of each clock at the pins.

## First pass

`make long-runs` on 9e06052, two cases at a time, 13 min 58 s with the
build (load average up to 30 from other jobs):

```
PASS  top_long_nominal_16col             50.3 s
PASS  top_long_ring_fill                294.9 s
PASS  top_long_ring_over                285.9 s
PASS  top_long_nominal_16col_trap        52.2 s
PASS  top_long_nominal_16col_trap_motion   54.7 s
PASS  top_long_ring_fill_trap           298.8 s
6 passed, 0 failed
```

The release 1.1 cases gave the figures of run 2 except three small moves
(table below), and the moving stage passed with 247,808 words moved:

```
stage motion, 247808 words moved, sx -24 to 24, sy -24 to 24, yaw -1049502 to 1035177,
older sample 195 to 527 ns old at the receiver
```

The check test that the target runs afterwards did not build: Verilator
rejects `%+` in a format. The sign is now printed by hand.

## The drift did not drift

The trapezoid cases with drift (-80, 90 and -40 ppm, and 100, -100 and 30
ppm, with wander) gave the same stripe times as the cases without, to the
tenth of a microsecond, although 180 ppm apart on the shot link should have
moved them by 0.2 µs. The board models compute each delay as a real number,
and Verilator and Icarus both round it to the 1 ps precision. A loop of
100,000 UIs of 2,000 ps at +100 ppm in each simulator took exactly 200 ms
instead of 200.02. With the new clock report:

| Case, settings | shot_clk | ifm_clk | ref_clk |
|---|---|---|---|
| top_long_nominal_16col, none | 4,000 ps, 0 ppm | 6,252 ps, +320 ppm | 8,000 ps, 0 ppm |
| top_interior (CI), 100, -100, 30 ppm, wander | 0 ppm | 0 ppm | 0 ppm |
| top_edges (CI), -80, 90, -40 ppm | 0 ppm | +320 ppm | 0 ppm |

So the CI cases run the shot link and the reference at their exact
frequencies, and the interferometer at 0 or +320 ppm depending only on the
sign of its offset (its half UI of 1,562.5 ps rounds up). The models are
shared with other testbenches and were not changed. The long cases now set
offsets on the rounding steps instead (drift sets A and B in
`mk/tb_top.mk`), and the short motion case uses set B.

## Second pass

`make long-runs` on c927985 with the drift sets and the clock report,
35 min 14 s with the build, most of it the two failing cases running to
their time-outs:

```
PASS  top_long_nominal_16col             45.9 s
PASS  top_long_ring_fill                268.3 s
PASS  top_long_ring_over                270.4 s
FAIL  top_long_nominal_16col_trap       501.5 s  ERROR time-out after 20000000000, 474 of 247808 words received
PASS  top_long_nominal_16col_trap_motion   69.0 s
FAIL  top_long_ring_fill_trap          1482.5 s  ERROR time-out after 60000000000, 96960 of 501016 words received
4 passed, 2 failed
```

| Case | Stripe | M shots/s | M words/s | SRAM per cycle | Hold | shot_clk | ifm_clk | ref_clk |
|---|---|---|---|---|---|---|---|---|
| nominal_16col | 0 | 95.89 | 115.50 | 0.028 | 0.000 | 0 ppm | +320 ppm | 0 ppm |
| | 1 | 95.72 | 116.35 | 0.000 | 0.000 | | | |
| nominal_16col_trap_motion (B) | 0 | 95.87 | 115.36 | 0.027 | 0.000 | +252.0 ppm, 4,000 to 4,002 ps | -320 ppm | +126.0 ppm, 8,000 to 8,002 ps |
| | 1 | 95.60 | 116.32 | 0.000 | 0.000 | | | |
| nominal_16col_trap (A) | 0 | 474 words only | | | 0.988 | -250.1 ppm, 3,998 to 4,000 ps | +640 ppm | -125.0 ppm, 7,998 to 8,000 ps |
| ring_fill_trap (A) | 0 | 96,960 words in 60 ms | 1.63 | 0.033 | 0.975 | the same | | |
| ring_fill | 0 | 30.64 | 30.71 | 0.615 | 0.682 | 0 ppm | +320 ppm | 0 ppm |
| | 1 | | 47.15 | 0.937 | 0.000 | | | |
| ring_over | whole | 18.56 | 37.19 | 0.742 | 0.413 | | | |

The moving-stage case holds the nominal rate word for word with trapezoid
tables and drifting clocks. Its stripes take 0.2 and 0.3 µs longer than
in the first pass, which is the 252 ppm of the slower shot link:

```
stage motion, 247808 words moved, sx -24 to 24, sy -24 to 24, yaw -1049572 to 1035094,
older sample 201 to 524 ns old at the receiver
PASS, 743433 checks, 247808 words
```

## Drift set A stops the shot link

Both cases with set A fail, and the first pass shows that their tables and
shots are not the cause. The ring fill kept going at a crawl (96,960 words
in 60 ms, `RING_HIGH_WATER` 96,784), so there the link locked again from
time to time. Set A makes the shot sender's
UI switch between 1,999 and 2,000 ps with the wander (-250 ppm on average).
Short scratch runs of `tests/cases/top_stage_motion.case` with only the shot
offset changed:

| `shot_ppm` | shot_clk at the pins | Result |
|---|---|---|
| -250 with wander 20 | 3,998 to 4,000 ps | 451 of 3,101 words, then time-out |
| -300 | 3,998 ps | 0 words, time-out |
| -600 | 3,998 ps | 0 words, time-out |
| -250 | 4,000 ps | PASS |
| 300 | 4,002 ps | PASS |

A probe in a scratch copy of the testbench shows the link at -300 ppm
locking at 250.3 µs, taking the 66 records of the first packet, then
dropping `link_locked` and latching F_SHOT_SEQUENCE, with hold high and
`train_attempts` at 0 for the remaining 60 µs. With the wander it takes 5
packets before the same happens, and F_SHOT_CRC latches as well. The link unit alone does the same. A scratch copy of `tb_models`
(the shot sender straight into `shot_link_rx`) with `sender.ppm = -300.0`
and no wander locks at 249.24 µs and reports `shot link fault 000002` 120 ns
later, as the first packet arrives, then trains again and fails again about
every 250 µs. With `sender.ppm = 300.0` it passes. So the fault lies in the
shot link receiver or its I/O simulation models, not in the loop. The IDLE
records that lock is judged on pass, and the first packet fails, which
looks like a pair trained to the wrong record phase. The receiver has no eye
tracking after lock (*Shot link, interferometer and DAC link lines*, section
Lock monitor), but its domain runs from the forwarded clock, so a UI 1 ps
short should not move the eye by itself. One place to look: at 2,000 ps the
sender changes its data exactly 1,000 ps after each clock edge, so a sample
that lands on a transition in the models is a tie, which a UI of 1,999 ps
no longer is. The cause was not found. Both cases stay in as failing and `long-runs`
is listed in `tests/known_misses.tsv`.

## Moving-stage checks

`make long-runs-check-test` (run by `long-runs`) on the short case:

```
PASS  top_stage_motion                    8.7 s
long-runs-check-test: flip fails with "before the stage term", as it must
long-runs-check-test: late fails with "which no pair of samples", as it must
long-runs-check-test: offset fails with "which no pair of samples", as it must
long-runs-check-test: still fails with "the stage did not move", as it must
long-runs-check-test: stage_line fails with "without a STAGE line", as it must
```

The clean run moved 3,101 words (sx -21 to -10, sy -10 to 4, older sample
236 to 524 ns old). The first lines of the planted runs:

```
ERROR word 40 is 7f996ffb5c10e0fa before the stage term, expected 7f996ffb1c10e0fa
ERROR word 0 took the term sx -9, sy -8, yaw 888873, which no pair of samples less than 2000 ns old predicts
ERROR word 0 took the term sx -9, sy -9, yaw 835104, which no pair of samples less than 2000 ns old predicts
ERROR the stage did not move: 3101 terms, sx 0 to 0, sy 0 to 0, yaw 0 to 0
ERROR stage_motion needs a case without a STAGE line
```

The clock report itself has no check: it prints what it measures.

## The CI targets on the changed testbench

`make tb-top tb-top-ring tb-top-x tb-top-x-check-test tb-loop
tb-loop-check-test` on 0d7d2c4 passed in 4 min 56 s: the model check and 41
of 41 CI cases, both ring cases, the four-state run and its planted run, and
the loop testbench with its check test. The netlist build (`TB_NETLIST`) of
the testbench was not built.

## Against run 2

| Case | Figure | Run 2 | Run 3 |
|---|---|---|---|
| nominal_16col | stripes, M shots/s | 95.89, 95.72 | 95.89, 95.72 |
| nominal_16col | `RING_HIGH_WATER` (printed only) | 653 | 651 |
| ring_fill | stripe 0, M shots/s, SRAM per cycle, hold | 30.67, 0.616, 0.681 | 30.64, 0.615, 0.682 |
| ring_fill | stripe 1, M words/s, SRAM per cycle | 47.15, 0.937 | 47.15, 0.937 |
| ring_fill, ring_over | `RING_HIGH_WATER`, model | 250,000, 250,000 | 250,000, 250,000 |

The release 1.1 model writes the same files as this line's model for all
three release 1.1 cases, so their expected words did not change. The small
moves in the ring fill come from the changes on the release 1.1 line since
c8a93c9, not from the trapezoid work. The loop-level runs show that the
release 2.0 lane and dispatcher move no handshake on cases without terms
(*Loop-level rate runs, run 13*).

## Not checked

- Drift below the rounding steps, wander other than a switch between two
  whole picoseconds, and any interferometer wander.
- A stage with a larger range, faster motion, or frames lost on the
  interferometer link while it moves.
- Bank switches, resets, host accesses and faults during a long run, and the
  ring over case with terms.
- The cause of the shot link's loss of lock with a short UI.
