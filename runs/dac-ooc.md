# Reorder, apply, predictor and gearbox, out-of-context timing

The harness `rtl/dac/ooc/dac_ooc_top.sv` holds `ifm_predict`, `reorder_apply`
and the link's `dac_link_gearbox`, that is everything in dac_sclk up to the
serializer inputs. It was synthesized with `read_slang` and `synth_ecp5`
(Yosys 0.69) and placed and routed alone with `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context` (nextpnr 0.11.1), with dac_sclk at
166 MHz and loop_clk at 125 MHz, a third above 125 and 93.75 MHz
(`make dac-ooc`). The ODDRX2F cells are left out, because nextpnr places
them only beside a pad:

```
ERROR: ODDRX2F 'g_pair[9].serializer' Q output must be connected only to a top level output
```

## Run 1: block RAM read port in dac_sclk

The first version had the lane buffers as 2,048-word `async_fifo`s straight
into dac_sclk, a two-entry skid buffer behind each, and the predictor's step
on multipliers. All three seeds failed dac_sclk (`--placer static`):

```
ERROR: Max frequency for clock 'dac_sclk': 158.53 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  4.26  4.26 Source path.reorder.g_lane[3].buffer.memory.0.7.DOB0
Info:    routing  1.36  5.63 Net path.reorder.g_lane[3].buffer_data[63]
Info:      logic  0.18  5.81 Source ...head_stage.spare_valid_LUT4_B_Z_LUT4_Z_53.F
Info:    routing  0.50  6.31 Net ...head_stage.spare_valid_LUT4_B_Z[63]
```

The DP16KD read port has no output register in `async_fifo`, so its data
arrives 4.26 ns after the edge. We changed the skid buffer into a ping-pong
pair that loads straight from its input, which removed the LUT, but the bare
block RAM to flop path still took 6.15 ns and the predictor's multiplier path
took 6.90 ns (3.07 ns in the MULT18X18D and 3.4 ns of routing).

We then moved the block RAM FIFO into loop_clk (`sync_fifo`, 2,048 words),
followed by a 16-entry distributed-RAM `async_fifo` into dac_sclk. The block
RAM port now has 8 ns at 125 MHz. The predictor builds its step from shifts
and adds over four cycles, with each term registered before it is added, and
uses no multiplier.

## Run 2: placer and the apply multipliers

With `--placer static` the predictor alone reached 154.9 MHz, spread over
rows 11 to 92, against 202.7 MHz with the default placer on the same netlist.
The record runs use the default placer from here on. The whole harness then
failed on the apply stage's yaw products:

```
ERROR: Max frequency for clock 'dac_sclk': 162.31 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  0.40  0.40 Source path.apply.word_1_TRELLIS_FF_Q_42.Q
Info:    routing  1.39  1.78 Net path.apply.word_1[40] (40,6) -> (49,10)
Info:      logic  3.07  4.85 Source path.apply.yaw_high_1_MULT18X18D_B9_1.P19
Info:    routing  1.31  6.16 Net path.apply.yaw_high_1_MULT18X18D_B9_1_P9[19]
```

`word_1` fed two multipliers and the `word.x + sx` adder, so its flops sat
between them. A new stage 2 registers the multiplier operands on their own,
which lets the placer put them beside the MULT18X18D, and moves the adder
there too. The pipeline grew from five to six stages, which the age check
covers, because each stage counts its word's age.

## Run 3: operand stage

```
seed 1: Info: Max frequency for clock 'dac_sclk': 168.27 MHz (PASS at 166.00 MHz)
seed 2: Info: Max frequency for clock 'dac_sclk': 169.12 MHz (PASS at 166.00 MHz)
seed 3: Info: Max frequency for clock 'dac_sclk': 166.94 MHz (PASS at 166.00 MHz)
seed 4: Info: Max frequency for clock 'dac_sclk': 168.24 MHz (PASS at 166.00 MHz)
```

This passed, but a full-device run of the top level made at the same time
showed the apply stage's blanking multiplexer as its worst dac_sclk path:
`tx_word` was built from flops with logic after them, and the capture unit
taps it, so the path ran from `apply.stale_6` through the blanking into the
capture RAM's write enable (11.3 ns, 88.8 MHz at 125 MHz, mostly routing
across an unplaced device). We moved the blanking into a seventh stage, so
`tx_word` now comes straight from flops. The first try of that stage decided
on the next cycle's flags with an age compare and the stall multiplexer in
series, and failed:

```
ERROR: Max frequency for clock 'dac_sclk': 160.85 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  0.40  0.40 Source path.apply.age_7_TRELLIS_FF_Q_2.Q
Info:    routing  1.02  4.06 Net path.apply.stale_next (20,4) -> (37,4)
Info:      setup  0.29  6.22 Source path.apply.out_word_7_TRELLIS_FF_Q_58.LSR
```

The stale flag for the next cycle is now kept in a flop (`soon_6`,
`soon_7`), the four range compares are registered apart, and the output word
is prepared for both cases, a word moving up and a word staying, so only the
last multiplexer waits for `advance`.

## Run 4: final

The same design passed on all four seeds (167.5, 166.6, 172.6 and 171.9 MHz
for dac_sclk). The stale limit then changed from 227 to 236 cycles, when the
receiver's latency was documented, which changes only the constants of two
compares. The record run on that version:

```
seed 1: Info: Max frequency for clock 'dac_sclk': 171.85 MHz (PASS at 166.00 MHz)
seed 1: Info: Max frequency for clock 'loop_clk': 143.95 MHz (PASS at 125.00 MHz)
seed 2: Info: Max frequency for clock 'dac_sclk': 177.02 MHz (PASS at 166.00 MHz)
seed 2: Info: Max frequency for clock 'loop_clk': 141.14 MHz (PASS at 125.00 MHz)
seed 3: Info: Max frequency for clock 'dac_sclk': 176.83 MHz (PASS at 166.00 MHz)
seed 3: Info: Max frequency for clock 'loop_clk': 140.88 MHz (PASS at 125.00 MHz)
seed 4: Info: Max frequency for clock 'dac_sclk': 172.41 MHz (PASS at 166.00 MHz)
seed 4: Info: Max frequency for clock 'loop_clk': 146.54 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source path.apply.operand_yaw_high_TRELLIS_FF_Q_4.Q
Info:    routing  1.20  1.60 Net path.apply.operand_yaw_high[4] (32,13) -> (35,10)
Info:      logic  3.07  4.66 Source path.apply.operand_yaw_high_MULT18X18D_B9_1.P28
Info:    routing  1.16  5.82 Net path.apply.operand_yaw_high_MULT18X18D_B9_1_P9[28] (35,10) -> (34,7)
Info: Max delay posedge dac_sclk -> posedge loop_clk: 2.58 ns
Info: Max delay posedge loop_clk -> posedge dac_sclk: 2.39 ns
```

| Run | Change | dac_sclk seeds 1, 2, 3 (4), MHz | loop_clk seed 1 | Worst dac_sclk path |
|---|---|---|---|---|
| 1 | first version, static placer | 158.5, 154.7, 160.5 | 183.8 | block RAM output, 6.31 ns |
| 1b | ping-pong head register | 162.7, 145.0, 160.7 | 196.7 | block RAM output 6.15 ns, predictor multiplier 6.90 ns |
| 1c | block RAM in loop_clk, step in LUTs | 128.5, 124.2, 135.6 | 152.1 | predictor step chain and fanout |
| 2 | default placer, registered terms | 162.3, 163.3, 164.3 | 130.0 | apply multiplier, 6.16 ns |
| 3 | operand stage in apply | 168.3, 169.1, 166.9 (168.2) | 145.4 | apply multiplier, 5.94 ns |
| 3b | registered `tx_word`, first try | 160.9, 151.9, 165.9 (164.5) | 145.6 | age compare into the blanking, 6.22 ns |
| 4 | flags one cycle ahead, split compares | 167.5, 166.6, 172.6 (171.9) | 146.7 | apply multiplier, 5.97 ns |
| 4b | stale limit 236 | 171.9, 177.0, 176.8 (172.4) | 144.0 | apply multiplier, 5.82 ns |

The harness uses 4,437 LUTs (TRELLIS_COMB, predictor included), 3,516
flip-flops, 70 distributed RAM cells, 32 DP16KD and 4 MULT18X18D. The worst
loop_clk path is the block RAM write enable of a lane FIFO (6.95 ns).

## Run 5: two chains per lane buffer

The lane buffers now keep even and odd words in two chains, each a 1,024-word
block RAM FIFO in loop_clk and a 16-word crossing, so one lane can be read at
the link rate (see *Loop rates*). That doubles the crossings to eight and
adds about 700 LUTs, and the first version failed all three seeds it
finished:

```
ERROR: Max frequency for clock 'dac_sclk': 161.08 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  0.40  0.40 Source path.reorder.g_lane[2].g_chain[0].crossing.rd_gray_TRELLIS_FF_Q_4.Q
Info:    routing  1.62  4.42 Net path.reorder.g_lane[2].g_chain[0].crossing.fetch_PFUMX_Z_C0[4] (66,19) -> (40,18)
Info:    routing  1.59  6.21 Net path.reorder.g_lane[2].g_chain[0].crossing.fetch (40,18) -> (63,17)
```

The crossing's fetch logic took its ready from the shared head buffer, an
AND of two flops that sat beside the turn multiplexer, so part of it was
placed 26 columns away from the crossing. The head buffer now gives each
chain its own registered ready. The free entry of the head buffer and of the
output buffer (`dac_skid`) loads whenever there is room, so no handshake
reaches their enables. After that the reorder paths passed, but the apply
multipliers failed on seeds 1 and 2 (162.2 and 159.9 MHz, 6.17 and 6.25 ns),
the same path as in every run since run 2.

The yaw operands and products are now the input and output registers of the
MULT18X18D cells (`dac_mult`), with the stage enable on CE0, so the pipeline
keeps its seven stages. The multiplier left the list of worst paths. Seed 3
then failed on the turn multiplexer, whose kind bits also steered the
IDLE-to-BLANK multiplexer in front of the output buffer:

```
ERROR: Max frequency for clock 'dac_sclk': 159.80 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  0.40  0.40 Source path.reorder.turn_lane_TRELLIS_FF_Q_1.Q
Info:    routing  1.53  5.69 Net path.reorder.pass_word_LUT4_Z_10_B[2] (52,7) -> (56,18)
Info:      setup  0.00  6.26 Source path.reorder.out_stage.entry_0_TRELLIS_FF_Q_6.M
```

The substitution now happens behind the output buffer, from a stored flag.

The record run on this version passed all four seeds:

```
seed 1: Info: Max frequency for clock 'dac_sclk': 173.55 MHz (PASS at 166.00 MHz)
seed 1: Info: Max frequency for clock 'loop_clk': 137.48 MHz (PASS at 125.00 MHz)
seed 2: Info: Max frequency for clock 'dac_sclk': 168.18 MHz (PASS at 166.00 MHz)
seed 2: Info: Max frequency for clock 'loop_clk': 133.89 MHz (PASS at 125.00 MHz)
seed 3: Info: Max frequency for clock 'dac_sclk': 175.84 MHz (PASS at 166.00 MHz)
seed 3: Info: Max frequency for clock 'loop_clk': 135.43 MHz (PASS at 125.00 MHz)
seed 4: Info: Max frequency for clock 'dac_sclk': 180.70 MHz (PASS at 166.00 MHz)
seed 4: Info: Max frequency for clock 'loop_clk': 142.41 MHz (PASS at 125.00 MHz)
Info: Max delay posedge dac_sclk -> posedge loop_clk: 2.60 ns
Info: Max delay posedge loop_clk -> posedge dac_sclk: 2.35 ns
```

The worst loop_clk path of seed 1 is the full compare of a chain's block RAM
FIFO into `word_ready`.

| Run | Change | dac_sclk seeds 1, 2, 3, 4, MHz | loop_clk seed 1 | Worst dac_sclk path |
|---|---|---|---|---|
| 4b | one chain per lane (before) | 171.9, 177.0, 176.8, 172.4 | 144.0 | apply multiplier, 5.82 ns |
| 5 | two chains per lane | 161.1, 142.6, 147.0, not finished | 140.0 | crossing fetch, 6.21 ns |
| 5b | registered ready per chain, enables without handshake | 162.2, 159.9, 171.4, not finished | 145.0 | apply multiplier, 6.17 ns |
| 5c | yaw products in the DSP registers | 167.9, 185.6, 159.8, stopped | 132.8 | turn multiplexer into the IDLE substitution, 6.26 ns |
| 5d | IDLE substitution behind the output buffer | 173.6, 168.2, 175.8, 180.7 | 137.5 | crossing fetch, 5.76 ns |

Seed 4 of runs 5 and 5b was still routing when the other three had failed,
and it was stopped in run 5c once seeds 1 and 2 had passed, so those runs
have no seed 4 figure.

`make dac-synth` counts the unit (reorder, apply and link, without the
predictor) at 3,630 LUTs, 32 EBRs and 4 multipliers, against 2,973 LUTs
before the second chain. The harness uses 5,412 LUTs (TRELLIS_COMB,
predictor included), 3,866 flip-flops, 138 distributed RAM cells, 32 DP16KD
and 4 MULT18X18D.

## Open

The multiplier path that was worst from run 2 to run 5b now runs inside the
MULT18X18D, with a behavioural model of its two registers for simulation.
The worst paths are now the crossing's fetch logic (seeds 1 and 4) and the
turn multiplexer into the output buffer (seeds 2 and 3), with 0.26 ns of
slack on seed 1 and 0.08 ns on seed 2, which moves with placement alone. The
fetch logic sits inside the common `async_fifo`, so a further step would be a
registered empty flag there, and the turn multiplexer could take a
registered one-hot lane select.

Hold was not checked separately, and the serializer cells, the edge clock
and the pad timing are left to the full-device run. No full-device run was
made with the two chains or the DSP registers.

## Run 6: registered advance and range compares in stage 5

*Release run 2* missed on seed 1 of this harness (161.34 MHz, see the known
misses) on the path from the apply stage's output valid through its
`advance` LUT, which the placer had put beside the gearbox, into the reorder
unit's output buffer. The same enable failed the complete design on seed 4
of that run (107.11 MHz), from the gearbox's `tx_ready` through `advance`
into the age registers beside the predictor.

`advance` is now a flop. The gearbox gives `tx_ready_next`, the value that
`tx_ready` will have in the next cycle, from a flop of its own and the
reset, and the apply stage loads `advance` with `!valid_7_next ||
tx_ready_next`. Two simulation assertions in the smoke test check both
against the signals they replace in every cycle (mutant rows `ready_early`,
`ready_reset` and `advance_next` show that they fire). The gearbox also
gained the F_BEAM_WITHDRAWN pulse, a few flops behind `tx_word`.

The first run (6a) passed all four seeds. The same harness with the final
form of the withdrawal check (6b) missed on seeds 3 and 4 on the range
compare of stage 6, whose registered sums `out_x_5` sat 20 columns from the
compare chains:

```
seed 3: ERROR: Max frequency for clock 'dac_sclk': 163.35 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  0.40  0.40 Source path.apply.out_x_5_TRELLIS_FF_Q_4.Q
Info:    routing  1.93  2.33 Net path.apply.out_x_5[3] (16,11) -> (39,11)
Info:      setup  0.00  6.12 Source path.apply.outside_6_TRELLIS_FF_Q_2.M
```

Stage 4 now also registers the room from `word.x + sx` and `word.y + sy` to
each limit, and stage 5 takes each range flag as the sign of that room less
the rotation term, from stage 4 flops beside the sums. Stage 6 only
registers the flags, so the pipeline keeps its seven stages. The record run
(`make dac-ooc`, 6c) passed every seed:

```
seed 1: Info: Max frequency for clock 'dac_sclk': 169.35 MHz (PASS at 166.00 MHz)
seed 1: Info: Max frequency for clock 'loop_clk': 148.21 MHz (PASS at 125.00 MHz)
seed 2: Info: Max frequency for clock 'dac_sclk': 183.72 MHz (PASS at 166.00 MHz)
seed 2: Info: Max frequency for clock 'loop_clk': 154.61 MHz (PASS at 125.00 MHz)
seed 3: Info: Max frequency for clock 'dac_sclk': 181.62 MHz (PASS at 166.00 MHz)
seed 3: Info: Max frequency for clock 'loop_clk': 148.83 MHz (PASS at 125.00 MHz)
seed 4: Info: Max frequency for clock 'dac_sclk': 166.17 MHz (PASS at 166.00 MHz)
seed 4: Info: Max frequency for clock 'loop_clk': 140.15 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source path.reorder.turn_lane_TRELLIS_FF_Q_1.Q
Info:    routing  1.50  1.89 Net path.reorder.current_PFUMX_Z_C0_L6MUX21_Z_SD[2] (55,17) -> (51,7)
Info:      setup  0.00  6.02 Source path.reorder.order_queue.rd_gray_TRELLIS_FF_Q_3.CE
```

| Run | Change | dac_sclk seeds 1, 2, 3, 4, MHz | loop_clk seed 1 | Worst dac_sclk path |
|---|---|---|---|---|
| Release run 2 | before | 161.34, 168.89, 170.91, 169.09 | 152.79 | output valid through `advance` into the reorder output buffer, 6.20 ns |
| 6a | registered `advance` | 181.19, 177.75, 173.61, 180.51 | 139.43 | reorder turn into the order queue fetch, 5.63 ns (seed 2) |
| 6b | final withdrawal check | 181.19, 167.67, 163.35, 162.65 | 152.88 | range compare chain, 6.12 and 6.15 ns (seeds 3, 4) |
| 6c | range compares in stage 5 | 169.35, 183.72, 181.62, 166.17 | 148.21 | reorder turn into the order queue fetch, 5.91 and 6.02 ns (seeds 1, 4) |

The harness now uses 2,716 LUT4, 782 CCU2C, 138 TRELLIS_DPR16X4, 3,999
flip-flops, 32 DP16KD and 4 MULT18X18D (Yosys statistics before packing).

## Still open after run 6

Seed 4 passes with 6 ps to spare. Its worst path is the turn logic of the
reorder unit, from `turn_lane` through the lane head multiplexer and the end
marker into the order queue's fetch, the path that the run 5 record already
named. A registered one-hot lane select, or a per-lane end-marker flag set
when the head entry loads, would shorten it; neither is made. The
advance path itself was not traced in the routed delays of this run.

## Run 7: one-hot turn select and a per-lane end flag

We first ran `make dac-ooc` again on the run 6 source, which gave the run 6c
figures to the hundredth on every seed. The turn path was the worst dac_sclk
path on seeds 1, 3 and 4, and the predictor's step adder on seed 2:

```
seed 1: path.reorder.turn_lane_TRELLIS_FF_Q_1.Q -> path.reorder.order_queue.rd_gray_TRELLIS_FF_Q_1.CE 5.91 ns (1.13 logic, 4.78 routing)
seed 3: path.reorder.turn_lane_TRELLIS_FF_Q.Q -> path.reorder.order_queue.rd_gray_TRELLIS_FF_Q.CE 5.51 ns (1.13 logic, 4.38 routing)
seed 4: path.reorder.turn_lane_TRELLIS_FF_Q_1.Q -> path.reorder.order_queue.rd_gray_TRELLIS_FF_Q_3.CE 6.02 ns (1.13 logic, 4.89 routing)
```

The three paths have the same shape. They start on a `turn_lane` bit, whose
net also drives the selects of the 66-bit word multiplexer (1.27 to 1.50 ns
of routing on seeds 1 and 4), pass a lane decode LUT, two LUTs beside lane
2's head register that form the end marker and `take`, and the order queue's
fetch, and end on the enables of its read pointer. Four LUT levels and about
4.8 ns of routing, because the decode, the head and the queue sit far apart:

```
Info:   clk-to-q  0.40  0.40 Source path.reorder.turn_lane_TRELLIS_FF_Q_1.Q
Info:    routing  1.50  1.89 Net path.reorder.current_PFUMX_Z_C0_L6MUX21_Z_SD[2] (55,17) -> (51,7)
Info:    routing  1.10  3.17 Net path.reorder.turn_lane_LUT4_D_1_Z[3] (51,7) -> (53,17)
Info:    routing  0.99  5.34 Net path.reorder.g_lane[2].out_valid_q_LUT4_B_Z_LUT4_D_Z[4] (56,17) -> (65,18)
Info:      setup  0.00  6.02 Source path.reorder.order_queue.rd_gray_TRELLIS_FF_Q_3.CE
```

We made both changes that the run 6 record named. `turn_select` is a one-hot
copy of `turn_lane`, zero between turns, loaded from the queue's output when
a turn starts, and it alone drives `take`, `head_ready` and the end of a
turn. `turn_lane` now steers only the word multiplexer. Each lane has a flag
`head_last`, loaded in the same cycle as its head entries, that is high when
the head holds a word and that word is the end marker. The end of a turn is
then an AND-OR of four `turn_select` and four `head_last` flops with the
output buffer's ready. The protocol checks and the end-marker drop use the
same flag. Three simulation assertions in `reorder` compare the new flops with
the values they replace (`turn_select` with the decoded `turn_lane` in every
cycle, every lane's `head_last` with its head valid and end marker in every
cycle, and the selected flag with the multiplexed word's end marker whenever
a word is taken). The mutant rows `head_last_select`, `head_last_load`,
`turn_select_idle` and `at_end_valid` each make one of them fire, and the
row `merge_select` follows its realigned line.

With the change every seed passes with 0.82 to 1.11 ns to spare, and the
worst path of every seed is now the predictor's saturation of `stage_sx` or
`stage_sy`, from an accumulator flop through the carry chain of the range
compare:

```
seed 1: Info: Max frequency for clock 'dac_sclk': 201.90 MHz (PASS at 166.00 MHz)
seed 1: Info: Max frequency for clock 'loop_clk': 149.41 MHz (PASS at 125.00 MHz)
seed 2: Info: Max frequency for clock 'dac_sclk': 192.46 MHz (PASS at 166.00 MHz)
seed 2: Info: Max frequency for clock 'loop_clk': 148.08 MHz (PASS at 125.00 MHz)
seed 3: Info: Max frequency for clock 'dac_sclk': 203.83 MHz (PASS at 166.00 MHz)
seed 3: Info: Max frequency for clock 'loop_clk': 149.75 MHz (PASS at 125.00 MHz)
seed 4: Info: Max frequency for clock 'dac_sclk': 203.58 MHz (PASS at 166.00 MHz)
seed 4: Info: Max frequency for clock 'loop_clk': 154.54 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source predict.g_axis[0].acc_TRELLIS_FF_Q_43.Q
Info:    routing  1.07  1.47 Net predict.axis_acc[155] (31,12) -> (34,11)
Info:    routing  1.12  4.90 Net predict.stage_sx_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (36,11) -> (38,8)
Info:      setup  0.00  5.20 Source predict.stage_sx_TRELLIS_FF_Q_2.DI
```

| Seed | dac_sclk before, MHz | after, MHz | loop_clk before | after | Worst dac_sclk path after |
|---|---|---|---|---|---|
| 1 | 169.35 | 201.90 | 148.21 | 149.41 | predictor `stage_sy` saturation, 4.95 ns |
| 2 | 183.72 | 192.46 | 154.61 | 148.08 | predictor `stage_sx` saturation, 5.20 ns |
| 3 | 181.62 | 203.83 | 148.83 | 149.75 | predictor `stage_sy` saturation, 4.91 ns |
| 4 | 166.17 | 203.58 | 140.15 | 154.54 | predictor `stage_sx` saturation, 4.91 ns |

The harness grows by 17 LUT4, 8 PFUMX and 8 flip-flops (2,733 LUT4, 782
CCU2C, 138 TRELLIS_DPR16X4, 4,007 flip-flops, 32 DP16KD and 4 MULT18X18D
before packing), and `make dac-synth` counts the unit at 3,823 LUTs against
3,789 before.

nextpnr reports only the worst path of each clock, so the new delay of the
turn path itself was not read. It is below the worst dac_sclk path on every
seed, 4.91 ns on seeds 3 and 4. The gain of 9 to 37 MHz is larger than the
path alone explains, and part of it is likely a different placement of the
same netlist, which moves seeds by several MHz in this unit.

## Still open after run 7

The predictor's saturation chain is now the worst path on every seed, with
0.82 ns to spare on seed 2. Hold, the serializers, the edge clock and the pad
timing are still left to the full-device run, and no full-device run was made
with this change.
