# Top-level long runs, run 4

Run 3 left two questions. The board models rounded every delay to 1 ps, so
the clock offsets of the CI cases never reached the pins, and with drift set
A the shot link lost lock whenever the sender's UI was 1,999 ps. Both turned
out to be faults of the simulation models, not of the receiver.

## Cause of the lost lock

We reran the scratch copy of `tb_models` from run 3 (sender at -300 ppm, no
wander, so a steady 1,999 ps UI) and printed the trained taps and the first
records after lock. Nine pairs trained at tap 20 with rotation 2 and seven
at tap 80 with rotation 3, although the sender was told to skew the pairs by
0 to 600 ps in a pattern that repeats every five pairs:

```
249244317 shot link locked after 0 failed trainings
pairs 0 1 3 4 5 6 10 12 15: tap 20, rotation 2, delay 1
pairs 2 7 8 9 11 13 14:     tap 80, rotation 3, delay 0
249364257 ERROR shot link fault 000002
```

Every wrong bit of the first packet sat on one of the seven tap-80 pairs.
Tap 80 is 2,000 ps, one picosecond longer than the UI. The DELAYF model
delayed its input with `always @(A) Z <= #(tap * TAP_PS) A`, and our
Verilator version takes the right-hand side of such an assignment when it
fires, not when it is scheduled. As soon as the delay is longer than the UI,
each edge therefore delivers the bit of the following UI. A DELAYF alone at
tap 80 with a 1,999 ps input shows it (Icarus is right):

```
Verilator: 1600 a=1, 3599 a=0, 5598 a=1, 5599 z=1     the edge due at 3600 never comes
Icarus:    1600 a=1, 3599 a=0, 3600 z=1, 5598 a=1, 5599 z=0
```

The distorted waveform still repeats every five UIs, so the IDLE slices
trained and the 64 IDLE records of the lock check passed, and only real
data showed the errors. The parser caught every one of them (CRC, sequence
and format faults), and no bad record reached the FIFO. At 2,000 ps the tap
80 delay equals the UI and the old value still arrived in time, and at 2,001
ps it is shorter, which is why only 1,999 ps failed. A real delay line
passes every edge, so this was the model and not the receiver. The receiver
and `doc/links.rst` are unchanged except for a note on the models.

Two more model faults turned up on the way:

- The per-pair skew of the shot sender (`shot_data[pair] <= #(delay * 1ps)
  value`) had no effect at all in Verilator, so `skew` in `top_interior` and
  `tb_models` was never applied. The sender's initial block also cleared
  `skew_ps` at time 0, racing the testbench's settings.
- The first fixed DELAYF kept its due times in an `integer`. Past 2^32 ps
  (4.29 ms) they wrapped and the delay fell to zero. The two ring-fill long
  runs, which last about 14 ms, each lost one 64-shot packet with
  F_SHOT_FORMAT latched (`RING_HIGH_WATER` 249,937 and a time-out 128 words
  short), while every case shorter than 4.29 ms passed.

## Fix

`DELAYF` and `DELAYG` now queue every input edge with its due time (as a
`time`) and drive it out from an `always` block with a nonblocking
assignment. The shot sender puts each UI's bits on an undelayed vector and
a queue per pair adds the skew. The clock models (`shot_link_sender`,
`ifm_sender`, `ref_clock`) keep the exact time of every edge as a real
number and wait until that time rounded to the picosecond, so single
periods are whole picoseconds but the mean carries the offset. A case that
sets an offset now fails unless the clock's mean period at the pins is
within 2 ppm plus the wander of the setting. With copies of the old
rounding models that check fails on every clock of `top_interior`,
`top_edges` and `top_stripe_edge`:

```
ERROR shot_clk ran at 0.0 ppm at the pins, set to -80.0 with 0.0 of wander
ERROR ifm_clk ran at 320.0 ppm at the pins, set to 90.0 with 0.0 of wander
ERROR ref_clk ran at 0.0 ppm at the pins, set to -40.0 with 0.0 of wander
```

The four-state run then failed on `top_interior` at 1,361 ns with "control
output unknown", although every output printed 0 or 1 and each one's own
`$isunknown` gave 0. Icarus returned 1 for `$isunknown` of the
concatenation once the reference clock's edges moved by fractions. The check
now compares the XOR reduction with `1'bx`, and `tb-top-x-check-test`
still fails on the forced beam pattern ("beam_enable x").

## The link alone

`tb_models` on `top_models_dense` in a scratch copy, with the sender's
offset and wander set by plusargs and the 0 to 600 ps skew of the testbench:

| Sender offset, wander | Old models | New models (9373530) |
|---|---|---|
| -300 ppm, 0 | FAIL, fault 000002 at the first packet, again after every relock | PASS |
| -600, -250 with 20, -2, 0, +2, +300 ppm | not run | PASS |
| +100 ppm, 30 (the committed setting) | PASS | PASS |

With the skew applied, the trained taps follow it (80, 74, 68, 62 and 56
for skews of 0 to 600 ps). Note that the skew fix alone would have hidden
the DELAYF fault here: with the new sender and the old DELAYF, -300 ppm
passed, because the skewed pairs trained below tap 80 and the unskewed ones
at tap 20.

## Clocks of the CI cases

With `+rates`, on b44f40a (the same models as 9373530 for runs shorter than 4.29 ms):

| Case | Settings (shot, ifm, ref) | shot_clk | ifm_clk | ref_clk | Run 3 |
|---|---|---|---|---|---|
| top_interior | 100 w20, -100 w15, 30 | +100.0 ppm | -99.6 ppm | +30.0 ppm | 0, 0, 0 ppm |
| top_edges | -80, 90, -40 | -80.0 | +90.0 | -40.0 | 0, +320, 0 |
| top_stripe_edge | 60, -60 | +60.0 | -60.0 | 0 | |
| top_stage_motion | set B | +250.3 | -499.6 | +125.3 | +252, -320, +126 |

The other drifting cases (`top_r1_two_columns`, `top_r1_three_columns` and
five trapezoid cases) measure their settings to 0.1 ppm as well, and a case
without settings now runs the interferometer at exactly 6,250 ps instead of
+320 ppm.

## Results

`make long-runs BUILD=/tmp/drift-long` on 9373530, 20 min 23 s with the
build, two cases at a time while `make test` ran beside it in its own build
folder (load average about 25):

```
PASS  top_long_nominal_16col             62.6 s
PASS  top_long_ring_fill                380.9 s
PASS  top_long_ring_over                391.7 s
PASS  top_long_nominal_16col_trap        84.9 s
PASS  top_long_nominal_16col_trap_motion   85.3 s
PASS  top_long_ring_fill_trap           442.4 s
6 passed, 0 failed
```

`long-runs-check-test` failed each of its five plants with the expected
message, as in run 3. `long-runs` leaves `tests/known_misses.tsv`.

| Case | Figure | Run 3 | Run 4 |
|---|---|---|---|
| nominal_16col_trap (A) | verdict | FAIL, 474 of 247,808 words | PASS |
| | stripes, M shots/s | | 95.92, 95.65 |
| | shot_clk, ifm_clk, ref_clk | -250.1, +640, -125.0 ppm | -249.9, +500.0, -124.9 ppm |
| ring_fill_trap (A) | verdict | FAIL, 96,960 of 501,016 words | PASS |
| | stripe 0 M shots/s, stripe 1 M words/s | | 30.64, 47.15 |
| nominal_16col_trap_motion (B) | stripes, M shots/s | 95.87, 95.60 | 95.87, 95.65 |
| | ifm_clk | -320 ppm | -500.0 ppm |
| nominal_16col, ring_fill, ring_over | figures and `RING_HIGH_WATER` | | unchanged, 250,000 in both ring cases |

The ring fill with set A gives the ring fill's figures to the last digit.
Its stripes are paced by loop_clk and sram_clk, and those do not drift: the
PLL model measures one reference period when it locks and then runs free,
so the reference's offset and wander stop at the PLL. The link clocks do
drift against the device clocks, which is what the receivers and the
crossings see.

`make test` on 9373530: 49 passed, 0 failed, 6 min 32 s (391 s in the
runner, `tb-top` the longest, 41 of 41 cases), beside the long runs. The
run on b44f40a before the `time` fix also gave 49 of 49, in 5 min 52 s. On
0dd35cb, `links-lint` failed on the first DELAYF (a nonblocking assignment
in an initial block) and `tb-top-x` on the Icarus fault above. No CI case
changed its verdict.

## Not checked

- The PLL model still runs free after lock, so no run drifts the device
  clocks. Its output half periods are also rounded to 1 ps each, which we
  read from the model and did not measure.
- The netlist build of the testbench and the full-length `tb-top-full`
  cases were not run.
- The IDLE lock check cannot see a pair that delivers a waveform which
  repeats every five UIs but is otherwise wrong, as the old model did. On a
  board only a whole-record skew could do that, which the skew limits of
  the links page exclude, and CRC and sequence checks still catch it.
