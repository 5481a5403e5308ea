# Lane trapezoid terms

Release 2.0 gives each lane the local gains `GX = gxx + ((txy*y + 32) >>> 6)`
and `GY = gyy + ((tyx*x + 32) >>> 6)`, registered at stage 11 ahead of the
gain products (*Transform-and-clip lane*, section Trapezoid terms). `txy*y`
runs on one added MULT18X18D and `tyx*x` in the fabric. The lane's latency
does not change. The budget is the release 1.1 lane with the same synthesis
settings and the same counting, plus a tenth in logic cells, flip-flops, EBRs
and multipliers.

## Commands

The release 1.1 lane is the source of commit 7c74f7c, the new lane the source
of the commit that adds this record. Both were synthesized and placed the
same way:

```
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes \
  <lane sources> --top lane; synth_ecp5 -top lane -nowidelut -json lane.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 125 \
  --placer static --seed N --json lane.json --report seedN.json
```

For the new lane this is `make lane-ooc`, which also checks every seed with
`flow/ooc/lane_ooc_check.py` against 125 MHz and the budget below. Tools were
Yosys 0.69 and nextpnr 0.11.1.

## Resources

Logic cells count LUT4 with two per CCU2C from `synth_ecp5`, which is also
the `Total LUT4s` line of nextpnr. TRELLIS_COMB is nextpnr's packed count,
which adds a carry-in and a carry-out cell to every carry chain.

| Resource | Release 1.1 lane | Release 2.0 lane | Growth | Limit |
|---|---|---|---|---|
| Logic cells (LUT4 + 2 x CCU2C) | 2,594 (1,210 + 2 x 692) | 2,826 (1,224 + 2 x 801) | +232, +8.9% | 2,853 |
| TRELLIS_COMB (nextpnr) | 2,932 | 3,192 | +260, +8.9% | 3,225 |
| TRELLIS_FF | 4,353 | 4,609 | +256, +5.9% | 4,788 |
| DP16KD | 10 | 10 | 0 | 11 |
| MULT18X18D | 18 | 19 | +1, +5.6% | 19 |

The fabric product takes 96 CCU2C and each of the two gain adders 13, so the
new arithmetic is 244 logic cells. Two changes elsewhere in the datapath give
some of it back without changing a result. The cut numerators subtract from a
base with 14 zero low bits, so the low bits only borrow and a 25-bit
subtraction replaces the 40-bit one. Each cut compare and the width that stays
now come from one subtraction, which Yosys had merged in release 1.1 but no
longer did once the lane grew (24 cells).

A plain `*` for `tyx*x` took 428 cells in an earlier try, because
`synth_ecp5` puts every AND of the product array in a LUT of its own in front
of the adders. The array is now 13 rows of CCU2C halves whose LUTs take the
AND themselves. The first version had one chain per row and used 3,224
TRELLIS_COMB, one under the limit. nextpnr had added two cells to each of the
twelve chains, so the two rows of a stage now share one chain, which gave
3,192.

## Timing

`make lane-ooc`, post-route loop_clk Fmax against 125 MHz:

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Release 1.1 lane | 156.59 | 161.34 | 160.33 |
| One chain per row | 155.16 | 157.75 | 161.08 |
| Two rows per chain (delivered) | 160.38 | 157.48 | 155.47 |

```
Info: Max frequency for clock 'loop_clk': 160.38 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'loop_clk': 157.48 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'loop_clk': 155.47 MHz (PASS at 125.00 MHz)
```

The worst path of every seed still runs from the input FIFO's EBR output into
the head register (6.24 to 6.43 ns), as in release 1.1. The new chains, two
in series per stage, are not among them.

## Checks

With both terms zero the new datapath was run beside the release 1.1 datapath
in a scratch Icarus testbench on 3,000 random subfields, in- and out-of-range
coefficients alike, and gave the same 157,721 words, 15,862 right and 12,949
top pieces cycle for cycle. The same testbench caught a wrong sign extension
of the 25-bit gain's high part, found on the way. `make lane-smoke` and
`make lane-lint` pass unchanged. The lane unit testbench (`make tb-lane`) packs
the context with 24-bit terms and random values, so it fails against
the 13-bit `coef_t`. A scratch copy with 13-bit packing and zero terms passes
both seeds (1,004,760 and 930,850 checks).

With nonzero terms, a scratch Verilator testbench compared the datapath with
the arithmetic of the record formats page written out in 64-bit integers: 2,000
subfields, 1,600 with terms (among them -4096 and 4095, and pieces at x and
y of -8192 and 8191), gave 74,485 words, 6,120 right and 9,139 top pieces
with no difference. A rounding bit dropped in a scratch copy gave 25
differences. The fabric product alone matched `gain + ((t*x + 32) >>> 6)` on
19,800 values in RTL and on 9,900 in the synthesized netlist simulated with
the Yosys ECP5 cell models. A wrong LUT for row 12 gave 1,632 errors.

Not checked: the CCU2C's carry generate is taken from the Yosys simulation
model (the LUT with `c = d = 0`); no board has run it. No testbench with
nonzero terms is committed here, and the full design has not been placed with
the new lane.
