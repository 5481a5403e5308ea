# Full-size run 25: fetch poison, reorder fault and start-up cuts (4b59c68)

`make seeds` on 4b59c68 in a worktree with its own build folder, started
at 01:58 and ended at 03:58, beside other work on the machine. The run
carries three cuts on top of b7590d4 and nothing else. The seeds took 2,134
to 6,225 s to route (seed 1 the longest).

## Cause

Three paths had missed a clock on one seed each.

```
Release run 8, seed 2, loop_clk 91.47 MHz:
  dispatch_unit.fetch.sweep_banks_q (37,59) -> switch_seen -> (62,59) -> (40,63)
    -> (38,25) fetch.head_q LSR, 10.93 ns, 8.81 ns routing
Release run 8, seed 2, osc_clk 152.65 MHz:
  clock_reset.dac_gearing.hold_sync (19,50) -> (84,48) -> state_next (87,63)
    -> dac_gearing.ddr_reset DI, 6.55 ns, 5.44 ns routing
Full-size run 23, seed 3, dac_sclk 116.13 MHz:
  apply.reorder.fault_reorder (114,29) -> apply_fault[23] 3.87 ns -> (93,83) hold -> other_moving
    -> out_word_7 DI, 8.61 ns, 7.32 ns routing
```

The head register of the dispatcher fetch sits by the lanes, which take the
context from it. Only its poison bit has an LSR, a synchronous set that
synthesis drove from the poison decision itself: the response checks of the
last table beat, the parity and conflict flags and the table switch from
`fsc_top`, eight LUT levels in the netlists of f9b4e0f and 8e06d0d.

For the osc_clk path we placed the f9b4e0f netlist again on seed 2 without
routing, which gave the cells of the failing path at the reported tiles.
The cell at (19,50) is the LUT of `reset_q || hold_sync`, and its
`reset_q` was the register of the interferometer start-up. Synthesis had
merged the osc_reset copies of all three start-ups (f10cd01) into one
register, which sits with the two link start-ups at the left edge. The DAC
start-up's synchronizer followed it there, and its first flop sat in the
slice of the `pll_hold` LUT at (26,51), which also drives the reset
synchronizers of the loop, SRAM and sys domains.

The reorder unit's fault register is placed with the reorder buffers, and
its pulse went straight into the apply stage's hold and blanking terms.

## Fix

| Path | Change | Proof or check |
|---|---|---|
| fetch poison | set term registered in `poison_set_q`, which alone drives the poison bit's LSR a cycle later, and `ctx` ORs it in for that cycle | `make equiv-pair-dispatch_fetch_poison` proves the fetch equal to 8e06d0d at every output and fails on its plant; a simulation check that no job is taken in the set cycle |
| DAC start-up | each start-up keeps its own `reset_q`, and the DAC start-up synchronizes the PLL_LR lock alone, the board hold reaching it through `osc_reset` | a simulation check against a synchronizer of `pll_hold` in every cycle, seen to fail with the start-up's reset tied low |
| reorder fault | two kept registers in `reorder_apply` take the fault a cycle later, one for the hold and one for the F_REORDER pulse | dac-smoke, whose bad turns still blank the bad word and every later one, and a new DAC mutant without the hold |

Before placement the synthesized netlist has no logic in front of the
poison bit's LSR and 7 LUT levels into `poison_set_q`, at most 6 into
`out_word_7` with the new hold register a plain flop, and 6 into the DAC
start-up's DDR reset register with its own `reset_q`. Out of context the
dispatcher reaches 144.89, 137.78 and 148.35 MHz against 125 and the DAC
unit 198.33, 205.13, 196.39 and 205.63 MHz dac_sclk against 166.
`make control-ooc` was rerun on this line as well (*Control and capture out
of context, run 2*).

## Result

Every seed meets every clock, hold has no violation, all 62 crossing rows
pass, `flow/ddr_resets.py --routed` finds all 37 DDR cells on their own
start-ups' resets and the SRAM read capture check passes (0.30 ns setup,
1.07 ns hold margin, assumed part figures) on all four seeds.

```
committed seed 1: PASS; another seed passing: yes
```

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 (committed) | 102.56 | 169.89 | 140.96 | 152.56 | 144.61 | 99.93 | 159.57 | 187.69 | met |
| 2 | 105.81 | 195.54 | 144.03 | 157.41 | 127.28 | 101.90 | 147.06 | 162.18 | met |
| 3 | 103.86 | 191.17 | 150.58 | 152.70 | 144.30 | 109.25 | 160.54 | 185.84 | met |
| 4 | 96.78 | 177.02 | 150.88 | 151.31 | 133.69 | 104.67 | 166.20 | 170.62 | met |

The three clocks of the cuts, MHz, before and after:

| Seed | loop_clk, *Release run 8* | run 23 | this run | dac_sclk, *Release run 8* | run 23 | this run | osc_clk, *Release run 8* | run 23 | this run |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 99.52 | 102.35 | 102.56 | 153.89 | 142.78 | 144.61 | 174.55 | 170.74 | 187.69 |
| 2 | 91.47 | 103.83 | 105.81 | 136.24 | 139.86 | 127.28 | 152.65 | 177.43 | 162.18 |
| 3 | 102.46 | 94.15 | 103.86 | 146.22 | 116.13 | 144.30 | 178.35 | 200.72 | 185.84 |
| 4 | 102.77 | 99.20 | 96.78 | 131.67 | 143.20 | 133.69 | 172.98 | 174.25 | 170.62 |

The cut paths themselves, from nextpnr's SDF of each seed (a scratch script
over `flow/sdf_paths.py`, not committed), ns:

| Seed | `poison_set_q` to the poison LSR | `hold_request` to `out_word_7` | `fault_reorder` to its two copies | DAC start-up into its DDR reset |
|---|---|---|---|---|
| 1 | 3.67 | 5.69 | 1.99 | 5.17 |
| 2 | 3.95 | 6.20 | 3.62 | 5.80 |
| 3 | 3.58 | 5.21 | 3.00 | 5.29 |
| 4 | 3.55 | 5.61 | 2.59 | 4.91 |

The periods are 10.67, 8.00 and 6.45 ns. On every seed `hold_request`
lands in the tile of the apply stage's `hold` register, while
`fault_reorder` stays with the reorder unit ((99,86) on seed 1, columns 120
to 123 on the others).

## What limits each seed

| Seed | Clock with least margin | Worst path |
|---|---|---|
| 1 | loop_clk, 9.4% | `dispatch_unit.job_ctx_q` into `job_ctx_q` DI, 9.75 ns, 7.55 ns routing |
| 2 | dac_sclk, 1.8% | `apply.apply.soon_6` at (84,13), by the predictor, into `out_word_7` at (97,76), 7.86 ns, 6.92 ns routing |
| 3 | loop_clk, 10.8% | the reorder unit's write pointer into lane 3's word count, 9.63 ns, 7.10 ns routing |
| 4 | loop_clk, 3.2% | the reorder unit's write pointer at (117,81) into lane 0's word count, 10.33 ns, 7.63 ns routing |

The worst dac_sclk path of seeds 1, 3 and 4 now starts at the apply
stage's copy of `fault_latched`, which comes from the control unit's
synchronizer (at (50,86) and (40,79) on seeds 3 and 4), and ends in
`out_word_7` (6.91, 6.93 and 7.48 ns). On seed 2 the stale flag `soon_6`
is placed with the age chain at the top of the die, as `apply.sv`
describes, and leaves 0.14 ns. The worst osc_clk path is now a link
start-up's own sequence on seeds 1, 2 and 4 (5.33 to 6.17 ns, all within a
few tiles) and the DAC start-up on seed 3 (5.38 ns). The poison bit's data
input, from the dispatcher's header checks (10 LUT levels), is the next
fetch path on loop_clk: 8.29 to 9.63 ns on the four seeds.

Synthesis gives 42,388 LUT4 counting two per CCU2C and 40,916 flip-flops
after packing.

![Placement of seed 1](full-25.png)

## Not checked

The DAC start-up's front end (its synchronizer and `reset_q`) is placed in
the middle of the die on every seed, between `osc_reset` and the sequence
by the DAC pins, so the new registers did not bring it beside the sequence.
It meets osc_clk with at least 10% to spare here, but the copy of
`osc_reset` is still pulled by the far end of its source. The release rule
and the committed seed were not changed. `make test` was not run as a
whole on 4b59c68. Of its targets, tb-top (47 of 47), tb-top-serializer (4
of 4), tb-top-x, planted-table_reserved_check, top-lint, top-reset-sim,
links-smoke, dac-lint, dac-smoke, dispatch-lint, dispatch-tb, crossing-list
and doc-check passed on the tree of this run, and outside CI dac-mutants
(33 of 33 caught) and the two fetch pairs of equiv-retimed. The other
proofs of equiv-retimed, tb-top-full and the netlist runs were not run.
